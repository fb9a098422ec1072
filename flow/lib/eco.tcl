set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_query.tcl
source $::env(FLOW_DIR)/lib/report.tcl
read_db $build_dir/5_2_route.odb
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

# a net that bears an instance's name is read from a SPEF as that instance's pin, which leaves
# the net partly without parasitics, so such a net is renamed
# insert_buffer numbers buffer and net names from one counter and gave the shift stage one pair
set block [ord::get_db_block]
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}

extract_corners $build_dir/5_2_route.spef

source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl

check_placement -verbose
write_db $build_dir/5_3_eco.odb
