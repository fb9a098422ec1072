set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc hop_length {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the scan flop that a net feeds, directly or through buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set flop [scan_load [[$inst getFirstOutput] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

# leaves in tree order, depth first from each clock mux, children from west to east
proc rank_leaves {net} {
  global leaf_rank
  set children {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend children [list [lindex [$inst getLocation] 0] [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers} {
    dict set leaf_rank $net [dict size $leaf_rank]
  }
  foreach child [lsort -integer -index 0 $children] {
    rank_leaves [lindex $child 1]
  }
}
set leaf_rank {}
dict for {domain mux} [clock_muxes] {
  rank_leaves [[$mux findITerm Y] getNet]
}

proc leaf_of {flop} {
  global leaf_rank
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $leaf_rank $net]} {
    error "[$flop getName] hangs on [$net getName], which no clock mux reaches"
  }
  return $net
}

# the node that feeds a leaf, for telling sibling leaves apart
proc leaf_parent {leaf} {
  set driver [[$leaf getFirstOutput] getInst]
  foreach pin {A CLK} {
    set iterm [$driver findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc hop_relation {from to} {
  set from_leaf [leaf_of $from]
  set to_leaf [leaf_of $to]
  if {$from_leaf eq $to_leaf} {
    return same
  }
  if {[leaf_parent $from_leaf] eq [leaf_parent $to_leaf]} {
    return sibling
  }
  return other
}

proc chain_wire {flops start end} {
  set wire 0.0
  set previous $start
  foreach flop $flops {
    set location [flop_location $flop]
    set wire [expr {$wire + [hop_length $previous $location]}]
    set previous $location
  }
  return [expr {$wire + [hop_length $previous $end]}]
}

# flops of one leaf from the one nearest the previous flop onwards
proc nearest_order {flops from} {
  set order {}
  set left [lmap flop $flops {list $flop [flop_location $flop]}]
  while {[llength $left]} {
    set best 0
    set best_length Inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      set length [hop_length $from [lindex $left $index 1]]
      if {$length < $best_length} {
        set best $index
        set best_length $length
      }
    }
    lassign [lindex $left $best] flop from
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# the first flop's leaf first and the last flop's leaf last, the others in tree order
proc order_groups {first last groups reverse} {
  global leaf_rank
  set first_leaf [leaf_of $first]
  set last_leaf [leaf_of $last]
  set middle {}
  foreach leaf [dict keys $groups] {
    if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
      lappend middle [list $leaf [dict get $leaf_rank $leaf]]
    }
  }
  set sequence [lmap entry [lsort -integer [expr {$reverse ? "-decreasing" : "-increasing"}] -index 1 $middle] {
    lindex $entry 0
  }]
  if {[dict exists $groups $first_leaf]} {
    set sequence [linsert $sequence 0 $first_leaf]
  }
  if {$last_leaf ne $first_leaf && [dict exists $groups $last_leaf]} {
    lappend sequence $last_leaf
  }
  set order [list $first]
  set from [flop_location $first]
  foreach leaf $sequence {
    set flops [nearest_order [dict get $groups $leaf] $from]
    lappend order {*}$flops
    set from [flop_location [lindex $flops end]]
  }
  lappend order $last
  return $order
}

# chains traced from their ports
set listing [open $report_dir/scan_chains.txt w]
set chain_clocks {}
foreach {clock count} $scan_clocks {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set relation_total {same 0 sibling 0 other 0}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set in_net [[$block findBTerm scan_in\[$k\]] getNet]
  set port_buffer [[lindex [$in_net getITerms] 0] getInst]
  set net [[$port_buffer findITerm Y] getNet]
  set flops {}
  while {[set flop [scan_load $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set out_net [[$block findBTerm scan_out\[$k\]] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  if {[llength $flops] < 3 || [[$out_buffer findITerm A] getNet] ne $net} {
    error "chain $k could not be traced from scan_in\[$k\] to scan_out\[$k\]"
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set start [flop_location $port_buffer]
  set end [flop_location $out_buffer]
  set wire_before [chain_wire $flops $start $end]

  # inner flops by leaf, and the shorter of the two tree directions
  set groups {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [leaf_of $flop] $flop
  }
  set best {}
  set best_wire Inf
  foreach reverse {0 1} {
    set order [order_groups $first $last $groups $reverse]
    set wire [chain_wire $order $start $end]
    if {$wire < $best_wire} {
      set best $order
      set best_wire $wire
    }
  }
  if {[llength $best] != [llength $flops]} {
    error "chain $k reordered to [llength $best] flops from [llength $flops]"
  }

  # stitching
  set previous [lindex $best 0]
  foreach flop [lrange $best 1 end] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  set relations {same 0 sibling 0 other 0}
  foreach from [lrange $best 0 end-1] to [lrange $best 1 end] {
    set relation [hop_relation $from $to]
    dict incr relations $relation
    dict incr relation_total $relation
  }
  set location_relations {same 0 sibling 0 other 0}
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    dict incr location_relations [hop_relation $from $to]
  }
  set summary [format "chain %d clock %s length %d first %s last %s wire %.1f um leaves %d hops same %d sibling %d other %d" \
    $k [lindex $chain_clocks $k] [llength $best] [$first getName] [$last getName] $best_wire [dict size $groups] \
    [dict get $relations same] [dict get $relations sibling] [dict get $relations other]]
  puts [format "%s, against %.1f um and hops same %d sibling %d other %d in location order" $summary $wire_before \
    [dict get $location_relations same] [dict get $location_relations sibling] [dict get $location_relations other]]
  puts $listing $summary
  foreach flop $best {
    puts $listing "  [$flop getName]"
  }
}
close $listing
puts "scan hops by clock relation: same leaf [dict get $relation_total same], sibling leaves\
  [dict get $relation_total sibling], other [dict get $relation_total other]"
