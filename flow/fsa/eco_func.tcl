set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
sta::worst_slack -max

# port registers balanced again on extracted parasitics
# routing took u_lane3/head_data[25]_reg from within 10 ps of the clk_core mean at the tree stage
# to 26.7 ps before it at SS in run flow-f104b8c, against the plan's 25 ps, so the leaf buffer of
# an early port register is swapped to a slower threshold voltage of the same width, when that
# brings the leaf's port registers nearer the mean at SS and FF without a later register
set port_eco_goal 20.0
set inputs [lmap port [all_inputs] { if {[sta::is_clock_src [sta::get_port_pin $port]]} continue; set port }]
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
  dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set port_pins [get_full_name $pin] 1
    }
  }
}

# the larger offset from the mean of a leaf's port registers at SS and FF, and its latest register at SS
proc leaf_offsets {leaf_pins ports means} {
  sta::worst_slack -max
  set offset 0.0
  set latest 0.0
  foreach pin $leaf_pins {
    set latency [clock_arrival $pin slow]
    if {$latency eq ""} continue
    set latest [expr {max($latest, $latency)}]
    if {[lsearch -exact $ports $pin] < 0} continue
    foreach corner {slow fast} {
      set offset [expr {max($offset, abs([clock_arrival $pin $corner] - [dict get $means $corner]))}]
    }
  }
  return [list $offset $latest]
}

set report [open $report_dir/eco_ports.txt w]
puts $report [format "%-8s %-40s %-24s %-24s %9s %9s" Clock "Leaf buffer" Before After "Before ps" "After ps"]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set swapped {}
foreach clock [all_clocks] {
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} continue
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_latency $pins $corner]
  }
  set latest_allowed [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin slow}]]

  # leaves of the early port registers
  set leaves {}
  foreach pin $pins {
    if {![dict exists $port_pins [get_full_name $pin]]} continue
    foreach corner {slow fast} {
      if {[clock_arrival $pin $corner] < [dict get $means $corner] - $port_eco_goal} {
        dict set leaves [[sta::sta_to_db_pin $pin] getNet] 1
      }
    }
  }
  foreach net [dict keys $leaves] {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} continue
    set leaf_pins {}
    set ports {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin] || [lsearch -exact $pins $pin] < 0} continue
      lappend leaf_pins $pin
      if {[dict exists $port_pins [get_full_name $pin]]} {
        lappend ports $pin
      }
    }
    lassign [leaf_offsets $leaf_pins $ports $means] before_offset latest
    set best $master
    set best_offset $before_offset
    foreach slower [lrange {SL L R} [lsearch {SL L R} $vt]+1 end] {
      set slower_master [[ord::get_db] findMaster $stem$slower]
      if {$slower_master eq "NULL" || [$slower_master getWidth] != [[$driver getMaster] getWidth]} continue
      replace_cell [$driver getName] $stem$slower
      lassign [leaf_offsets $leaf_pins $ports $means] offset latest
      if {$offset < $best_offset && $latest <= $latest_allowed} {
        set best $stem$slower
        set best_offset $offset
      }
    }
    replace_cell [$driver getName] $best
    if {$best ne $master} {
      lappend swapped [list $driver $master]
    }
    puts $report [format "%-8s %-40s %-24s %-24s %9.1f %9.1f" [get_name $clock] [$driver getName] $master $best \
      $before_offset $best_offset]
  }
}

# the swaps stand only if setup stays at or above the lower of its slack before and the setup
# target, and hold at or above the lower of its slack before and 5 ps, so that a clock swap
# spends none of the margin that the setup swaps restored
sta::worst_slack -max
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
if {$setup_after < min($setup_before, $eco_setup_target) || $hold_after < min($hold_before, 5.0)} {
  foreach entry $swapped {
    lassign $entry driver master
    replace_cell [$driver getName] $master
  }
  puts $report [format "swaps undone: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
} else {
  puts $report [format "swaps kept: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after \
    $hold_before $hold_after]
}
close $report
