set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# setup at SS raised by threshold-voltage swaps on the worst paths
set setup_goal [expr {$eco_setup_target + $eco_setup_aim}]
set faster_vts {R {L SL} L {SL} SL {}}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

proc endpoint_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set started [clock seconds]
sta::worst_slack -max
set before [corner_slacks]
set slvt_before [slvt_share]
set hold_floors {}
foreach corner {slow fast} {
  dict set hold_floors $corner [expr {min($eco_hold_floor, [dict get $before $corner min])}]
}
set db [ord::get_db]
set swaps {}
set stuck ""

while {[llength $swaps] < $eco_setup_swap_limit} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  set worst [sta::time_sta_ui [$path_end slack]]
  if {$worst >= $setup_goal} break
  set endpoint [[$path_end path] pin]

  # every faster variant of every cell on the path, ranked by the endpoint's gain
  # a cell of another width would overlap its neighbour and break its wires on the routed
  # database, so only the L, R and SL variants of the cell's own width are tried
  # registers stay at the primary threshold voltage that the flow gives every flop
  set trials {}
  foreach inst [path_cells $path_end] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} continue
    foreach faster [dict get $faster_vts $vt] {
      set candidate [$db findMaster $stem$faster]
      if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} continue
      replace_cell [$inst getName] $stem$faster
      set gain [expr {[endpoint_slack $endpoint] - $worst}]
      replace_cell [$inst getName] [$master getName]
      if {$gain > 0.05} {
        lappend trials [list $inst [$master getName] $stem$faster $gain]
      }
    }
  }

  # the best swap that takes no other endpoint below this one and keeps hold above its floor
  set chosen ""
  foreach trial [lsort -real -decreasing -index 3 $trials] {
    lassign $trial inst from to gain
    replace_cell [$inst getName] $to
    set kept [expr {[sta::worst_slack -max -scene slow] >= $worst - 0.01}]
    foreach corner {slow fast} {
      if {$kept && [sta::worst_slack -min -scene $corner] < [dict get $hold_floors $corner]} {
        set kept 0
      }
    }
    if {$kept} {
      set chosen $trial
      break
    }
    replace_cell [$inst getName] $from
  }
  if {$chosen eq ""} {
    set stuck [get_full_name $endpoint]
    break
  }
  lappend swaps [lrange $chosen 0 2]
}

sta::worst_slack -max
set after [corner_slacks]
set slvt_after [slvt_share]
set seconds [expr {[clock seconds] - $started}]

# report
set report [open $report_dir/eco_setup.txt w]
puts $report [format "setup target %.1f ps at SS, aimed at %.1f ps, hold floor %.1f ps\n" $eco_setup_target $setup_goal \
  $eco_hold_floor]
puts $report [format "%-6s %-6s %10s %10s" Corner Check "Before ps" "After ps"]
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    puts $report [format "%-6s %-6s %10.1f %10.1f" [dict get {slow SS fast FF} $corner] $check \
      [dict get $before $corner $side] [dict get $after $corner $side]]
  }
}
set counts {}
foreach swap $swaps {
  lassign $swap inst from to
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $from -> cell from_vt
  regexp {_ASAP7_75t_(SL|L|R)$} $to -> to_vt
  dict incr counts [list $cell $from_vt $to_vt]
}
puts $report [format "\n%-16s %-4s %-4s %6s" Cell From To Swaps]
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-16s %-4s %-4s %6d" {*}$key [dict get $counts $key]]
}
puts $report [format "\nswaps %d, SLVT %.1f%% to %.1f%% of cells, %d s" [llength $swaps] $slvt_before $slvt_after $seconds]
if {$stuck ne ""} {
  puts $report "stopped at $stuck, where no swap on the worst path gains"
}
if {[dict get $after slow max] < $eco_setup_target} {
  puts $report [format "setup target missed: %.1f ps" [dict get $after slow max]]
}
puts $report "\n[format %-44s Instance] [format %-24s Before] After"
foreach swap $swaps {
  lassign $swap inst from to
  puts $report "[format %-44s [$inst getName]] [format %-24s $from] $to"
}
close $report
puts [format "setup swaps: %d, setup at SS %.1f to %.1f ps" [llength $swaps] [dict get $before slow max] \
  [dict get $after slow max]]
