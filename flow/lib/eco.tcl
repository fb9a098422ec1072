set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_query.tcl
source $::env(FLOW_DIR)/lib/report.tcl
read_db $build_dir/5_2_route.odb
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

extract_corners $build_dir/5_2_route.spef

source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl

check_placement -verbose
write_db $build_dir/5_3_eco.odb
