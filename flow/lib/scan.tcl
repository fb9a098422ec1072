source $::env(FLOW_DIR)/lib/open.tcl
read_db $build_dir/3_place.odb
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]

proc centre_of {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# wire from scan_in through every flop to scan_out, points given as {x y ...}
proc chain_wire {points start end} {
  set wire 0.0
  set previous $start
  foreach point $points {
    set wire [expr {$wire + [distance $previous $point]}]
    set previous $point
  }
  return [expr {$wire + [distance $previous $end]}]
}

# strips along x, the first leading away from the pin edge and the last coming back to it
proc serpentine {points strips from_west from_top} {
  set by_height [lsort -real -index 1 [expr {$from_top ? "-decreasing" : "-increasing"}] $points]
  set count [llength $points]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set eastward [expr {($strip % 2 == 0) == $from_west}]
    lappend order {*}[lsort -real -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] \
      [lrange $by_height $first $last]]
  }
  return $order
}

proc port_net {name} {
  global block
  return [[$block findBTerm $name] getNet]
}

proc is_buffer {inst} {
  set cell [get_lib_cells */[[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property $cell is_buffer]}]
}

# a port buffer at the pin, left for detailed placement to legalize
proc add_port_buffer {port name} {
  global db block dbu port_buffer core_left core_right core_bottom row_height
  set master [$db findMaster $port_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [centre_of [$block findBTerm $port]] pin_x pin_y
  set width [expr {double([$master getWidth]) / $dbu}]
  set x [expr {min(max($pin_x, $core_left), $core_right - $width)}]
  set y [expr {$core_bottom + floor(($pin_y - $core_bottom) / $row_height) * $row_height}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flops by clock, each in exactly one domain
set clock_chains [::tcl::mathop::+ {*}[dict values $scan_clocks]]
if {$clock_chains != $scan_chain_count} {
  error "scan_clocks gives $clock_chains chains, scan_chain_count $scan_chain_count"
}
set domain {}
foreach {clock chains} $scan_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} continue
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
    if {![dict exists $domain $inst]} {
      error "[$inst getName] has none of the scan clocks"
    }
  }
}

# chains of each clock, balanced, split by pin edge and cut into bands of height
set chain 0
set chain_clock {}
set chain_order {}
foreach {clock chains} $scan_clocks {
  set points {}
  dict for {inst owner} $domain {
    if {$owner eq $clock} {
      lappend points [list {*}[centre_of $inst] $inst]
    }
  }
  set count [llength $points]

  set sides {west {} east {}}
  for {set index 0} {$index < $chains} {incr index} {
    set k [expr {$chain + $index}]
    set in_pin [centre_of [$block findBTerm scan_in\[$k\]]]
    set out_pin [centre_of [$block findBTerm scan_out\[$k\]]]
    dict set chain_length $k [expr {$count / $chains + ($index < $count % $chains)}]
    dict set chain_pins $k [list $in_pin $out_pin]
    dict set chain_clock $k $clock
    set pin_x [expr {([lindex $in_pin 0] + [lindex $out_pin 0]) / 2}]
    set pin_y [expr {([lindex $in_pin 1] + [lindex $out_pin 1]) / 2}]
    dict lappend sides [expr {$pin_x < $centre ? "west" : "east"}] [list $k $pin_y]
  }

  set by_x [lsort -real -index 0 $points]
  set taken 0
  dict for {side side_chains} $sides {
    set side_count 0
    foreach entry $side_chains {
      incr side_count [dict get $chain_length [lindex $entry 0]]
    }
    set side_points [lsort -real -index 1 -decreasing [lrange $by_x $taken [expr {$taken + $side_count - 1}]]]
    incr taken $side_count

    # bands from the top, in the order of the chains' pins
    set band_start 0
    foreach entry [lsort -real -index 1 -decreasing $side_chains] {
      set k [lindex $entry 0]
      set length [dict get $chain_length $k]
      set band [lrange $side_points $band_start [expr {$band_start + $length - 1}]]
      incr band_start $length
      lassign [dict get $chain_pins $k] in_pin out_pin

      # the even strip count and the direction with the shortest wire, no strip thinner than a row
      set rows [expr {round(([lindex $band 0 1] - [lindex $band end 1]) / $row_height)}]
      set best {}
      set best_wire Inf
      foreach from_top {0 1} {
        for {set strips 2} {$strips <= max(2, min($rows, $length / 2))} {incr strips 2} {
          set order [serpentine $band $strips [expr {$side eq "west"}] $from_top]
          set wire [chain_wire $order $in_pin $out_pin]
          if {$wire < $best_wire} {
            set best $order
            set best_wire $wire
          }
        }
      }

      # the last flop drives a port, so it must not be a synchronizer's first stage
      set last [expr {[llength $best] - 1}]
      while {$last >= 0 && [string match $sync_first_stages [[lindex $best $last 2] getName]]} {
        incr last -1
      }
      if {$last < 0} {
        error "chain $k holds only synchronizer first stages"
      }
      set best [concat [lreplace $best $last $last] [list [lindex $best $last]]]

      dict set chain_order $k [lmap point $best {lindex $point 2}]
      dict set chain_wire $k [chain_wire $best $in_pin $out_pin]
    }
  }
  incr chain $chains
}

# stitching
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set in_net [port_net scan_in\[$k\]]
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set buffer [add_port_buffer scan_in\[$k\] scan_in${k}_buffer]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in${k}_buffered]
    [$buffer findITerm Y] connect $previous
  } else {
    error "scan_in\[$k\] already drives [llength $loads] pins"
  }

  foreach flop [dict get $chain_order $k] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # the tie that held scan_out low goes, and a port buffer comes where there was none
  set out_net [port_net scan_out\[$k\]]
  set driver [[$out_net getFirstOutput] getInst]
  if {[is_buffer $driver]} {
    set tie_net [[$driver findITerm A] getNet]
    set buffer $driver
  } else {
    set tie_net $out_net
    set buffer [add_port_buffer scan_out\[$k\] scan_out${k}_buffer]
  }
  set tie [[$tie_net getFirstOutput] getInst]
  if {[[$tie getMaster] getName] ne [lindex $tie_low 0]} {
    error "scan_out\[$k\] is held by [$tie getName], not by a low tie"
  }
  if {$tie_net eq $out_net} {
    odb::dbInst_destroy $tie
    [$buffer findITerm Y] connect $out_net
  } else {
    [$buffer findITerm A] disconnect
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  [$buffer findITerm A] connect $previous
}

# legal placement and supplies of the port buffers
# detailed placement resets every orientation to its row's, so the mirroring is optimized again
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# chain listing
set listing [open $report_dir/scan_chains.txt w]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set flops [dict get $chain_order $k]
  set summary [format "chain %d clock %s length %d first %s last %s wire %.1f um" $k [dict get $chain_clock $k] \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName] [dict get $chain_wire $k]]
  puts $summary
  puts $listing $summary
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
}
close $listing
puts "scan flops $scan_flops in $scan_chain_count chains"

write_db $build_dir/3_scan.odb
