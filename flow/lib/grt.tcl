set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
read_db $build_dir/4_2_shift.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_dont_use $dont_use

# global routing
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# electrical and timing repair on the routed estimate
# margins cover the gap to sign-off's own extraction, which read slews up to 40% higher
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $grt_hold_margin
global_route -start_incremental
detailed_placement
# the paths from input ports to their own margin, in func; the placement above sets up the
# legalizer that the port repair places its buffers with
puts "port hold endpoints repaired: [repair_port_hold $port_hold_margin]"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
check_placement -verbose
global_connect

# the kit's technology file has no antenna rules, so a finding here means the rules were changed
if {[check_antennas -report_file $report_dir/grt_antennas.txt]} {
  error "check_antennas reports violations, and the kit has no diode cell to repair them"
}

write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
report_stage_timing grt "mode func, global route parasitics, propagated clocks"
