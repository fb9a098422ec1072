source $::env(FLOW_DIR)/lib/open.tcl
read_db $build_dir/2_2_grid.odb
read_sdc $func_sdc

# wire parasitics
source $platform_dir/setRC.tcl
# the kit gives M8 and M9 no resistance, which the drop analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# port buffers
# buffer_ports passes over inputs held by case analysis, so the test controls get theirs by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# global placement
# the timing-driven mode rebuffers every net at each reweighting, which took over half an hour
# at this size, so timing is left to the repairs below
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/3_1_gplace.odb

# continuous integration stops here and judges the globally placed database
if {[info exists ::env(GLOBAL_PLACEMENT_ONLY)]} {
  exit
}

# electrical repair at the slow corner
# the test controls are constant in this mode, so they are freed for the repair to buffer their nets
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# timing repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the added cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
set report [open $report_dir/place_timing.txt w]
puts $report "mode func, corner SS, placement parasitics, ideal clocks\n"
puts $report "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "setup endpoints failing [sta::endpoint_violation_count max]\n"
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report_dir/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

write_db $build_dir/3_place.odb
