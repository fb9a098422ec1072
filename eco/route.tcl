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
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr routed
    }
  }
} elseif {$route_mode eq "full"} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    incr routed
  }
  global_route -congestion_report_file $report_dir/grt_congestion_eco_full.rpt -verbose
} else {
  error "ECO_ROUTE must be incremental or full, not $route_mode"
}
puts "nets to route: $routed"

# a second pass routes again the nets that the first pass left in violations, with their
# wires removed and new guides, since a net without guides is a fixed obstacle to the router
# (run trial-3f88af3 stopped at 641 and 622 violations with the touched nets alone routable)
# the first pass stops after its first iteration, which sweeps the whole die (36 minutes and
# 36 GB on 8 threads), so that its violations and the nets in them are read before any more
# work; the router counts iterations from 0, and an end of 1 ran two
set pass_results {}
foreach {pass end_iteration} {1 0 2 6} {
  detailed_route -output_drc $report_dir/eco_route_drc_$pass.rpt -droute_end_iter $end_iteration -verbose 1
  set violations [detailed_route_num_drvs]
  lappend pass_results $pass $violations
  if {$violations == 0 || $pass == 2} break

  set channel [open $report_dir/eco_route_drc_$pass.rpt]
  set offenders {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    dict set offenders $name 1
  }
  close $channel
  puts "pass $pass: $violations violations on [dict size $offenders] nets, routed again"
  global_route -start_incremental
  dict for {name present} $offenders {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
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
puts $report "Nets routed: $routed"
puts $report "Router violations by pass: $pass_results"
puts $report "Nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"
puts $report "Minutes: $minutes"
close $report

if {$violations != 0 || [llength $unrouted]} {
  error "the $route_mode route left $violations violations and [llength $unrouted] nets without wires"
}
write_db $build_dir/5_2_route.odb
