set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1
check_antennas -report_file $report_dir/route_antennas.txt

write_db $build_dir/5_2_route.odb
