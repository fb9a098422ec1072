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

# port registers balanced as one group per clock
# port budgets count from each clock's mean arrival, so early port registers are padded towards it
set port_names [port_registers]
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

# late port registers onto an earlier leaf
move_late_port_registers [register_latencies slow placement] $port_names $port_balance_goal
detailed_placement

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
