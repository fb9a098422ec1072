source $::env(FLOW_DIR)/lib/open.tcl
read_db $::env(ECO_BASE_DIR)/5_3_eco.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the router's own check of the start database, whose markers the ECO route must not add to
drt::check_drc -output_file $report_dir/start_drc.rpt
