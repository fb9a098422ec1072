source $::env(FLOW_DIR)/lib/open.tcl
read_db $build_dir/5_1_cone.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform_dir/setRC.tcl
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

source $::env(FLOW_DIR)/lib/eco_route.tcl

# full: every wire is removed and the whole block is routed again around the copied cells,
# with every cell where it stands
# incremental: only the nets that the cone copy left without wires are routed, by the guides
# that its incremental global route gave them; it has not converged on this block, since the
# router holds markers among the wires it keeps that it can never clear (run record)
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
set start [clock seconds]
if {$route_mode eq "incremental"} {
  clear_routed_guides $block
  set routed_nets [unwired_nets $block]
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

set added_cells {}
set channel [open $report_dir/eco_cone.txt]
set section ""
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S.*):} $line -> heading]} {
    set section $heading
  } elseif {[string match "Cells added*" $section] && [regexp {^\s+(\S+)} $line -> name]} {
    dict set added_cells $name 1
  }
}
close $channel
if {$route_mode eq "incremental" && [dict size $added_cells] == 0} {
  error "no added cells read from $report_dir/eco_cone.txt"
}

# an incremental pass runs the router's first iteration (route_passes); the full route is one
# pass of the router's own iterations
set passes [expr {$route_mode eq "full" ? {1} : {1 2 3}}]
set iteration_limit [expr {$route_mode eq "full" ? {} : {-droute_end_iter 0}}]
lassign [route_passes $block routed_nets $added_cells $passes $iteration_limit $report_dir/eco_route_drc] \
  pass_results own_markers

set channel [open $report_dir/eco_route_nets.txt w]
puts $channel [join [lsort [dict keys $routed_nets]] \n]
close $channel

set minutes [expr {([clock seconds] - $start) / 60}]

# every net with two or more pins must carry a wire
set unrouted [nets_without_wires $block]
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
puts $report "Router violations, markers among unchanged objects and markers of the ECO's own by pass: $pass_results"
puts $report "Nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"
puts $report "Minutes: $minutes"
close $report

if {[llength $own_markers] || [llength $unrouted]} {
  error "the $route_mode route left [llength $own_markers] markers of its own and [llength $unrouted] nets without wires"
}
write_db $build_dir/5_2_route.odb
