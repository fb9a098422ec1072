set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set top fsa_top
set library ${design}_${mode}_$corner
set platform $::env(FLOW_HOME)/platforms/asap7

set failures 0
proc report {name passed detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc first_names {names} {
  if {![llength $names]} { return "" }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

# kit and block abstracts, read in place
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$design.lef has no macro $top"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
report lef_macro [expr {[$master getType] eq "BLOCK"}] \
  [format "%s class %s, %.3f x %.3f um" $top [$master getType] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# expected edge of a signal pin, from the floorplan's pin regions
proc pin_edge {name} {
  if {[regexp {^(lane\d_|rclk\d$|frame_tick$)} $name]} { return north }
  if {[regexp {^(smp|sts_|clk_core$|clk_scan$|rst_n$)} $name]} { return south }
  if {$name eq "test_mode" || [regexp {^scan_(in|out)\[([0-5]|1[23])\]$} $name]} { return west }
  if {$name eq "scan_en" || [regexp {^scan_(in|out)\[([6-9]|1[0145])\]$} $name]} { return east }
  return unknown
}

# every signal pin touches its edge on the layer that crosses it, supply pins lie on M9 only
set lef_pins {}
set misplaced {}
set supply_shapes 0
set supply_misses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_pins $name [$mterm getSigType]
  set boxes {}
  foreach pin [$mterm getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      incr supply_shapes
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend supply_misses "$name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set edge [pin_edge $name]
  set layer [dict get {north M5 south M5 west M4 east M4 unknown none} $edge]
  set placed 0
  foreach box $boxes {
    set touches [dict create \
      north [expr {[$box yMax] == $height}] south [expr {[$box yMin] == 0}] \
      west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] unknown 0]
    if {[dict get $touches $edge] && [[$box getTechLayer] getName] eq $layer} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend misplaced "$name not on the $edge edge on $layer"
  }
}
set signal_count [llength [lsearch -all -exact [dict values $lef_pins] SIGNAL]]
report lef_pins [expr {$signal_count > 0 && ![llength $misplaced]}] \
  "$signal_count signal pins, [llength $misplaced] off their edge or layer[first_names $misplaced]"
report lef_supply [expr {[dict exists $lef_pins VDD] && [dict exists $lef_pins VSS] && $supply_shapes > 0 && ![llength $supply_misses]}] \
  "VDD and VSS, $supply_shapes shapes, [llength $supply_misses] off M9[first_names $supply_misses]"

# the model's pins are the abstract's pins
read_liberty $views/$library.lib
set cell [get_lib_cells -quiet $library/$top]
if {![llength $cell]} {
  error "$library.lib has no cell $top"
}
set model_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port has_members]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend model_pins [[$members next] name]
    }
    $members finish
  } else {
    lappend model_pins [$port name]
  }
}
$ports finish
set only_model [lmap name $model_pins {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set only_lef [lmap name [dict keys $lef_pins] {expr {$name in $model_pins ? [continue] : $name}}]
report model_pins [expr {![llength $only_model] && ![llength $only_lef]}] \
  "[llength $model_pins] pins, [llength $only_model] missing from the abstract[first_names $only_model], [llength $only_lef] missing from the model[first_names $only_lef]"

# arcs of the model by data pin: the clocks that check it and the clocks that drive it
set checked {}
set driven {}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  if {[$arc_set from] eq "NULL"} continue
  set from [[$arc_set from] name]
  set to [[$arc_set to] name]
  if {$role in {setup hold}} {
    dict set checked $to $from $role 1
  } elseif {$role eq "Reg Clk to Q"} {
    dict set driven $to $from 1
  }
}
puts "arcs by role: $roles"

proc checked_by {pin clock} {
  global checked
  return [expr {[dict exists $checked $pin $clock setup] && [dict exists $checked $pin $clock hold]}]
}
proc driven_by {pin clock} {
  global driven
  return [dict exists $driven $pin $clock]
}

# ports that each mode must time, against the clock of that mode
set misses {}
set timed 0
foreach name $model_pins {
  if {$mode eq "func"} {
    if {[regexp {^lane(\d)_(data|ctl)\[} $name -> lane]} {
      set good [checked_by $name rclk$lane]
    } elseif {$name eq "frame_tick"} {
      set good [checked_by $name clk_core]
    } elseif {[regexp {^(smp|sts_)} $name]} {
      set good [driven_by $name clk_core]
    } else {
      continue
    }
  } else {
    if {[string match scan_in* $name]} {
      set good [checked_by $name clk_scan]
    } elseif {[string match scan_out* $name]} {
      set good [driven_by $name clk_scan]
    } else {
      continue
    }
  }
  incr timed
  if {!$good} {
    lappend misses $name
  }
}
report model_arcs [expr {$timed > 0 && ![llength $misses]}] \
  "$timed ports timed in $mode, [llength $misses] without their arcs[first_names $misses]"

# clocks stopped in the mode drive nothing
set stopped [dict get {func {clk_scan} shift {clk_core rclk0 rclk1 rclk2 rclk3}} $mode]
set leaks {}
foreach clock $stopped {
  foreach {pin clocks} $checked {
    if {[dict exists $clocks $clock]} { lappend leaks "$clock checks $pin" }
  }
  foreach {pin clocks} $driven {
    if {[dict exists $clocks $clock]} { lappend leaks "$clock drives $pin" }
  }
}
report model_stopped [expr {![llength $leaks]}] "[join $stopped {, }] without arcs, [llength $leaks] found[first_names $leaks]"

# the model linked in a wrapper, and a path through it
utl::teeStringBegin
read_verilog $::env(WRAPPER)
link_design fsa_wrapper
set link_lines [utl::teeStringEnd]
set link_warnings [regexp -all -line {^\[(WARNING|ERROR) } $link_lines]
report link [expr {$link_warnings == 0}] "fsa_wrapper with $top, $link_warnings warnings"

# the model holds the block's clock latency in its arcs only for a propagated clock
if {$mode eq "func"} {
  create_clock -name clk_core -period 833 [get_ports clk_core]
  create_clock -name rclk0 -period 1666 [get_ports {rclk[0]}]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock rclk0 [get_ports {lane0_data[0]}]
  set_output_delay 0 -clock clk_core [get_ports {smp0_i[0]}]
  report_checks -from [get_ports {lane0_data[0]}] -format full_clock -digits 1
  report_checks -to [get_ports {smp0_i[0]}] -format full_clock -digits 1
} else {
  create_clock -name clk_scan -period 5000 [get_ports clk_scan]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk_scan [get_ports {scan_in[0]}]
  set_output_delay 0 -clock clk_scan [get_ports {scan_out[0]}]
  report_checks -from [get_ports {scan_in[0]}] -format full_clock -digits 1
  report_checks -to [get_ports {scan_out[0]}] -format full_clock -digits 1
}

if {$failures} {
  puts "FAIL $library.lib with $design.lef, $failures checks failed"
  exit 1
}
puts "PASS $library.lib with $design.lef"
