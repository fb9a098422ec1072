set corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/lib/open.tcl
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
file mkdir $build_dir/views

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set suffix [dict get {slow SS fast FF} $::env(VIEW_CORNER)]

# the model would count the ports' driving cell into every arc, so it is read from a copy
# of the constraints without set_driving_cell
set sdc_channel [open $func_sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
set driving_lines [regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text]
if {$driving_lines == 0} {
  error "no set_driving_cell in $func_sdc"
}
set view_sdc $build_dir/views_$suffix.sdc
set sdc_channel [open $view_sdc w]
puts $sdc_channel $sdc_text
close $sdc_channel
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$suffix -cell_name $top_module $build_dir/views/${design_name}_$suffix.lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
}
