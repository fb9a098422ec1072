set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_query.tcl
source $::env(FLOW_DIR)/lib/report.tcl
read_db $build_dir/3_scan.odb
read_sdc $func_sdc
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

# wire parasitics, the tree on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# synchronizer stages gathered beside the stage they feed
# the placer pulls a lane's core-reset synchronizer towards rst_n at the centre, and its
# first stages then hang on a long wire at the far end of the lane's clock tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp $clock_gather_pattern [$inst getName] -> prefix]} continue
  set anchor [$block findInst $prefix$clock_gather_anchor]
  if {$anchor eq "NULL"} {
    error "no $prefix$clock_gather_anchor beside [$inst getName]"
  }
  $inst setLocation {*}[$anchor getLocation]
}
detailed_placement

# sram clock pins off their nets
# the tree builder gives macros a tree of their own, which clocked srams well ahead of their
# registers, so the pins are taken off for the build and hung on the register tree after
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $clock_macro_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "sram clock pins taken off: [llength $macro_clocks]"

# clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets

# leaf nets below a clock net, those that drive register clock pins
# only the tree's buffers are followed, since a leaf behind a clock gate carries another clock
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# groups of leaf loads, cut until none is wider than the diameter or spans a macro
# each cut falls at the widest gap along the longer side, or at the spanned macro
proc leaf_groups {loads diameter macro_boxes} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set cut ""
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$left > $x_low && $right < $x_high && $bottom < $y_high && $top > $y_low} {
      set cut [list 1 [expr {($left + $right) / 2}]]
      break
    }
  }
  if {$cut eq "" && max($x_high - $x_low, $y_high - $y_low) > $diameter} {
    set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set widest 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut [list $axis [expr {[lindex $sorted $i-1 $axis] + $gap / 2}]]
      }
    }
  }
  if {$cut eq ""} {
    return [list $loads]
  }
  lassign $cut axis position
  set below {}
  set above {}
  foreach load $loads {
    if {[lindex $load $axis] < $position} {
      lappend below $load
    } else {
      lappend above $load
    }
  }
  return [concat [leaf_groups $below $diameter $macro_boxes] [leaf_groups $above $diameter $macro_boxes]]
}

# wide leaves split
# the builder's clusters can straddle a macro or outgrow the diameter (up to 85 um in run
# flow-0efa348, with 93 ps of clock slew at TT), so each further group of a wide leaf gets a
# copy of the leaf buffer at its centre
# the leaf buffer itself moves to the centre of the group that it keeps, since left in place
# it stood 40 to 50 um from its registers in run flow-f104b8c (89 ps of clock slew at TT)
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set diameter [expr {round($clock_cluster_diameter * [$block getDbUnitsPerMicron])}]
set split_leaves 0
set split_index 0
set leaves {}
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $output eq "NULL"} continue
  if {![string match BUF* [[[$output getInst] getMaster] getName]]} continue
  if {[clock_leaves $net] eq [list $net]} {
    lappend leaves $net
  }
}

# tree depth of a clock net, in buffers from its root
proc clock_depth {net} {
  set depth 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $depth
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
}

# parent nodes of the leaves, where a moved group can hang
# left on its old parent, the kept buffer of leaf 89 reached its moved group over a long
# net and a repair buffer and gave the latest register of run flow-6f29234 (333.4 ps at SS)
set parents {}
foreach net $leaves {
  set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  set parent_driver [$parent getFirstOutput]
  if {$parent_driver eq "NULL" || [dict exists $parents $parent]} continue
  lassign [[$parent_driver getInst] getLocation] x y
  dict set parents $parent [list [tree_root $parent] [clock_depth $parent] $x $y]
}

# the nearest parent of the same tree and depth
proc nearest_parent {parent x y} {
  global parents
  lassign [dict get $parents $parent] root depth
  set best $parent
  set best_distance Inf
  dict for {net entry} $parents {
    lassign $entry net_root net_depth net_x net_y
    if {$net_root ne $root || $net_depth != $depth} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set rehung 0
foreach net $leaves {
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set groups [leaf_groups $loads $diameter $macro_boxes]
  if {[llength $groups] < 2} continue
  lassign [$driver getLocation] driver_x driver_y
  set centres {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    lappend centres [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set kept [lindex [lsort -integer -indices -index 2 $centres] 0]
  set input [[$driver findITerm A] getNet]
  foreach group $groups centre $centres index [lsearch -all [lrepeat [llength $groups] x] x] {
    lassign $centre x y
    set parent [nearest_parent $input $x $y]
    if {$parent ne $input} {
      incr rehung
    }
    if {$index == $kept} {
      $driver setLocation [expr {round($x)}] [expr {round($y)}]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $parent
      continue
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_index]
    set split_net [odb::dbNet_create $block clknet_split_$split_index]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $split_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
    $buffer setPlacementStatus PLACED
    incr split_index
  }
  incr split_leaves
}
puts "wide leaves split: $split_leaves, buffers added: $split_index, groups on another parent: $rehung"

# sram clock pins onto the nearest leaf of their own tree
# each sram gets a copy of that leaf's buffer beside its pin, so the leaf's own load stays as built
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach net [clock_leaves $root] {
    set driver [$net getFirstOutput]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

# late gated branches trimmed
# the builder delays gated branches with buffers to match the register tree, and overshoots,
# so the latest registers of run flow-0efa348 (343 ps at SS) sat behind four of them; a delay
# buffer comes out when all of its registers stay at or above their clock's mean without it
set_propagated_clock [all_clocks]
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set latency_of {}
  set mean_of {}
  dict for {clock entries} [register_latencies slow placement] {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    foreach entry $entries {
      lassign $entry pin latency
      set iterm [sta::sta_to_db_pin $pin]
      dict set latency_of $iterm $latency
      dict set mean_of $iterm $mean
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] && ![string match */delaybuf_* [$inst getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    set pins {}
    foreach name [tree_registers $output] {
      set pin [[$block findInst $name] findITerm CLK]
      if {[dict exists $latency_of $pin]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} continue
    set delay [expr {[clock_arrival [get_pins [$inst getName]/Y] slow] - [clock_arrival [get_pins [$inst getName]/A] slow]}]
    set lowest [tcl::mathfunc::min {*}[lmap pin $pins {expr {[dict get $latency_of $pin] - [dict get $mean_of $pin]}}]]
    if {$lowest - $delay >= 0} {
      lappend candidates [list $inst [llength $pins] $pins]
    }
  }
  # one buffer a branch a round, the widest first
  set taken {}
  set removed 0
  foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
    lassign $candidate inst count pins
    set overlap 0
    foreach pin $pins {
      if {[dict exists $taken $pin]} {
        set overlap 1
      }
    }
    if {$overlap} continue
    foreach pin $pins {
      dict set taken $pin 1
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "late branch trimming round $round: $removed delay buffers removed"
  if {!$removed} break
}

# a buffer ahead of a group of register clock pins, all on one net
proc pad_pins {pins} {
  global clock_pad_buffer
  insert_buffer -buffer_cell $clock_pad_buffer -load_pins $pins -buffer_name clkpad -net_name clknet_pad
}

# early leaves padded
# the tree builder balances gated against free branches coarsely, so a leaf whose registers
# come out early gets a buffer ahead of them, round by round, until all lie in the skew window
set_propagated_clock [all_clocks]
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set groups {}
  dict for {clock entries} [register_latencies slow placement] {
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    foreach entry $entries {
      lassign $entry pin latency
      if {$latency < $latest - $clock_skew_goal} {
        dict lappend groups [[sta::sta_to_db_pin $pin] getNet] $pin
      }
    }
  }
  # the buffer goes ahead of the leaf driver, so its registers keep the driver's slew
  dict for {net pins} $groups {
    set driver [$net getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      pad_pins [get_pins [[$driver getInst] getName]/A]
    } elseif {[string match ICG* $master]} {
      pad_pins [get_pins [[$driver getInst] getName]/CLK]
    } else {
      pad_pins $pins
    }
  }
  puts "leaf padding round $round: [dict size $groups] leaves padded"
  if {![dict size $groups]} break
}

set port_names [port_registers]

# late port registers onto leaves of their own, before the early ones are padded, so that a new
# leaf that comes out early is padded too
move_late_port_registers [register_latencies slow placement] $port_names $port_balance_goal

set pads_before [lmap inst [$block getInsts] { if {![string match clkpad* [$inst getName]]} continue; $inst getName }]

# port registers balanced as one group per clock
# port budgets count from each clock's mean arrival, so early port registers are padded towards it
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set groups {}
  dict for {clock entries} [register_latencies slow placement] {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    foreach entry $entries {
      lassign $entry pin latency
      if {$latency < $mean - $port_balance_goal && [get_full_name [get_cells -of_objects $pin]] in $port_names} {
        dict lappend groups [[sta::sta_to_db_pin $pin] getNet] $pin
      }
    }
  }
  dict for {net pins} $groups {
    pad_pins $pins
  }
  puts "port register padding round $round: [dict size $groups] groups padded"
  if {![dict size $groups]} break
}

# pad buffers of the port registers sized to their load
# a BUFx2 ahead of 23 early port registers took them from about 26 ps early to 18 ps late of the
# mean (trial of commit 3f88af3), so each pad buffer of this step takes the size among
# clock_pad_masters that brings its registers nearest their clock's mean
set port_pads {}
foreach inst [$block getInsts] {
  if {[string match clkpad* [$inst getName]] && [$inst getName] ni $pads_before} {
    lappend port_pads $inst
  }
}
if {[llength $port_pads]} {
  set offsets {}
  foreach master $clock_pad_masters {
    foreach pad $port_pads {
      replace_cell [$pad getName] $master
    }
    set arrival {}
    set means {}
    dict for {clock entries} [register_latencies slow placement] {
      dict set means $clock [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
      foreach entry $entries {
        lassign $entry pin latency
        dict set arrival [sta::sta_to_db_pin $pin] [list $clock $latency]
      }
    }
    foreach pad $port_pads {
      set total 0.0
      set count 0
      foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![dict exists $arrival $iterm]} continue
        lassign [dict get $arrival $iterm] clock latency
        set total [expr {$total + $latency - [dict get $means $clock]}]
        incr count
      }
      if {$count} {
        dict set offsets [$pad getName] $master [expr {$total / $count}]
      }
    }
  }
  foreach pad $port_pads {
    set name [$pad getName]
    if {![dict exists $offsets $name]} {
      error "port pad $name drives no register of a clock"
    }
    set best ""
    dict for {master offset} [dict get $offsets $name] {
      if {$best eq "" || abs($offset) < abs($best_offset)} {
        set best $master
        set best_offset $offset
      }
    }
    replace_cell $name $best
    puts [format "port pad %s: %s, its registers %.1f ps from the mean" $name $best $best_offset]
  }
}

# port registers left outside the goal, for the log
dict for {clock entries} [register_latencies slow placement] {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set outside 0
  set worst 0.0
  foreach entry $entries {
    lassign $entry pin latency
    if {[get_full_name [get_cells -of_objects $pin]] ni $port_names} continue
    set worst [expr {max($worst, abs($latency - $mean))}]
    if {abs($latency - $mean) > $port_balance_goal} {
      incr outside
    }
  }
  puts [format "port registers of %s: %d outside %.0f ps of the mean %.1f ps, farthest %.1f ps" $clock $outside $port_balance_goal $mean $worst]
}
detailed_placement

# scan chains ordered by clock leaf
# the scan stage stitches by location, so hops crossed the trunk with up to 30 ps of skew and
# took hold buffers; each chain keeps its flops, ends and length, and its inner flops are
# grouped by leaf, leaves in tree order, nearest neighbour within a leaf
source $::env(FLOW_DIR)/lib/chains.tcl

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# timing repair, setup at SS and hold at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_1_cts.odb

estimate_parasitics -placement
report_stage_timing cts "mode func, placement parasitics, propagated clocks"
report_clock_skew -setup -scenes slow > $report_dir/cts_skew.txt
report_clock_skew -hold -scenes fast >> $report_dir/cts_skew.txt
