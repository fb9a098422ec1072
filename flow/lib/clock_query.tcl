# clock arrival of a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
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
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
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
