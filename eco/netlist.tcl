# modules of a netlist that yosys wrote (write_verilog -noattr -noexpr), one cell per statement
proc strip_name {name} {
  string trim [string trimleft [string trim $name] "\\"]
}

# dict of module name -> {text ports cells}, where ports maps each bit to its direction and
# cells maps each instance to {master connections}
proc read_netlist {path} {
  set channel [open $path]
  set modules {}
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^module (\\\S+|\S+) ?\(} $line -> name]} {
      set module [strip_name $name]
      set text "$line\n"
      set ports {}
      set cells {}
      set cell ""
      continue
    }
    if {$module eq ""} continue
    append text "$line\n"
    if {[regexp {^endmodule} $line]} {
      dict set modules $module [dict create text $text ports $ports cells $cells]
      set module ""
    } elseif {[regexp {^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);} $line -> direction high low port]} {
      set port [strip_name $port]
      if {$high eq ""} {
        dict set ports $port $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$port\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^  (\\\S+|\S+) +(\\\S+|\S+) +\($} $line -> master instance]} {
      set cell [strip_name $instance]
      dict set cells $cell [list [strip_name $master] {}]
    } elseif {$cell ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
      set connections [lindex [dict get $cells $cell] 1]
      dict set connections $pin [split_bits $net]
      dict set cells $cell [list [lindex [dict get $cells $cell] 0] $connections]
    } elseif {[regexp {^  \);} $line]} {
      set cell ""
    } elseif {[regexp {^  assign } $line]} {
      error "$path: module $module has an assignment, which this reader does not follow: $line"
    }
  }
  close $channel
  return $modules
}

# the bits of a connection, most significant first
proc split_bits {net} {
  set net [string trim $net]
  if {[regexp {^\{(.*)\}$} $net -> items]} {
    set bits {}
    foreach item [split $items ,] {
      lappend bits {*}[split_bits $item]
    }
    return $bits
  }
  if {[regexp {^(\d+)'b([01]+)$} $net -> width digits]} {
    return [lmap digit [split $digits {}] {string cat "1'b" $digit}]
  }
  return [list [strip_name $net]]
}

# pin directions of a macro's Liberty view
proc read_pin_directions {lib} {
  set channel [open $lib]
  set directions {}
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set directions $pin $direction
      set pin ""
    }
  }
  close $channel
  return $directions
}

# the instance path of a kept module, from the name that synthesis gives it
proc module_instance {module} {
  lindex [split $module .] end
}

proc is_flop {master} {
  string match {DFF*} $master
}

# each differing module as one combinational block: flops cut, their outputs become inputs
# (q:) and their data pins outputs (d:), internal nets are renamed apart, so that only ports,
# flop names and module outputs (out:) match between the two sides
proc cut_module {module prefix} {
  global macro_pins
  set ports [dict get $module ports]
  set cells [dict get $module cells]
  set rename {}
  set inputs {}
  set outputs {}
  set body ""
  dict for {port direction} $ports {
    if {$direction eq "input"} {
      dict set rename $port "in:$port"
      lappend inputs "in:$port"
    }
  }

  # flop and macro outputs
  dict for {name cell} $cells {
    lassign $cell master connections
    if {[is_flop $master]} {
      dict set rename [lindex [dict get $connections QN] 0] "q:$name"
      lappend inputs "q:$name"
    } elseif {[dict exists $macro_pins $master]} {
      dict for {pin bits} $connections {
        if {[dict get $macro_pins $master $pin] ne "output"} continue
        set bit [llength $bits]
        foreach net $bits {
          incr bit -1
          dict set rename $net "m:$name.$pin\[$bit\]"
          lappend inputs "m:$name.$pin\[$bit\]"
        }
      }
    }
  }

  set wires {}
  set map {{net} {
    upvar rename rename prefix prefix wires wires
    if {[regexp {^1'b[01]$} $net]} { return $net }
    if {[dict exists $rename $net]} { return "\\[dict get $rename $net] " }
    dict set wires $net 1
    return "\\$prefix:$net "
  }}
  dict for {name cell} $cells {
    lassign $cell master connections
    if {[is_flop $master]} {
      lappend outputs "d:$name"
      append body "  assign \\d:$name  = [apply $map [lindex [dict get $connections D] 0]];\n"
      continue
    }
    if {[dict exists $macro_pins $master]} {
      dict for {pin bits} $connections {
        if {[dict get $macro_pins $master $pin] eq "output"} continue
        set bit [llength $bits]
        foreach net $bits {
          incr bit -1
          lappend outputs "mi:$name.$pin\[$bit\]"
          append body "  assign \\mi:$name.$pin\[$bit\]  = [apply $map $net];\n"
        }
      }
      continue
    }
    set pins {}
    dict for {pin bits} $connections {
      lappend pins ".$pin\([apply $map [lindex $bits 0]]\)"
    }
    append body "  $master \\$prefix:$name  ([join $pins {, }]);\n"
  }
  dict for {port direction} $ports {
    if {$direction eq "output"} {
      lappend outputs "out:$port"
      append body "  assign \\out:$port  = [apply $map $port];\n"
    }
  }

  set declarations ""
  foreach name $inputs {
    append declarations "  input \\$name ;\n"
  }
  foreach name $outputs {
    append declarations "  output \\$name ;\n"
  }
  foreach net [dict keys $wires] {
    append declarations "  wire \\$prefix:$net ;\n"
  }
  set port_list [lmap name [concat $inputs $outputs] {string cat "\\" $name " "}]
  return "module $prefix ([join $port_list {, }]);\n$declarations$body\nendmodule\n"
}


# cell logic for the proofs, and macros as cut points
proc load_cell_logic {} {
  global macro_pins macro_masters macro_libs slow_libs
  set macro_pins {}
  foreach master $macro_masters lib $macro_libs {
    dict set macro_pins $master [read_pin_directions $lib]
  }
  foreach lib $slow_libs {
    yosys read_liberty -ignore_miss_func -overwrite $lib
  }
}

# the points of two versions of a module that yosys cannot prove equal
proc prove_modules {old new tag work_dir} {
  set source $work_dir/$tag.v
  set channel [open $source w]
  puts $channel [cut_module $old old_$tag]
  puts $channel [cut_module $new new_$tag]
  close $channel
  yosys design -push-copy
  yosys read_verilog $source
  yosys flatten old_$tag new_$tag
  yosys equiv_make old_$tag new_$tag equiv_$tag
  yosys hierarchy -top equiv_$tag
  yosys equiv_simple -undef
  yosys equiv_induct -undef
  yosys tee -q -o $work_dir/$tag.status equiv_status
  yosys design -pop

  set channel [open $work_dir/$tag.status]
  set status [read $channel]
  close $channel
  if {![regexp {Found (\d+) \$equiv cells} $status]} {
    error "no equivalence status in $work_dir/$tag.status"
  }
  set points {}
  foreach {-> point} [regexp -all -inline {Unproven \$equiv \S+: \\(\S+)_gold } $status] {
    lappend points $point
  }
  return $points
}
