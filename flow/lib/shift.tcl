set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_query.tcl
source $::env(FLOW_DIR)/lib/report.tcl
read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
# a clock gate whose test enable is held at 1 passes no rising edge in the timer, which would
# leave the gated registers out of the balance and the hold repair, so scan_en is left free here
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

set muxes [clock_muxes]
set domain_pins [mux_register_pins $muxes]
dict for {domain pins} $domain_pins {
  puts "$domain: [llength $pins] registers"
}

# scan clock branches
# the lane trees are shallower than the core tree, so each lane mux gets its own branch from
# the scan clock, with delay cells ahead of the mux until its registers meet the core's mean arrival
dict for {domain mux} $muxes {
  if {$domain eq "core"} continue
  insert_buffer -buffer_cell $scan_branch_buffer -load_pins [get_pins [$mux getName]/B1] \
    -location [mux_location $mux] -buffer_name scan_branch_$domain -net_name scan_branch_net_$domain
}
# one buffer beside the core mux drives the four branches, so the core mux sees a short net
set branch_inputs {}
dict for {domain mux} $muxes {
  if {$domain eq "core"} continue
  set branch [[[[$mux findITerm B1] getNet] getFirstOutput] getInst]
  lappend branch_inputs [get_pins [$branch getName]/A]
}
insert_buffer -buffer_cell $scan_branch_buffer -load_pins $branch_inputs \
  -location [mux_location [dict get $muxes core]] -buffer_name scan_branch_root -net_name scan_branch_net_root
repair_clock_nets -max_wire_length $scan_branch_wire
detailed_placement

for {set round 0} {$round < $scan_branch_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set core_mean [mean_latency [dict get $domain_pins core] slow]
  set added 0
  dict for {domain mux} $muxes {
    if {$domain eq "core"} continue
    set lane_mean [mean_latency [dict get $domain_pins $domain] slow]
    puts [format "round %d %s: mean %.1f ps against core %.1f ps" $round $domain $lane_mean $core_mean]
    if {$lane_mean < $core_mean - $scan_branch_step / 2} {
      insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins [$mux getName]/B1] \
        -location [mux_location $mux] -buffer_name scan_delay_$domain -net_name scan_delay_net_$domain
      incr added
    }
  }
  if {!$added} break
}

# lane branches tuned
# whole cells leave up to half a step, so a branch still early by more than half the fine step
# gets one more, and then the cells nearest the mux are tried in every size and threshold
# voltage, keeping the one that brings the lane's mean nearest the core's at SS and FF
# every delay cell goes in ahead of the swaps, since insert_buffer fails after a swap until the
# parasitics are estimated again (EST-0104)
estimate_parasitics -placement
sta::worst_slack -max
set core_mean [mean_latency [dict get $domain_pins core] slow]
dict for {domain mux} $muxes {
  if {$domain eq "core"} continue
  if {[mean_latency [dict get $domain_pins $domain] slow] < $core_mean - $scan_fine_step / 2} {
    insert_buffer -buffer_cell [lindex $scan_delay_masters 0] -load_pins [get_pins [$mux getName]/B1] \
      -location [mux_location $mux] -buffer_name scan_trim_$domain -net_name scan_trim_net_$domain
  }
}
estimate_parasitics -placement
sta::worst_slack -max
set core_means {}
foreach corner {slow fast} {
  dict set core_means $corner [mean_latency [dict get $domain_pins core] $corner]
}
dict for {domain mux} $muxes {
  if {$domain eq "core"} continue
  tune_lane_branch $mux [dict get $domain_pins $domain] $core_means $scan_delay_masters $scan_tuned_cells
}
detailed_placement

# hold of the shift paths at both corners
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin
# the paths from input ports to their own margin, in shift
puts "port hold endpoints repaired: [repair_port_hold $port_hold_margin]"
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_2_shift.odb

estimate_parasitics -placement
report_stage_timing shift "mode shift, placement parasitics, propagated clocks"
set report [open $report_dir/shift_balance.txt w]
puts $report [format "%-6s %-6s %9s" Domain Corner "Mean ps"]
foreach corner {slow fast} {
  dict for {domain pins} $domain_pins {
    puts $report [format "%-6s %-6s %9.1f" $domain $corner [mean_latency $pins $corner]]
  }
}
close $report
