set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco_settings.tcl
source $::env(FLOW_DIR)/lib/eco_paths.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

# seconds of each phase, for the report
set phase_start [clock seconds]
set phase_times {}
proc end_phase {name} {
  global phase_start phase_times
  set now [clock seconds]
  lappend phase_times $name [expr {$now - $phase_start}]
  set phase_start $now
}

# one session a mode, functional first, each on the parasitics extracted from its own base
# OpenSTA 26Q2 with both modes in one session (define_scene -mode) crashed in the arrival search
# on the reference pins of the port delays (ArrivalVisitor::enqueueRefPinInputDelays), so the
# shift session repairs the result of the functional one
# the detailed router sweeps the whole die in every iteration, however few nets it routes
# (30 minutes an iteration in run trial-3f88af3), so it runs once, after the shift session: both
# sessions leave their touched nets with new guides and no wires, and the extraction
# between the sessions gives those nets no wire parasitics, which for hold is the pessimistic side
set mode $::env(ECO_MODE)
set base [dict get {func 5_2_route shift 5_3_eco_hold_func} $mode]
set result [dict get {func 5_3_eco_hold_func shift 5_3_eco_hold} $mode]
read_db $build_dir/$base.odb
set block [ord::get_db_block]
rename_clashing_nets $block

# parasitics from the extraction session of the base database
# this session never extracts, since the extraction reorders the wires that it writes back
read_spef -corner slow $build_dir/$base.spef
read_spef -corner fast $build_dir/$base.spef

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  # a clock gate whose test enable is held at 1 passes no rising edge in the timer, so scan_en
  # is left free as in the shift stage, to give the gated registers' shift paths their repair
  unset_case_analysis [get_ports scan_en]
}
end_phase load

set slacks_before [corner_slacks]

set short_endpoints [llength [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
  -group_path_count 1000000 -endpoint_path_count 1]]

# hold below the margin mended first by same-width swaps of the data path's cells, the launching
# register included, to slower threshold voltages, which keep every wire, so that buffers, and
# with them a detailed route of the whole die, are left only for what the swaps cannot mend
# a swap stands if it raises the endpoint's hold and keeps the worst setup at SS at or above the
# lower of its value before and the setup target
set slower_vts {SL {L R} L {R} R {}}
set setup_floor [expr {min([dict get $slacks_before slow max], $eco_setup_target)}]
set db [ord::get_db]
set hold_swaps {}
set swap_count 0
set swap_stuck {}
while {$swap_count < $eco_setup_swap_limit} {
  set found 0
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -slack_max $eco_hold_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [[$path_end path] pin]
    if {[dict exists $swap_stuck [get_full_name $endpoint]]} continue
    set found 1
    break
  }
  if {!$found} break
  set worst [sta::time_sta_ui [$path_end slack]]
  set best ""
  # the launching register counts too, since a path between two registers may hold no other
  # cell; clock gates stay, since they are in the clock's path
  foreach inst [path_cells $path_end] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} continue
    foreach slower [dict get $slower_vts $vt] {
      set candidate [$db findMaster $stem$slower]
      if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} continue
      replace_cell [$inst getName] $stem$slower
      set ends [find_timing_paths -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1]
      set gain [expr {[sta::time_sta_ui [[lindex $ends 0] slack]] - $worst}]
      if {$gain > 0.05 && [sta::worst_slack -max -scene slow] >= $setup_floor - 0.01 &&
          ($best eq "" || $gain > [lindex $best 3])} {
        set best [list $inst [$master getName] $stem$slower $gain]
      }
      replace_cell [$inst getName] [$master getName]
    }
  }
  if {$best eq ""} {
    dict set swap_stuck [get_full_name $endpoint] 1
    continue
  }
  lassign $best inst from to gain
  replace_cell [$inst getName] $to
  if {[dict exists $hold_swaps [$inst getName]]} {
    set from [lindex [dict get $hold_swaps [$inst getName]] 0]
  }
  dict set hold_swaps [$inst getName] [list $from $to]
  incr swap_count
}
puts "hold swaps: $swap_count on [dict size $hold_swaps] cells, endpoints that no swap mends: [dict size $swap_stuck]"
set slacks_swapped [corner_slacks]
end_phase swaps

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_dont_use $dont_use
global_route -start_incremental

# cells and pin counts as routed
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_pins {}
foreach net [$block getNets] {
  dict set routed_pins [$net getName] [llength [$net getITerms]]
}

# hold repair at SS and FF
# repair_timing takes its parasitics from the router on a routed database, and with the router's
# incremental mode open it then routed the whole grid again after every buffer (FastRouteCore::run
# under updateParasitics), so a tenth of 8,668 endpoints took over 12 minutes; the repair is called
# with placement estimates for the nets that it changes, and the SPEF stays on every other net
# it keeps every setup slack at or above zero, and the guard below holds the worst of each corner
est::set_parasitics_src placement
rsz::repair_hold 0.0 [sta::time_ui_sta $eco_hold_margin] 0 0.2 10000 -1 0 0
end_phase repair

# new and resized cells legalized, every other cell held where it was routed
set new_cells {}
set resized_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    lappend new_cells $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $routed_cells $name] 0]} {
    lappend resized_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
end_phase legalize

set slacks_after [corner_slacks]
puts "worst setup and hold after the repair: $slacks_after"
foreach corner $corners {
  set setup_before [dict get $slacks_before $corner max]
  set setup_after [dict get $slacks_after $corner max]
  if {$setup_after < min($setup_before, 0.0)} {
    error [format "hold repair took setup of %s from %.1f to %.1f ps" $corner $setup_before $setup_after]
  }
}

# nets whose pins changed or moved lose their wires, and only they are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_eco_hold_$mode.rpt
end_phase global_route

# the cells that this session added, for the router session, which judges the markers
# that name them or their nets
set added_cells {}
foreach inst $new_cells {
  dict set added_cells [$inst getName] 1
}
set channel [open $report_dir/eco_hold_cells_$mode.txt w]
puts $channel [join [lsort [dict keys $added_cells]] \n]
close $channel

set report [open $report_dir/eco_hold_$mode.txt w]
puts $report "Hold repair of mode $mode on $base at a margin of $eco_hold_margin ps\n"
puts $report [format "%-6s %13s %12s %12s %11s" Corner "Setup before" "Setup after" "Hold before" "Hold after"]
foreach corner $corners {
  puts $report [format "%-6s %13.1f %12.1f %12.1f %11.1f" [dict get {slow SS fast FF} $corner] \
    [dict get $slacks_before $corner max] [dict get $slacks_after $corner max] \
    [dict get $slacks_before $corner min] [dict get $slacks_after $corner min]]
}
puts $report "\nThe slack after is the repair's own, on the SPEF of $base with estimates for the changed nets."
puts $report "\nThreshold-voltage swaps: $swap_count on [dict size $hold_swaps] cells, endpoints that no swap mends: [dict size $swap_stuck]"
puts $report [format "Worst hold after the swaps: SS %.1f ps, FF %.1f ps" [dict get $slacks_swapped slow min] \
  [dict get $slacks_swapped fast min]]
dict for {name swap} $hold_swaps {
  puts $report "  [format %-44s $name] [format %-24s [lindex $swap 0]] [lindex $swap 1]"
}
puts $report "Buffers inserted: [llength $new_cells], cells resized: [llength $resized_cells]"
puts $report "Endpoints under the margin before the repair: $short_endpoints"
puts $report "Nets whose wires were removed in this session: [dict size $touched]"
puts $report "\n[format "%-16s %9s" Phase Seconds]"
foreach {name seconds} $phase_times {
  puts $report [format "%-16s %9d" $name $seconds]
}
close $report

# the router runs in sessions of its own, so that a pass that stops can start again from here
rename_clashing_nets $block
if {$mode eq "shift"} {
  write_db $build_dir/5_3_eco_hold_unrouted.odb
} else {
  write_db $build_dir/$result.odb
}
