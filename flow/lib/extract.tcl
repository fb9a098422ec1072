set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl

# parasitics of a stage database, for the sessions that edit it
# extraction reorders the wires of the database that it runs on and drops the router's patches,
# so this session writes the SPEF and never the database
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
rename_clashing_nets [ord::get_db_block]
extract_corners $build_dir/$stage.spef 0
