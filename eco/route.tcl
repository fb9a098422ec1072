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

# full: every wire is removed and the whole block is routed again around the copied cells,
# with every cell where it stands
# incremental: only the nets that the cone copy left without wires are routed, by the guides
# that its incremental global route gave them; it has not converged on this block, since the
# router holds markers among the wires it keeps that it can never clear (run record)
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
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

# a marker that names neither a routed net nor an added cell lies among wires and cells that the
# ECO left as they were, and nets without guides are fixed, so the router can never clear it; the
# first pass at commit cd063c9 read 604 such markers, mostly the power rails against clock nets
# on M1 and M2 around the port pad buffers, in places that release 1.1 passed the rule deck with
# the router keeps the markers of earlier passes in its report, so each pass reads only the
# markers that the report before it did not hold
proc read_markers {path earlier} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set markers {}
  foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set block [string trim $block]
    if {[dict exists $earlier $block] && [dict get $earlier $block] > 0} {
      dict incr earlier $block -1
      continue
    }
    set sources {}
    foreach {-> kind name} [regexp -all -inline {(net|inst):(\S+)} $block] {
      lappend sources $kind [string map {\\ {}} $name]
    }
    lappend markers $block $sources
  }
  return $markers
}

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

# an incremental pass runs the router's first iteration, which sweeps the whole die (42 minutes
# and 35 GB on 8 threads); the nets named in a marker of the ECO's own, the routed nets and the
# neighbours that block them, lose their wires and are routed again with new guides in the next
# pass; the full route is one pass of the router's own iterations
set passes [expr {$route_mode eq "full" ? {1} : {1 2 3}}]
set iteration_limit [expr {$route_mode eq "full" ? {} : {-droute_end_iter 0}}]
set pass_results {}
set earlier {}
foreach pass $passes {
  detailed_route -output_drc $report_dir/eco_route_drc_$pass.rpt {*}$iteration_limit -verbose 1
  set own_markers {}
  set standing_count 0
  set markers [read_markers $report_dir/eco_route_drc_$pass.rpt $earlier]
  foreach {block sources} $markers {
    dict incr earlier $block
  }
  foreach {block sources} $markers {
    set own 0
    foreach {kind name} $sources {
      if {($kind eq "net" && [dict exists $routed_nets $name]) ||
          ($kind eq "inst" && [dict exists $added_cells $name])} {
        set own 1
      }
    }
    if {$own} {
      lappend own_markers $sources
    } else {
      incr standing_count
    }
  }
  lappend pass_results $pass [detailed_route_num_drvs] $standing_count [llength $own_markers]
  puts "pass $pass: [detailed_route_num_drvs] violations, $standing_count among unchanged objects, [llength $own_markers] of the ECO's own"
  if {[llength $own_markers] == 0 || $pass == [lindex $passes end]} break

  set offenders {}
  foreach sources $own_markers {
    foreach {kind name} $sources {
      if {$kind eq "net"} {
        dict set offenders $name 1
      }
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

set channel [open $report_dir/eco_route_nets.txt w]
puts $channel [join [lsort [dict keys $routed_nets]] \n]
close $channel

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
puts $report "Router violations, markers among unchanged objects and markers of the ECO's own by pass: $pass_results"
puts $report "Nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"
puts $report "Minutes: $minutes"
close $report

if {[llength $own_markers] || [llength $unrouted]} {
  error "the $route_mode route left [llength $own_markers] markers of its own and [llength $unrouted] nets without wires"
}
write_db $build_dir/5_2_route.odb
