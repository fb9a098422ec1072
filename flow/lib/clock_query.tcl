# earliest and latest clock arrival of a pin at one corner, in ps, or nothing when no clock reaches it
proc clock_range {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# clock arrival of a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  set range [clock_range $pin $corner]
  if {$range eq ""} {
    return ""
  }
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

# clock pins of the registers of one clock, clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# registers a few gates from a port, found through the netlist
proc port_registers_from {iterm direction depth} {
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return [$inst getName]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  set found {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$direction eq "input" && [$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[port_registers_from $load input [expr {$depth - 1}]]
        }
      }
    } elseif {$direction eq "output" && [$pin isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend found {*}[port_registers_from $driver output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# names of the registers on the data ports, clock, reset and test controls aside
proc port_registers {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {[regexp {^(clk_|rclk|rst_n|lane._rst_n|test_mode|scan_)} $name]} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          foreach register [port_registers_from $load input 4] { dict set names $register 1 }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        foreach register [port_registers_from $driver output 4] { dict set names $register 1 }
      }
    }
  }
  return [dict keys $names]
}

# latencies of the register clock pins at one corner, by clock
proc register_latencies {corner parasitics} {
  estimate_parasitics -$parasitics
  sta::worst_slack -max
  set latencies {}
  foreach clock [all_clocks] {
    foreach pin [register_clock_pins $clock] {
      set latency [clock_arrival $pin $corner]
      if {$latency ne ""} {
        dict lappend latencies [get_name $clock] [list $pin $latency]
      }
    }
  }
  return $latencies
}

# first net above a clock net that a buffer does not drive
proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# padding only delays a leaf, so port registers whose own leaf comes late get a leaf of their own:
# a copy of the driver of a leaf of the same ungated tree whose registers arrive within half the
# goal of the mean, on that leaf's parent net, placed among the moved registers
# the parent nearest the registers is taken, and leaves driven by a pad buffer are passed over:
# hung on such a leaf itself in the trial of commit 3f88af3, 23 port registers loaded its BUFx2
# to 63 ps of slew and came 30 ps late
proc move_late_port_registers {latencies port_names goal} {
  global clock_pad_buffer
  set block [ord::get_db_block]
  set moved 0
  set index 0
  dict for {clock entries} $latencies {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set leaf_total {}
    set leaf_count {}
    foreach entry $entries {
      lassign $entry pin latency
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {![dict exists $leaf_count $net]} {
        dict set leaf_count $net 0
        dict set leaf_total $net 0.0
      }
      dict incr leaf_count $net
      dict set leaf_total $net [expr {[dict get $leaf_total $net] + $latency}]
    }
    # registers to move, by the leaf that they go beside
    set groups {}
    foreach entry $entries {
      lassign $entry pin latency
      if {$latency <= $mean + $goal} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ni $port_names} continue
      set iterm [sta::sta_to_db_pin $pin]
      set root [tree_root [$iterm getNet]]
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 0
      dict for {net count} $leaf_count {
        set arrival [expr {[dict get $leaf_total $net] / $count}]
        if {abs($arrival - $mean) > $goal / 2} continue
        if {[tree_root $net] ne $root} continue
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq $clock_pad_buffer} continue
        set parent [[$driver findITerm A] getNet]
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver eq "NULL"} continue
        lassign [[$parent_driver getInst] getLocation] parent_x parent_y
        set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts [format "late port register %s at %.1f ps, mean %.1f ps: no leaf near the mean" $name $latency $mean]
        continue
      }
      dict lappend groups $best [list $iterm $name $latency]
    }
    dict for {leaf members} $groups {
      set driver [[$leaf getFirstOutput] getInst]
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_port_$index]
      set net [odb::dbNet_create $block clknet_port_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member iterm name latency
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $net
        puts [format "late port register %s at %.1f ps, mean %.1f ps: moved to %s, a copy of the driver of %s" \
          $name $latency $mean [$net getName] [$leaf getName]]
        incr moved
      }
      $buffer setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  puts "late port registers moved: $moved, onto $index new leaves"
}

# registers behind a clock net, through buffers, inverters and gates
proc tree_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|HB|CKINV)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend names {*}[tree_registers [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# the five clock muxes, by domain
proc clock_muxes {} {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_(core|lane[0-3])_clkmux\.u_ao22$} [$inst getName] -> domain]} {
      dict set muxes $domain $inst
    }
  }
  if {[dict size $muxes] != 5} {
    error "expected 5 clock muxes, found [dict size $muxes]"
  }
  return $muxes
}

# register clock pins behind each clock mux, by domain
proc mux_register_pins {muxes} {
  set register_domain {}
  dict for {domain mux} $muxes {
    foreach name [tree_registers [[$mux findITerm Y] getNet]] {
      dict set register_domain $name $domain
    }
  }
  set domain_pins {}
  foreach pin [all_registers -clock_pins] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $register_domain $name]} {
      dict lappend domain_pins [dict get $register_domain $name] $pin
    }
  }
  if {[dict size $domain_pins] != [dict size $muxes]} {
    error "registers found behind [dict size $domain_pins] of the [dict size $muxes] clock muxes"
  }
  return $domain_pins
}

proc mean_latency {pins corner} {
  set latencies {}
  foreach pin $pins {
    set latency [clock_arrival $pin $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    error "no clock arrival at [llength $pins] register pins"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc mux_location {mux} {
  lassign [$mux getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# delay cells between the scan branch buffer and a lane mux, nearest the mux first
proc branch_delay_cells {mux} {
  set cells {}
  set net [[$mux findITerm B1] getNet]
  while 1 {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^scan_(delay|trim)_} [$inst getName]]} break
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# distance of a lane's mean arrival from the core's, the larger of SS and FF
proc branch_error {pins core_means} {
  sta::worst_slack -max
  set error 0.0
  dict for {corner core_mean} $core_means {
    set error [expr {max($error, abs([mean_latency $pins $corner] - $core_mean))}]
  }
  return $error
}

# the delay cells of a lane's scan branch nearest its mux tried as every given master, keeping the one
# that brings the lane's mean arrival nearest the core's at both corners
# on a routed database only masters of the cell's own width are tried
proc tune_lane_branch {mux pins core_means masters count {same_width 0}} {
  foreach cell [lrange [branch_delay_cells $mux] 0 $count-1] {
    set best [[$cell getMaster] getName]
    set width [[$cell getMaster] getWidth]
    set best_error [branch_error $pins $core_means]
    foreach master $masters {
      if {$same_width && [[[ord::get_db] findMaster $master] getWidth] != $width} continue
      replace_cell [$cell getName] $master
      set error [branch_error $pins $core_means]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    replace_cell [$cell getName] $best
    puts [format "%s: %s as %s, %.1f ps from the core mean" [$mux getName] [$cell getName] $best $best_error]
  }
}
