set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
source [file join [file dirname [info script]] hold_queries.tcl]

set stage [setting STAGE 5_2_route]
set database [setting ODB $build_dir/$stage.odb]
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set label [file rootname [file tail $database]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  error "no hold buffers in $database"
}

# stage of each buffer, the first stage database that holds it
# stages up to the database's own are read from its folder, and later buffers belong to the database itself
set stage_names {}
foreach earlier [setting STAGES {4_1_cts 4_2_shift 5_1_grt 5_3_eco_hold_func 5_3_eco_hold}] {
  if {$earlier eq $label} break
  lappend stage_names $earlier
}
set buffer_stage {}
set stage_inserted {}
foreach earlier $stage_names {
  set file [file join [file dirname $database] $earlier.odb]
  if {![file exists $file]} {
    error "no $file, so the stage of the hold buffers is not known"
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  dict set stage_inserted $earlier 0
  foreach inst [[[$other getChip] getBlock] getInsts] {
    if {[is_hold_buffer $inst] && ![dict exists $buffer_stage [$inst getName]]} {
      dict set buffer_stage [$inst getName] $earlier
      dict incr stage_inserted $earlier
    }
  }
  odb::dbDatabase_destroy $other
}
lappend stage_names $label
dict set stage_inserted $label 0
set stage_present {}
foreach inst $hold_buffers {
  set name [$inst getName]
  if {![dict exists $buffer_stage $name]} {
    dict set buffer_stage $name $label
    dict incr stage_inserted $label
  }
  dict incr stage_present [dict get $buffer_stage $name]
}

# timing in func, where the tree stage and global route repaired hold
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
sta::worst_slack -min

foreach inst $hold_buffers {
  if {[role $inst] ne "buffer"} {
    error "[$inst getName] is named like a hold buffer but is a [[$inst getMaster] getName]"
  }
}

# downstream of one load through buffers and inverters of fanout one:
# {endpoint name} for a register, clock gate or macro pin or an output port, {cone iterm} otherwise
proc trace_forward {iterm} {
  while 1 {
    set inst [$iterm getInst]
    set kind [role $inst]
    if {$kind in {register gate macro}} {
      if {[[$iterm getMTerm] getName] in [concat CLK $::clock_macro_pins]} {
        error "hold buffers reach the clock pin [pin_name $iterm]"
      }
      return [list endpoint [pin_name $iterm]]
    }
    if {$kind eq "logic"} {
      return [list cone $iterm]
    }
    set net [[$inst getFirstOutput] getNet]
    set next [loads $net]
    set ports [$net getBTerms]
    if {[llength $next] + [llength $ports] != 1} {
      return [list cone $iterm]
    }
    if {[llength $ports]} {
      return [list endpoint [[lindex $ports 0] getName]]
    }
    set iterm [lindex $next 0]
  }
}

# chains, each from the first hold buffer down to the loads that no hold buffer drives
# every terminal keeps the buffers above it
proc walk {inst above} {
  lappend above [$inst getName]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] drives no net"
  }
  set found {}
  foreach port [$net getBTerms] {
    lappend found [list port [$port getName] $above]
  }
  foreach iterm [loads $net] {
    if {[is_hold_buffer [$iterm getInst]]} {
      lappend found {*}[walk [$iterm getInst] $above]
    } else {
      lappend found [list load $iterm $above]
    }
  }
  if {![llength $found]} {
    error "[$inst getName] drives nothing"
  }
  return $found
}

proc register_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] has [llength $clocks] clocks in func"
  }
  return [get_name [lindex $clocks 0]]
}

# worst hold path through a pin to some endpoints: start, start clock, end, end clock, logic between
proc timed_path {through to} {
  set ends [find_timing_paths -path_delay min -through $through -to $to -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no timed hold path through [get_full_name $through] to [llength $to] endpoints"
  }
  set end [lindex $ends 0]
  set path [$end path]
  set start [[$path start_path] pin]
  if {![regexp {^\S+ \S+ \S+ (\S+) } [[$path start_path] tag] -> start_clock]} {
    error "no clock in the start tag of [get_full_name $start]"
  }
  set logic 0
  foreach pin [$path pins] {
    if {$pin eq $start} break
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [role [$iterm getInst]] eq "logic"} {
      set logic 1
    }
  }
  if {[get_property $start is_port]} {
    set start_kind port
    set start_name [get_full_name $start]
  } else {
    set start_kind [role [[sta::sta_to_db_pin $start] getInst]]
    set start_name [pin_name [sta::sta_to_db_pin $start]]
  }
  set end_name [expr {[get_property [$end pin] is_port] ? [get_full_name [$end pin]] : [pin_name [sta::sta_to_db_pin [$end pin]]]}]
  set end_clock [expr {[$end target_clk] eq "NULL" ? "" : [get_name [$end target_clk]]}]
  return [list $start_kind $start_name $start_clock $end_name $end_clock $logic]
}

# endpoints of every chain
set endpoints {}
set chain_count 0
set timed_count 0
set seen {}
foreach head $hold_buffers {
  set input [[$head findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue
  incr chain_count
  set back [trace_back $input]
  foreach terminal [walk $head {}] {
    lassign $terminal type object above
    foreach name $above {
      dict incr seen $name
    }
    set forward [expr {$type eq "port" ? [list endpoint $object] : [trace_forward $object]}]
    lassign $forward reach target
    if {$reach eq "endpoint"} {
      set end_inst [$block findInst [file dirname $target]]
      set end_kind [expr {$end_inst eq "NULL" ? "port" : [role $end_inst]}]
    }

    if {[lindex $back 0] in {logic macro} || $reach eq "cone" || $end_kind eq "macro"} {
      if {$reach eq "cone"} {
        set through [get_pins [pin_name $target]]
        set to [get_fanout -from $through -flat -endpoints_only]
      } else {
        set through [get_pins [$head getName]/A]
        set to [sta_object $target]
      }
      lassign [timed_path $through $to] start_kind start start_clock end end_clock logic
      incr timed_count
    } else {
      lassign $back start_kind start
      if {$start_kind eq "register"} {
        set start_clock [register_clock [$start getInst]]
        set start [pin_name $start]
      } else {
        set start_clock ""
      }
      set end $target
      set end_clock [expr {$end_kind in {register gate} ? [register_clock $end_inst] : ""}]
      set logic 0
    }
    dict lappend endpoints $end [list $start_kind $start $start_clock $end_clock $logic $above]
  }
}
foreach inst $hold_buffers {
  if {![dict exists $seen [$inst getName]]} {
    error "[$inst getName] lies on no chain from a driver"
  }
}

# path kinds, in the order that decides between them
set kinds {scan crossing sram-out port-in sram-in gate port-out direct units logic}
set kind_text {
  scan      "endpoint is the SI pin of a scan flop"
  crossing  "start and end clocks differ in func, or the endpoint is in a synchronizer"
  sram-out  "SRAM output to register"
  port-in   "input port to register"
  sram-in   "register to SRAM input"
  gate      "register to clock-gate enable"
  port-out  "register to output port"
  direct    "register to register in one unit, buffers and inverters only"
  units     "register to register in two units, buffers and inverters only"
  logic     "register to register through logic"
}

# top-level instance of an endpoint pin, or of a start pin
proc unit_of {pin} {
  if {[string first / $pin] < 0} {
    return ports
  }
  set inst [file dirname $pin]
  if {[string first / $inst] < 0} {
    return top
  }
  return [lindex [split $inst /] 0]
}

proc path_kind {end start_kind start start_clock end_clock logic} {
  global block
  set end_inst [$block findInst [file dirname $end]]
  set end_kind [expr {$end_inst eq "NULL" ? "port" : [role $end_inst]}]
  if {$end_kind eq "register" && [file tail $end] eq "SI"} {
    return scan
  }
  if {[regexp {(^|/)u_\w+_(sync|rst)\.} $end] ||
      ($start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock && $start_kind ne "port")} {
    return crossing
  }
  switch $start_kind {
    macro { return sram-out }
    port { return port-in }
  }
  switch $end_kind {
    macro { return sram-in }
    gate { return gate }
    port { return port-out }
  }
  if {$start_kind ne "register" || $end_kind ne "register"} {
    error "no path kind for $start ($start_kind) to $end ($end_kind)"
  }
  if {$logic} {
    return logic
  }
  return [expr {[unit_of $start] eq [unit_of $end] ? "direct" : "units"}]
}

# one kind per endpoint, the first in order when its chains differ
set endpoint_kind {}
set endpoint_start {}
set mixed_endpoints 0
dict for {end records} $endpoints {
  set found {}
  foreach record $records {
    lassign $record start_kind start start_clock end_clock logic
    dict set found [path_kind $end $start_kind $start $start_clock $end_clock $logic] $record
  }
  if {[dict size $found] > 1} {
    incr mixed_endpoints
  }
  foreach kind $kinds {
    if {[dict exists $found $kind]} {
      dict set endpoint_kind $end $kind
      dict set endpoint_start $end [dict get $found $kind]
      break
    }
  }
}

# a buffer on the paths of several endpoints counts for the one with the least hold slack
proc hold_slack {end} {
  set slack [get_property [sta_object $end] slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return Inf
  }
  return $slack
}
set buffer_end {}
set shared {}
dict for {end records} $endpoints {
  set slack [hold_slack $end]
  set rank [lsearch $kinds [dict get $endpoint_kind $end]]
  foreach record $records {
    foreach name [lindex $record end] {
      if {![dict exists $buffer_end $name]} {
        dict set buffer_end $name [list $end $slack $rank]
        continue
      }
      lassign [dict get $buffer_end $name] other other_slack other_rank
      if {$other eq $end} continue
      dict set shared $name 1
      if {$slack < $other_slack || ($slack == $other_slack && $rank < $other_rank)} {
        dict set buffer_end $name [list $end $slack $rank]
      }
    }
  }
}

# clock difference that a hold check sees at FF: late capture less early launch, less the
# pessimism of the clock path that they share
proc hold_clock {start end} {
  lassign [clock_bounds [get_pins [$start getName]/CLK]] launch_early launch_late
  lassign [clock_bounds [get_pins [$end getName]/CLK]] capture_early capture_late
  set start_nets [clock_nets $start]
  set shared 0.0
  foreach net [clock_nets $end] {
    if {[lsearch -exact $start_nets $net] >= 0} {
      lassign [clock_bounds [get_pins [pin_name [$net getFirstOutput]]]] common_early common_late
      set shared [expr {$common_late - $common_early}]
      break
    }
  }
  return [expr {$capture_late - $launch_early - $shared}]
}

# registers behind a clock gate
proc is_gated {inst} {
  foreach net [clock_nets $inst] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [role [$driver getInst]] eq "gate"} {
      return 1
    }
  }
  return 0
}

# tree relation of the scan hops and direct paths between registers, and a line for every endpoint
set relations {}
set gatings {}
set listing [open $report_dir/hold_buffers_endpoints.txt w]
puts $listing "endpoint kind start buffers_on_path tree_level distance_um clock_ps gating stages"
dict for {end kind} $endpoint_kind {
  set record [dict get $endpoint_start $end]
  lassign $record start_kind start
  set above [lindex $record end]
  set buffers [llength $above]
  set stages [lsort -unique [lmap name $above {dict get $buffer_stage $name}]]
  set level -
  set distance -
  set clock -
  set gating -
  if {$kind in {scan direct units}} {
    if {$start_kind eq "register"} {
      set start_inst [$block findInst [file dirname $start]]
      set end_inst [$block findInst [file dirname $end]]
      set level [tree_level $start_inst $end_inst]
      lassign [centre $start_inst] x0 y0
      lassign [centre $end_inst] x1 y1
      set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      set clock [format %.1f [hold_clock $start_inst $end_inst]]
      set gating [lindex {free gated} [is_gated $start_inst]]>[lindex {free gated} [is_gated $end_inst]]
      dict lappend relations [list $kind $level] [list $end $buffers $distance $clock]
      dict lappend gatings [list $kind $gating] [list $end $buffers $distance $clock]
    } else {
      dict lappend relations [list $kind port] [list $end $buffers 0 0]
    }
  }
  puts $listing [list $end $kind $start $buffers $level $distance $clock $gating [join $stages ,]]
}
close $listing

# report lines go to stdout and the report file
set report_file $report_dir/hold_buffers.txt
set report [open $report_file w]

proc table {title rows columns counts} {
  line $title
  set header [format "%-10s" ""]
  foreach column $columns {
    append header [format " %8s" $column]
  }
  line "$header    total"
  set column_totals {}
  foreach row $rows {
    set text [format "%-10s" $row]
    set total 0
    foreach column $columns {
      set count [expr {[dict exists $counts [list $row $column]] ? [dict get $counts [list $row $column]] : 0}]
      append text [format " %8d" $count]
      incr total $count
      dict incr column_totals $column $count
    }
    line [format "%s %8d" $text $total]
  }
  set text [format "%-10s" total]
  set total 0
  foreach column $columns {
    append text [format " %8d" [dict get $column_totals $column]]
    incr total [dict get $column_totals $column]
  }
  line [format "%s %8d" $text $total]
  line ""
}

# counts
set unit_buffers {}
set unit_endpoints {}
set stage_buffers {}
set units {}
dict for {name entry} $buffer_end {
  set end [lindex $entry 0]
  set kind [dict get $endpoint_kind $end]
  dict set units [unit_of $end] 1
  dict incr unit_buffers [list [unit_of $end] $kind]
  dict incr stage_buffers [list [dict get $buffer_stage $name] $kind]
}
if {[dict size $buffer_end] != [llength $hold_buffers]} {
  error "[dict size $buffer_end] of [llength $hold_buffers] hold buffers reach an endpoint"
}
set end_buffers {}
dict for {name entry} $buffer_end {
  dict incr end_buffers [lindex $entry 0]
}
dict for {end kind} $endpoint_kind {
  dict set units [unit_of $end] 1
  dict incr unit_endpoints [list [unit_of $end] $kind]
}
set units [lsort -dictionary [dict keys $units]]

line "Hold buffers of $label ([file normalize $database])"
line "Timing in func at SS and FF, placement estimate of parasitics."
line [format "%d hold buffers in %d chains, %d repaired endpoints, %d paths traced by the timer" \
  [llength $hold_buffers] $chain_count [dict size $endpoint_kind] $timed_count]
line ""
line [format "%-10s %9s %9s" Stage Inserted Present]
foreach name $stage_names {
  line [format "%-10s %9d %9d" $name [dict get $stage_inserted $name] \
    [expr {[dict exists $stage_present $name] ? [dict get $stage_present $name] : 0}]]
}
line ""
table "Buffers by unit and path kind" $units $kinds $unit_buffers
table "Repaired endpoints by unit and path kind" $units $kinds $unit_endpoints
table "Buffers by stage and path kind" $stage_names $kinds $stage_buffers

# one line of a group of scan hops or direct paths
proc group_line {kind group entries} {
  global end_buffers
  set buffers 0
  set on_paths 0
  set distances {}
  set clocks {}
  foreach entry $entries {
    lassign $entry end on_path distance clock
    incr on_paths $on_path
    lappend distances $distance
    lappend clocks $clock
    if {[dict exists $end_buffers $end]} {
      incr buffers [dict get $end_buffers $end]
    }
  }
  set count [llength $entries]
  set text [format "%-8s %-16s %9d %8d %9.2f" $kind $group $count $buffers [expr {double($on_paths) / $count}]]
  if {$group eq "from a port"} {
    line [format "%s %8s %7s %9s %9s" $text - - - -]
  } else {
    line [format "%s %8.1f %7.1f %9.1f %9.1f" $text [expr {[tcl::mathop::+ {*}$distances] / $count}] \
      [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$clocks] / $count}] [tcl::mathfunc::max {*}$clocks]]
  }
}

set group_header [format "%-8s %-16s %9s %8s %9s %8s %7s %9s %9s" \
  Kind Group Endpoints Buffers "Per path" "Mean um" "Max um" "Clock ps" "Max clock"]
line "Scan hops and direct register paths by clock tree relation"
line "Clock is the late capture arrival less the early launch arrival at FF, less their shared pessimism."
line $group_header
foreach kind {scan direct units} {
  set levels [lmap key [dict keys $relations] {if {[lindex $key 0] ne $kind} continue; lindex $key 1}]
  foreach level [lsort -dictionary $levels] {
    group_line $kind [relation_name $level] [dict get $relations [list $kind $level]]
  }
}
line ""
line "The same by clock gating of the start and end registers"
line $group_header
foreach key [lsort [dict keys $gatings]] {
  group_line {*}$key [dict get $gatings $key]
}
line ""
line "Buffers counts each buffer once, for the endpoint with the least hold slack among those it delays."
line "Per path is the mean number of hold buffers between start and endpoint."
line [format "%d buffers delay more than one endpoint, and %d endpoints are reached by paths of more than one kind." \
  [dict size $shared] $mixed_endpoints]
line ""
line "Path kinds"
foreach kind $kinds {
  line [format "  %-9s %s" $kind [dict get $kind_text $kind]]
}
close $report
