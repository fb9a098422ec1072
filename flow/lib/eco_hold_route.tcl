source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

# the detailed route of the hold step's new wires, both sessions' touched nets, on the database
# that the shift session left before its router
# the router can stop with DRT-1231 on a pin of a net that the step never touched (run
# flow-51573cc, 70% into the sweep), and a second call in the same session then kept its
# stopped state and left that net alone; each stop therefore ends the session, the named pins'
# nets are listed, and make starts a new session, which gives those nets new guides first
set started [clock seconds]
read_db $build_dir/5_3_eco_hold_unrouted.odb
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# cells that the two sessions added, whose markers count as the step's own
set added_cells {}
foreach mode {func shift} {
  set channel [open $report_dir/eco_hold_cells_$mode.txt]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set added_cells $name 1
    }
  }
  close $channel
}

# nets of the pins that stopped an earlier session
set no_access_file $report_dir/eco_hold_no_access.txt
set no_access_nets {}
if {[file exists $no_access_file]} {
  set channel [open $no_access_file]
  set no_access_nets [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
}

# the router routes every net that has guides, and the routed database keeps the guides of all
# of them, so only the nets without wires, touched in either session, keep theirs
set routed_nets {}
if {[llength $no_access_nets]} {
  reroute_nets $block $no_access_nets routed_nets $report_dir/grt_congestion_eco_hold_access.rpt
} else {
  clear_routed_guides $block
}
set routed_nets [dict merge $routed_nets [unwired_nets $block]]
puts "nets to route: [dict size $routed_nets], of them for pins without access points: [llength $no_access_nets]"

# the router sweeps the whole die even with nothing to route, so it runs only for new wires;
# with its own iterations on this database it cannot converge, since it holds markers among
# the wires it keeps that it can never clear (run record of release 1.2, the deskew rule), so
# it runs passes of its first iteration and the markers of the step's own nets and cells count
if {[dict size $routed_nets]} {
  lassign [route_passes $block routed_nets $added_cells {1 2 3} {-droute_end_iter 0} \
    $report_dir/eco_hold_drc $no_access_file] pass_results own_markers
} else {
  set pass_results "no net to route"
  set own_markers {}
}
set unrouted [nets_without_wires $block]
check_antennas -report_file $report_dir/eco_hold_antennas.txt

set report [open $report_dir/eco_hold_route.txt w]
puts $report "Detailed route of the hold step's nets on 5_3_eco_hold_unrouted\n"
puts $report "Nets routed: [dict size $routed_nets]"
puts $report "Nets rerouted for pins without access points: [llength $no_access_nets] [lrange $no_access_nets 0 9]"
puts $report "Router passes (pass, violations, markers among unchanged objects, markers of the step's own): $pass_results"
puts $report "Nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"
puts $report "Seconds: [expr {[clock seconds] - $started}]"
close $report

if {[llength $own_markers] || [llength $unrouted]} {
  error "the incremental route left [llength $own_markers] markers of its own and [llength $unrouted] nets without wires"
}

rename_clashing_nets $block
write_db $build_dir/5_3_eco_hold.odb
