source $::env(FLOW_DIR)/lib/clock_query.tcl
source [file join [file dirname [info script]] report_util.tcl]

# repair_timing -hold names every buffer it inserts hold<n>, behind the module path of its net
proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# cell roles: macro, gate (clock gate), register, buffer, inverter or logic
set master_role {}
proc role {inst} {
  global master_role
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_role $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      set kind [expr {[string match ICG* $name] ? "gate" : "register"}]
    } elseif {![llength $cell]} {
      error "no Liberty cell for $name ([$inst getName])"
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
    dict set master_role $name $kind
  }
  return [dict get $master_role $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] connected inputs"
  }
  return [lindex $inputs 0]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# upstream through buffers and inverters: {register iterm}, {macro iterm}, {port name} or {logic iterm}
# the buffers and inverters passed go to the list that the caller names, if any
proc trace_back {net {passed ""}} {
  if {$passed ne ""} {
    upvar 1 $passed cells
    set cells {}
  }
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} {
        error "net [$net getName] has no driver"
      }
      return [list port [[lindex $ports 0] getName]]
    }
    set kind [role [$driver getInst]]
    if {$kind in {buffer inverter}} {
      if {$passed ne ""} {
        lappend cells [$driver getInst]
      }
      set net [[single_input [$driver getInst]] getNet]
      continue
    }
    if {$kind eq "gate"} {
      error "[pin_name $driver] is a clock gate output on a data path"
    }
    return [list $kind $driver]
  }
}

proc sta_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# clock nets from a register's leaf up to its clock mux
set tree_cache {}
proc clock_nets {inst} {
  global tree_cache
  set leaf [[$inst findITerm CLK] getNet]
  if {[dict exists $tree_cache $leaf]} {
    return [dict get $tree_cache $leaf]
  }
  set nets {}
  set net $leaf
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    switch [role $cell] {
      buffer - inverter { set net [[$cell findITerm A] getNet] }
      gate { set net [[$cell findITerm CLK] getNet] }
      default { break }
    }
  }
  dict set tree_cache $leaf $nets
  return $nets
}

# levels from the leaves up to the nearest common clock net, 0 on one leaf, -1 in another tree
proc tree_level {start end} {
  set start_nets [clock_nets $start]
  set end_nets [clock_nets $end]
  set best -1
  for {set i 0} {$i < [llength $start_nets]} {incr i} {
    set j [lsearch -exact $end_nets [lindex $start_nets $i]]
    if {$j >= 0 && ($best < 0 || max($i, $j) < $best)} {
      set best [expr {max($i, $j)}]
    }
  }
  return $best
}

# earliest and latest clock arrival of a pin, at FF unless a corner is given
proc clock_bounds {pin {corner fast}} {
  set range [clock_range $pin $corner]
  if {$range eq ""} {
    error "no clock arrival at $corner at [get_full_name $pin]"
  }
  return $range
}

proc relation_name {level} {
  switch -- $level {
    port { return "from a port" }
    -1 { return "other tree" }
    0 { return "same leaf" }
    1 { return "sibling leaves" }
    default { return "$level levels up" }
  }
}

proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# report lines go to stdout and to the open report file
proc line {text} {
  puts $text
  puts $::report $text
}
