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

# units and the clock trunk, for the README
# every wire is hidden, so the trunk's upper levels show as flight lines between their buffers
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
foreach slice {0 1 2 3} {
  select -type Inst -name "u_*${slice}/*" -highlight $slice
}
foreach unit {u_loop u_cfg u_seq u_deskew} {
  select -type Inst -name "${unit}*" -highlight 4
}
foreach level {0 1 2} {
  select -type Net -name "clknet_${level}_*" -highlight 7
}
save_image -width 1200 \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
  $report_dir/[string range $::env(STAGE) 2 end]_units.png
