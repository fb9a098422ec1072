set corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/lib/open.tcl
set stage $::env(VIEW_STAGE)
set mode $::env(VIEW_MODE)
set suffix [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef

# one corner a session, since with several loaded the fast model takes the slow clock-to-output
# the model counts the ports' driving cell into every arc, so the mode's written constraints
# of the build's grade are read without set_driving_cell
set sdc_name [dict get $grade_names $build_grade]_$mode.sdc
set sdc_channel [open $build_dir/views/$sdc_name]
set sdc_text [read $sdc_channel]
close $sdc_channel
set driving_lines [regsub -all -line {^set_driving_cell (?:.*\\\n)*.*$} $sdc_text {} sdc_text]
if {$driving_lines == 0} {
  error "no set_driving_cell in $sdc_name"
}
set model_sdc $build_dir/views_${mode}_$suffix.sdc
set sdc_channel [open $model_sdc w]
puts $sdc_channel $sdc_text
close $sdc_channel
read_sdc $model_sdc

# a clock gate whose test enable is held at 1 passes no rising edge in the timer, so scan_en
# is left free in shift, and chains that start or end behind a gate keep their arcs
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
write_timing_model -library_name ${design_name}_${mode}_$suffix -cell_name $top_module \
  $build_dir/views/${design_name}_${mode}_$suffix.lib

if {$mode eq "func" && $suffix eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
}
