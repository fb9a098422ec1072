source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# wires only once there are routed ones, and never the supply straps, which cover the cells
if {$::env(STAGE) ne "6_final"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -width 1600 \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
  $report_dir/[string range $::env(STAGE) 2 end].png
