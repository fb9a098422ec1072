set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
source [file join [file dirname [info script]] hold_queries.tcl]

set stage [setting STAGE 5_1_grt]
set database [setting ODB $build_dir/$stage.odb]
set spef [setting SPEF ""]
set mode [setting MODE func]
set scan_enable [setting SCAN_EN sdc]
set chain_file [setting CHAINS $report_dir/scan_chains.txt]
set bin [setting BIN 2]
set histogram_top [setting HISTOGRAM_TOP 60]
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}
if {$scan_enable ni {sdc free}} {
  error "SCAN_EN is $scan_enable, not sdc or free"
}
foreach file [list $database $chain_file $spef] {
  if {$file ne "" && ![file exists $file]} {
    error "no $file"
  }
}
read_db $database
set label [file rootname [file tail $database]]
set report_name ${label}_$mode[expr {$scan_enable eq "free" ? "_free" : ""}]
set block [ord::get_db_block]

# chain listing of the scan stage
set chains {}
set chain_length {}
set chain -1
set listing [open $chain_file]
while {[gets $listing text] >= 0} {
  if {[regexp {^chain (\d+) clock \S+ length (\d+) } $text -> chain length]} {
    dict set chains $chain {}
    dict set chain_length $chain $length
  } elseif {$chain >= 0 && [regexp {^  (\S+)$} $text -> name]} {
    dict lappend chains $chain $name
  } else {
    error "$chain_file: line not understood: $text"
  }
}
close $listing
if {![dict size $chains]} {
  error "$chain_file lists no chain"
}
set listed 0
dict for {chain flops} $chains {
  if {[llength $flops] != [dict get $chain_length $chain]} {
    error "chain $chain in $chain_file lists [llength $flops] flops under a length of [dict get $chain_length $chain]"
  }
  incr listed [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops != $listed} {
  error "$label holds $scan_flops scan flops and $chain_file lists $listed"
}

# hops traced back from each SI pin and scan_out port, and checked against the listing
proc hop_start {net expected chain} {
  set back [trace_back $net passed]
  lassign $back kind object
  switch $kind {
    port { set found $object }
    register { set found [pin_name $object] }
    default { set found "[pin_name $object] ($kind)" }
  }
  if {$found ne $expected} {
    error "chain $chain: a hop ends at [$net getName] from $found where the listing gives $expected"
  }
  set hold 0
  foreach cell $passed {
    incr hold [is_hold_buffer $cell]
  }
  return [list $hold [expr {[llength $passed] - $hold}]]
}

set hops {}
dict for {chain flops} $chains {
  set start scan_in\[$chain\]
  set start_inst ""
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      error "$name of chain $chain is not a scan flop of $label"
    }
    lassign [hop_start [[$inst findITerm SI] getNet] $start $chain] hold other
    lappend hops [dict create chain $chain start $start end $name/SI start_inst $start_inst end_inst $inst hold $hold other $other]
    set start $name/QN
    set start_inst $inst
  }
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  lassign [hop_start [$port getNet] $start $chain] hold other
  lappend hops [dict create chain $chain start $start end scan_out\[$chain\] start_inst $start_inst end_inst "" hold $hold other $other]
}

# clock relation and distance of each hop
set relations {}
foreach hop $hops {
  set start_inst [dict get $hop start_inst]
  set end_inst [dict get $hop end_inst]
  if {$start_inst eq "" || $end_inst eq ""} {
    set level port
    set distance -
  } else {
    set level [tree_level $start_inst $end_inst]
    lassign [centre $start_inst] x0 y0
    lassign [centre $end_inst] x1 y1
    set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  dict set relations [dict get $hop end] [list $level $distance]
}

# parasitics by what the database holds
# a routed database is timed only on its extraction, since an estimate there says little about sign-off
set routed_nets 0
set guided_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
  if {[llength [$net getGuides]]} {
    incr guided_nets
  }
}
if {$spef ne ""} {
  set parasitics "extracted parasitics from [file normalize $spef]"
} elseif {$routed_nets} {
  error "$label holds $routed_nets routed nets, so it is timed on its extraction: give SPEF"
} elseif {$guided_nets} {
  set parasitics "global route estimate of parasitics, $guided_nets nets with guides"
} else {
  set parasitics "placement estimate of parasitics"
}

# with a SPEF, it is read before the constraints too, as sign-off reads it, since the port delays
# count from the register nearest the clock's mean arrival on the parasitics present then
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
# the shift stage and the shift ECO free scan_en, since a clock gate whose test enable is held
# at 1 passes no rising edge in the timer and the gated flops' SI checks drop out
if {$scan_enable eq "free"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set unannotated {}
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  # drivers that the SPEF leaves out, one a line, which no hop may have
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set expected 0
  foreach text [split [sta::redirect_string_end] \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $text -> count]} {
      incr expected $count
    } elseif {[regexp {^ (\S+)$} $text -> pin]} {
      dict set unannotated $pin 1
    } elseif {[string trim $text] ne ""} {
      error "report_parasitic_annotation: line not understood: $text"
    }
  }
  if {[dict size $unannotated] != $expected} {
    error "report_parasitic_annotation lists [dict size $unannotated] of $expected drivers"
  }
  puts "drivers without parasitics in $spef: $expected"
} elseif {$guided_nets} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc sta_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [pin_name [sta::sta_to_db_pin $pin]]
}

# terms of the worst hold check of a hop, in ps
# launch is the early clock at the launching CLK pin, or the arrival at a scan_in port
# data runs from there to the endpoint, cell delays on output pins and wire delays on input pins
# other is the rest of the required time, the hold uncertainty less the pessimism removed (CRPR)
proc hop_terms {end hop corner} {
  set points [get_property $end points]
  set arrivals [lmap point $points {sta::time_sta_ui [$point arrival]}]
  set start_inst [dict get $hop start_inst]
  if {$start_inst eq ""} {
    set launch [lindex $arrivals 0]
    set first 1
  } else {
    set launch [lindex [clock_bounds [get_pins [$start_inst getName]/CLK] $corner] 0]
    set first 0
  }
  set cell 0.0
  set wire 0.0
  set previous $launch
  foreach point $points {
    if {[dict exists $::unannotated [get_full_name [$point pin]]]} {
      error "[get_full_name [$point pin]] on the hop to [dict get $hop end] has no parasitics"
    }
  }
  foreach point [lrange $points $first end] arrival [lrange $arrivals $first end] {
    set pin [$point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $arrival - $previous}]
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set capture [sta::time_sta_ui [[$end target_clk_path] arrival]]
  set hold [sta::time_sta_ui [$end margin]]
  set slack [sta::time_sta_ui [$end slack]]
  if {abs($arrival - $required - $slack) > 0.01 || abs($arrival - $launch - $cell - $wire) > 0.01 || $cell <= 0} {
    error "the hold check at [dict get $hop end] does not add up at $corner"
  }
  return [list $slack $launch $capture [expr {$arrival - $launch}] $cell $wire $hold [expr {$required - $capture - $hold}]]
}

# worst hold check of every hop at each corner
set end_pins {}
foreach hop $hops {
  lappend end_pins [sta_object [dict get $hop end]]
}
set timing {}
foreach corner {fast slow} {
  set ends [find_timing_paths -path_delay min -to $end_pins -scenes $corner \
    -group_path_count [expr {2 * [llength $hops]}] -endpoint_path_count 1]
  set by_end {}
  foreach end $ends {
    dict set by_end [sta_name [$end pin]] $end
  }
  foreach hop $hops {
    set name [dict get $hop end]
    if {![dict exists $by_end $name]} continue
    set end [dict get $by_end $name]
    set start [sta_name [get_property $end startpoint]]
    if {$start ne [dict get $hop start]} {
      error "the worst hold path to $name starts at $start, not at [dict get $hop start]"
    }
    dict set timing $corner $name [hop_terms $end $hop $corner]
  }
}

# hop listing, one line a hop and corner
set listing_file $report_dir/scan_hops_${report_name}_hops.txt
set listing [open $listing_file w]
puts $listing "chain start end relation distance_um hold_buffers other_cells corner slack launch capture data cell wire hold other"
foreach hop $hops {
  set name [dict get $hop end]
  lassign [dict get $relations $name] level distance
  foreach corner {fast slow} {
    set terms [lrepeat 8 -]
    if {[dict exists $timing $corner $name]} {
      set terms [lmap value [dict get $timing $corner $name] {format %.2f $value}]
    }
    puts $listing [list [dict get $hop chain] [dict get $hop start] $name $level $distance \
      [dict get $hop hold] [dict get $hop other] [dict get {fast FF slow SS} $corner] {*}$terms]
  }
}
close $listing

# hold slack in bins, columns by relation group
proc column_of {level} {
  switch -- $level {
    0 { return leaf }
    1 { return sibling }
    port - -1 { return other }
    default { return up }
  }
}
set columns {all leaf sibling up other}
set column_titles {All "Same leaf" Sibling "2+ up" Other}

proc histogram {corner} {
  global hops timing relations columns column_titles bin histogram_top
  set counts {}
  set worst Inf
  foreach hop $hops {
    set name [dict get $hop end]
    if {![dict exists $timing $corner $name]} continue
    set slack [lindex [dict get $timing $corner $name] 0]
    set worst [expr {min($worst, $slack)}]
    set low [expr {min(int(floor($slack / $bin)) * $bin, $histogram_top)}]
    foreach column [list all [column_of [lindex [dict get $relations $name] 0]]] {
      dict incr counts [list $low $column]
    }
  }
  if {$worst == Inf} {
    line "No hop is timed at [dict get {fast FF slow SS} $corner]."
    return
  }
  line [format "Hold slack at %s, %s ps bins, worst %.1f ps" [dict get {fast FF slow SS} $corner] $bin $worst]
  set header [format "%-12s" "Slack ps"]
  foreach title $column_titles {
    append header [format " %9s" $title]
  }
  line $header
  for {set low [expr {min(int(floor($worst / $bin)) * $bin, $histogram_top)}]} {$low <= $histogram_top} {incr low $bin} {
    if {$low < $histogram_top} {
      set text [format "%-12s" "$low to [expr {$low + $bin}]"]
    } else {
      set text [format "%-12s" "$low and more"]
    }
    foreach column $columns {
      set count [expr {[dict exists $counts [list $low $column]] ? [dict get $counts [list $low $column]] : 0}]
      append text [format " %9d" $count]
    }
    line $text
  }
  line ""
}

# counts and slack by relation
set groups {}
set hop_of {}
foreach hop $hops {
  set name [dict get $hop end]
  dict lappend groups [lindex [dict get $relations $name] 0] $hop
  dict set hop_of $name $hop
}
proc level_order {a b} {
  set rank_a [expr {$a eq "port" ? 1000 : $a < 0 ? 999 : $a}]
  set rank_b [expr {$b eq "port" ? 1000 : $b < 0 ? 999 : $b}]
  return [expr {$rank_a - $rank_b}]
}

set hold_on_hops 0
set other_on_hops 0
foreach hop $hops {
  incr hold_on_hops [dict get $hop hold]
  incr other_on_hops [dict get $hop other]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  incr hold_buffers [is_hold_buffer $inst]
}

set report [open $report_dir/scan_hops_$report_name.txt w]
line "Scan hops of $label ([file normalize $database])"
line "Timing in $mode ([expr {$scan_enable eq "free" ? "scan_en free" : "scan_en as the constraints set it"}]) at SS and FF, $parasitics."
line [format "%d hops in %d chains, %d hold buffers on hops of the %d in the design, %d other buffers and inverters on hops" \
  [llength $hops] [dict size $chains] $hold_on_hops $hold_buffers $other_on_hops]
foreach corner {fast slow} {
  set timed [expr {[dict exists $timing $corner] ? [dict size [dict get $timing $corner]] : 0}]
  line [format "Hold checks timed at %s: %d of %d hops" [dict get {fast FF slow SS} $corner] $timed [llength $hops]]
}
line ""

line "Hops by clock relation"
line [format "%-16s %6s %8s %8s %8s %9s %9s %9s %9s %8s" Relation Hops Buffers "Per hop" "Mean um" \
  "FF worst" "FF mean" "SS worst" "SS mean" "Clock ps"]
foreach level [lsort -command level_order [dict keys $groups]] {
  set members [dict get $groups $level]
  set buffers 0
  set distances {}
  foreach hop $members {
    incr buffers [dict get $hop hold]
    set distance [lindex [dict get $relations [dict get $hop end]] 1]
    if {$distance ne "-"} {
      lappend distances $distance
    }
  }
  set text [format "%-16s %6d %8d %8.2f" [relation_name $level] [llength $members] $buffers \
    [expr {double($buffers) / [llength $members]}]]
  if {[llength $distances]} {
    append text [format " %8.1f" [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
  } else {
    append text [format " %8s" -]
  }
  set clocks {}
  foreach corner {fast slow} {
    set slacks {}
    foreach hop $members {
      if {[dict exists $timing $corner [dict get $hop end]]} {
        set terms [dict get $timing $corner [dict get $hop end]]
        lappend slacks [lindex $terms 0]
        if {$corner eq "fast" && $level ne "port"} {
          lassign $terms slack launch capture data cell wire hold other
          lappend clocks [expr {$capture + $other - $launch}]
        }
      }
    }
    if {[llength $slacks]} {
      append text [format " %9.1f %9.1f" [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
    } else {
      append text [format " %9s %9s" - -]
    }
  }
  if {[llength $clocks]} {
    append text [format " %8.1f" [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]]
  } else {
    append text [format " %8s" -]
  }
  line $text
}
line "Buffers counts the hold buffers between launch and SI, Mean um the distance between the two flops."
line "Clock is the mean capture clock less the launch clock at FF, after CRPR and with the hold uncertainty."
line ""

histogram fast
histogram slow

foreach corner {fast slow} {
  if {![dict exists $timing $corner]} continue
  line "Worst hops at [dict get {fast FF slow SS} $corner], terms in ps"
  line [format "%-56s %-16s %4s %7s %7s %7s %7s %6s %6s %5s %5s" Endpoint Relation Bufs Slack Launch Capture Data Cell Wire Hold Other]
  set entries {}
  dict for {name terms} [dict get $timing $corner] {
    lappend entries [list $name {*}$terms]
  }
  foreach entry [lrange [lsort -real -index 1 $entries] 0 9] {
    lassign $entry name slack launch capture data cell wire hold other
    set level [lindex [dict get $relations $name] 0]
    set buffers [dict get $hop_of $name hold]
    line [format "%-56s %-16s %4d %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %5.1f %5.1f" $name [relation_name $level] $buffers \
      $slack $launch $capture $data $cell $wire $hold $other]
  }
  line ""
}
line "Hop terms of every hop: [file normalize $listing_file]"
close $report
