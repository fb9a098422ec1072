set corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/lib/open.tcl
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
file mkdir $build_dir/views

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set suffix [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
write_timing_model -library_name ${design_name}_$suffix -cell_name $top_module $build_dir/views/${design_name}_$suffix.lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
}
