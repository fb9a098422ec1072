source $::env(FLOW_DIR)/lib/open.tcl
source [file dirname [info script]]/netlist.tcl

set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/5_3_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]

set old_modules [read_netlist $base_dir/1_synth.v]

proc db_name {instance cell} {
  string map {[ \\[ ] \\]} "$instance/$cell"
}

proc output_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { lappend pins [$mterm getName] }
  }
  return $pins
}

# the logic function of a cell, without drive strength and threshold voltage
proc cell_function {master_name} {
  regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $master_name {} function
  return $function
}

proc index_module {module} {
  set drivers {}
  set readers {}
  dict for {name cell} [dict get $module cells] {
    lassign $cell master connections
    set outputs [expr {[is_flop $master] ? {QN} : [output_pins [[ord::get_db] findMaster $master]]}]
    dict for {pin bits} $connections {
      set net [lindex $bits 0]
      if {$pin in $outputs} {
        dict set drivers $net [list $name $pin]
      } else {
        dict lappend readers $net [list $name $pin]
      }
    }
  }
  return [list $drivers $readers]
}

# the routed database's net for a net of the old module: the net on the pin of a cell that
# synthesis named, which holds through resizing and through buffers that the flow put on it
proc resolve_net {instance module drivers readers net} {
  set block [ord::get_db_block]
  if {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] cell pin
    set inst [$block findInst [db_name $instance $cell]]
    set master [lindex [dict get $module cells $cell] 0]
    if {$inst ne "NULL" && ([is_flop $master] ||
        [cell_function [[$inst getMaster] getName]] eq [cell_function $master])} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
  }
  if {[dict exists $readers $net]} {
    foreach reader [dict get $readers $net] {
      lassign $reader cell pin
      set inst [$block findInst [db_name $instance $cell]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
  }
  error "net $net of $instance has no cell of the start database on it"
}

set report_lines {}
set sweep {}
set new_cells {}
set removed_cells {}

# pins as routed, to find the nets that change
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_pins {}
foreach net [$block getNets] {
  dict set routed_pins [$net getName] [llength [$net getITerms]]
}

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -start_incremental

# the plan: new cells, then the data pins of the changed registers
set indexes {}
set channel [open $build_dir/eco_plan.txt]
set plan [split [string trim [read $channel]] \n]
close $channel
if {[llength $plan] == 0} {
  error "the plan is empty"
}
proc plan_net {instance net} {
  global old_modules indexes block
  if {[regexp {^new:(.*)$} $net -> name]} {
    set db_net [$block findNet [db_name $instance $name]]
    if {$db_net eq "NULL"} {
      set db_net [odb::dbNet_create $block [db_name $instance $name]]
    }
    return $db_net
  }
  if {![regexp {^old:(.*)$} $net -> name]} {
    error "plan net $net of $instance is neither old nor new"
  }
  foreach module_name [dict keys $old_modules] {
    if {[module_instance $module_name] eq $instance} break
  }
  if {![dict exists $indexes $instance]} {
    dict set indexes $instance [index_module [dict get $old_modules $module_name]]
  }
  lassign [dict get $indexes $instance] drivers readers
  resolve_net $instance [dict get $old_modules $module_name] $drivers $readers $name
}
foreach line $plan {
  set line [lassign $line kind instance]
  if {$kind eq "cell"} {
    lassign $line name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $instance/$name"
    }
    set inst [odb::dbInst_create $block $master [db_name $instance $name]]
    lappend new_cells $inst
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [plan_net $instance $net]
    }
  } elseif {$kind eq "rewire"} {
    lassign $line register net
    set flop [$block findInst [db_name $instance $register]]
    if {$flop eq "NULL"} {
      error "register $instance/$register is not in the database"
    }
    set data_net [plan_net $instance $net]
    set data_pin [$flop findITerm D]
    set old_net [$data_pin getNet]
    $data_pin disconnect
    $data_pin connect $data_net
    lappend report_lines "  [format %-28s $instance/$register] D from [$old_net getName] to [$data_net getName]"
    lappend sweep [$old_net getName]
  } else {
    error "unknown plan line: $kind $instance $line"
  }
}

# gates that drive nothing any more, back to the first one that still has a load
proc has_load {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
# the list holds names, since a net may be met twice and a destroyed one has no handle
while {[llength $sweep]} {
  set sweep [lassign $sweep name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_load $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set inputs {}
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed_cells [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend sweep {*}[lsort -unique $inputs]
}

# new cells start beside the cells they connect, then are legalized with every other cell held
foreach pass {1 2 3} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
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

# no cell of the start may move
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "cells of the start database moved: [lrange $moved 0 9]"
}

# nets whose pins changed lose their wires
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_eco_cone.rpt

set report [open $report_dir/eco_cone.txt w]
puts $report "Cone copy into $base_dir/5_3_eco.odb, by the plan $build_dir/eco_plan.txt\n"
puts $report "Registers whose data pin moved: [llength $report_lines]"
puts $report [join $report_lines \n]
puts $report "\nCells added: [llength $new_cells]"
foreach inst $new_cells {
  puts $report "  [format %-28s [$inst getName]] [[$inst getMaster] getName]"
}
puts $report "Cells removed: [llength $removed_cells]"
foreach cell $removed_cells {
  puts $report "  [format %-28s [lindex $cell 0]] [lindex $cell 1]"
}
puts $report "Cells of the start moved: [llength $moved]"
puts $report "Nets whose wires were removed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts "cone copy: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $touched] nets to route"

write_db $build_dir/5_1_cone.odb
