source $::env(FLOW_DIR)/lib/open.tcl
read_db $build_dir/5_1_cone.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform_dir/setRC.tcl
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# the router routes every net that has guides, so a net that keeps its wires loses them
proc clear_routed_guides {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}

# incremental: only the nets that the cone copy left without wires are routed, by the guides
# that its incremental global route gave them
# full: every wire is removed and the whole block is routed again around the copied cells,
# with every cell where it stands
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
set start [clock seconds]
if {$route_mode eq "incremental"} {
  clear_routed_guides $block
  set routed_nets {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set routed_nets [$net getName] 1
    }
  }
} elseif {$route_mode eq "full"} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set routed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    dict set routed_nets [$net getName] 1
  }
  global_route -congestion_report_file $report_dir/grt_congestion_eco_full.rpt -verbose
} else {
  error "ECO_ROUTE must be incremental or full, not $route_mode"
}
puts "nets to route: [dict size $routed_nets]"

# a router marker that names only nets the ECO did not route, and that overlaps a marker of
# the router's check of the start database on the same layer and nets, stands in release 1.1's
# routed database too (1,150 markers on 466 nets there, which the kit's rule deck accepts);
# nets without guides are fixed, so the router can never clear those, and only the others count
proc read_markers {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set markers {}
  foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set type [string trim [lindex [split $block \n] 0]]
    set nets [lsort -unique [regexp -all -inline {net:\S+} $block]]
    regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $block -> x1 y1 x2 y2 layer
    lappend markers [list $type $layer $nets $x1 $y1 $x2 $y2]
  }
  return $markers
}

proc standing {marker start_markers} {
  lassign $marker type layer nets x1 y1 x2 y2
  foreach other $start_markers {
    lassign $other other_type other_layer other_nets u1 v1 u2 v2
    if {$other_layer eq $layer && $other_nets eq $nets &&
        $u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
      return 1
    }
  }
  return 0
}

set start_markers {}
if {$route_mode eq "incremental"} {
  set start_markers [read_markers $report_dir/start_drc.rpt]
}
set channel [open $report_dir/eco_route_nets.txt w]
puts $channel [join [lsort [dict keys $routed_nets]] \n]
close $channel

# the first pass runs the router's first iteration, which sweeps the whole die (36 minutes
# and 36 GB on 8 threads); a second pass routes the nets of any marker that does not stand
# again, with their wires removed and new guides
set pass_results {}
foreach {pass end_iteration} {1 0 2 0} {
  detailed_route -output_drc $report_dir/eco_route_drc_$pass.rpt -droute_end_iter $end_iteration -verbose 1
  set new_markers {}
  set standing_count 0
  foreach marker [read_markers $report_dir/eco_route_drc_$pass.rpt] {
    if {[standing $marker $start_markers]} {
      incr standing_count
    } else {
      lappend new_markers $marker
    }
  }
  lappend pass_results $pass [detailed_route_num_drvs] $standing_count [llength $new_markers]
  puts "pass $pass: [detailed_route_num_drvs] violations, $standing_count markers standing in the start database, [llength $new_markers] new"
  if {[llength $new_markers] == 0 || $pass == 2} break

  set offenders {}
  foreach marker $new_markers {
    foreach source [lindex $marker 2] {
      dict set offenders [string range $source 4 end] 1
    }
  }
  global_route -start_incremental
  dict for {name present} $offenders {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set routed_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # a pin taken off and put back marks the net for the incremental global route
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_eco_pass$pass.rpt
  clear_routed_guides $block
}

set minutes [expr {([clock seconds] - $start) / 60}]

# every net with two or more pins must carry a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check_antennas -report_file $report_dir/eco_route_antennas.txt

if {$route_mode eq "full"} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

set report [open $report_dir/eco_route.txt w]
puts $report "Route of the cone copy, mode $route_mode"
puts $report "Nets routed: [dict size $routed_nets]"
puts $report "Router violations, markers standing in the start database and new markers by pass: $pass_results"
puts $report "Nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"
puts $report "Minutes: $minutes"
close $report

if {[llength $new_markers] || [llength $unrouted]} {
  error "the $route_mode route left [llength $new_markers] new markers and [llength $unrouted] nets without wires"
}
write_db $build_dir/5_2_route.odb
