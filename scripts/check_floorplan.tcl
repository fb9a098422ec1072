if {[info exists ::env(SETUP)]} {
  source $::env(SETUP)
} else {
  source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
}
set placed_db $build_dir/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}].odb
# an ECO's folder has no floorplan stage of its own: FLOORPLAN_DB names its start's
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_1_floorplan.odb"}]
if {![file exists $floorplan_db]} {
  error "no floorplan database $floorplan_db, which the starting utilization is read from"
}
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# a miss listed in signoff/pending as floorplan_NAME stays open instead of failing the run
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(floorplan_\S+)\s} $line -> key]} { lappend pending $key }
  }
  close $channel
}

set failures 0
set open_items 0
proc report {name passed detail} {
  global failures open_items pending
  if {$passed} {
    puts [format "%-4s %-22s %s" PASS $name $detail]
  } elseif {"floorplan_$name" in $pending} {
    puts [format "%-4s %-22s %s (pending as floorplan_%s)" OPEN $name $detail $name]
    incr open_items
  } else {
    puts [format "%-4s %-22s %s" FAIL $name $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# boxes that only touch do not overlap
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set touch 0.001
  return [expr {$ax1 < $bx2 - $touch && $bx1 < $ax2 - $touch && $ay1 < $by2 - $touch && $by1 < $ay2 - $touch}]
}

lassign [box_microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# outline
set aspect [expr {$die_width / $die_height}]
report outline [expr {abs($aspect - $aspect_ratio) <= 0.02 * $aspect_ratio && $die_width > $die_height}] \
  [format "die %.3f x %.3f um, aspect %.3f, target %.1f" $die_width $die_height $aspect $aspect_ratio]
lassign $core_size goal_width goal_height
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
report core [expr {abs($core_width - $goal_width) < 0.001 && abs($core_height - $goal_height) < 0.001}] \
  [format "core %.3f x %.3f um, fixed at %.3f x %.3f" $core_width $core_height $goal_width $goal_height]

# starting utilization, from the floorplan stage without taps
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set filled 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set filled [expr {$filled + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {$filled / $core_area}]
report utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
  [format "cells and macros %.1f%% of the core, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
report macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros"

lassign $macro_halo halo_x halo_y
set inside 1
set halos 1
set flush 1
set facing 1
set misses {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [box_microns [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    set inside 0
    lappend misses "$name outside core"
  }

  # north edge for history and elastic buffer, south for coefficients and tables
  set north [expr {[string match u_corr* $name] || [string match u_lane* $name]}]
  set gap [expr {$north ? $core_y2 - $y2 : $y1 - $core_y1}]
  if {$gap < 0 || $gap > $macro_step_y} {
    set flush 0
    lappend misses [format "%s %.3f um off the %s edge" $name $gap [expr {$north ? "north" : "south"}]]
  }

  # pins on the west edge in R0, facing a channel of open rows beyond the keep-out
  set orientation [$inst getOrient]
  if {$orientation in {R0 MX}} {
    set channel [list [expr {$x1 - $halo_x - $pin_channel}] $y1 [expr {$x1 - $halo_x}] $y2]
  } elseif {$orientation in {MY R180}} {
    set channel [list [expr {$x2 + $halo_x}] $y1 [expr {$x2 + $halo_x + $pin_channel}] $y2]
  } else {
    set channel {}
  }
  if {![llength $channel] || [lindex $channel 0] < $core_x1 - 0.001 || [lindex $channel 2] > $core_x2 + 0.001} {
    set facing 0
    lappend misses "$name $orientation pins face no open core"
  } else {
    foreach other $macros {
      lassign [box_microns [$other getBBox]] ox1 oy1 ox2 oy2
      set other_keep_out [list [expr {$ox1 - $halo_x}] [expr {$oy1 - $halo_y}] [expr {$ox2 + $halo_x}] [expr {$oy2 + $halo_y}]]
      if {$other ne $inst && [overlaps $channel $other_keep_out]} {
        set facing 0
        lappend misses "$name pins face [$other getName]"
      }
    }
  }

  # keep-out, no standard cell within the halo
  set keep_out [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
  foreach row [$block getRows] {
    if {[overlaps $keep_out [box_microns [$row getBBox]]]} {
      set halos 0
      lappend misses "$name keep-out holds row [$row getName]"
      break
    }
  }
}
report macro_inside $inside "every macro inside the core"
report macro_flush $flush "within $macro_step_y um of its edge"
report macro_pins $facing "pins face $pin_channel um of open rows"
report macro_keepout $halos "no row within $halo_x x $halo_y um of a macro"

# no vertical line meets a north and a south macro
set stagger 1
foreach a $macros {
  lassign [box_microns [$a getBBox]] ax1 ay1 ax2 ay2
  foreach b $macros {
    lassign [box_microns [$b getBBox]] bx1 by1 bx2 by2
    if {$ay2 > $core_y2 - 1.0 && $by1 < $core_y1 + 1.0 && $ax1 < $bx2 && $bx1 < $ax2} {
      set stagger 0
      lappend misses "[$a getName] above [$b getName]"
    }
  }
}
report macro_stagger $stagger "north and south macros share no column"

# pin sides
set slice_width [expr {($core_x2 - $core_x1) / 4}]
set centre [expr {($core_x1 + $core_x2) / 2}]
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {x y} {
  global die_x1 die_y1 die_x2 die_y2
  if {abs($y - $die_y2) < 0.5} { return north }
  if {abs($y - $die_y1) < 0.5} { return south }
  if {abs($x - $die_x1) < 0.5} { return west }
  if {abs($x - $die_x2) < 0.5} { return east }
  return none
}
set north_macros {}
set south_macros {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  if {$y2 > $core_y2 - 1.0} { lappend north_macros [list $x1 $x2] }
  if {$y1 < $core_y1 + 1.0} { lappend south_macros [list $x1 $x2] }
}
proc over_macro {x spans} {
  foreach span $spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
  }
  return 0
}
set sides 1
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {![llength $place]} {
    set sides 0
    lappend misses "$name has no pin"
    continue
  }
  lassign $place x y layer
  dict set pin_layers $layer 1
  set edge [edge_of $x $y]
  set slice [expr {min(3, int(($x - $core_x1) / $slice_width))}]
  if {[regexp {^(?:lane(\d)_|rclk(\d))} $name -> lane_a lane_b]} {
    set lane "$lane_a$lane_b"
    set good [expr {$edge eq "north" && $slice == $lane && ![over_macro $x $north_macros]}]
  } elseif {[regexp {^smp(\d)_|^smp_valid\[(\d)\]} $name -> bank_a bank_b]} {
    set bank "$bank_a$bank_b"
    set good [expr {$edge eq "south" && $slice == $bank && ![over_macro $x $south_macros]}]
  } elseif {[string match sts_* $name]} {
    set good [expr {$edge eq "south" && ![over_macro $x $south_macros]}]
  } elseif {$name in {clk_core rst_n clk_scan}} {
    set good [expr {$edge eq "south" && abs($x - $centre) < $slice_width / 4}]
  } elseif {$name eq "frame_tick"} {
    set good [expr {$edge eq "north" && abs($x - $centre) < $slice_width / 4}]
  } elseif {$name in {test_mode scan_en} || [string match scan_* $name]} {
    set good [expr {$edge in {west east}}]
  } else {
    set good 0
  }
  if {!$good} {
    set sides 0
    lappend misses [format "%s on the %s edge at %.3f um" $name $edge $x]
  }
}
report pin_sides $sides "[llength [$block getBTerms]] ports on their edges"

# routing layers
lassign $signal_layers lowest_signal highest_signal
set top_signal [[$tech findLayer $highest_signal] getRoutingLevel]
set high_pins [lmap layer [dict keys $pin_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} { set layer } else continue
}]
set supply_layers_seen {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set supply_layers_seen [[$wire getTechLayer] getName] 1 }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { dict set supply_pins [[$box getTechLayer] getName] 1 }
  }
}
report signal_layers [expr {$highest_signal eq "M7" && ![llength $high_pins]}] \
  "signals on $lowest_signal to $highest_signal, pins on [lsort [dict keys $pin_layers]]"
set top_supplies [lsearch -all -inline -regexp [dict keys $supply_layers_seen] {^M[89]$}]
report supply_layers [expr {[lsort $top_supplies] eq [lsort $supply_layers] && [dict keys $supply_pins] eq $supply_pin_layer}] \
  "supply straps on [lsort [dict keys $supply_layers_seen]], supply pins on [dict keys $supply_pins]"

# scan targets
set chain_ports 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {[$block findBTerm scan_in\[$chain\]] ne "NULL" && [$block findBTerm scan_out\[$chain\]] ne "NULL"} {
    incr chain_ports
  }
}
set test_ports [expr {[$block findBTerm scan_en] ne "NULL" && [$block findBTerm test_mode] ne "NULL"}]
report scan_ports [expr {$chain_ports == 16 && $scan_chain_count == 16 && $test_ports}] \
  "$chain_ports chains with scan_in and scan_out, scan_en and test_mode"
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} { incr plain }
  if {[string match SDFH* $master]} { incr scan }
}
report scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops left"

foreach miss [lrange $misses 0 19] {
  puts "     $miss"
}
if {$failures} {
  puts [expr {$failures == 1 ? "1 check failed" : "$failures checks failed"}]
  exit 1
}
if {$open_items} {
  puts "$open_items checks open, each listed in signoff/pending; every other check passed"
  exit 0
}
puts "all checks passed"
