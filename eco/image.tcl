source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the copied cells and the registers they feed, whole die and around them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
select -type Inst -name "*/eco_cell_*" -highlight 1
set channel [open $build_dir/eco_plan.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {[lindex $line 0] eq "rewire"} {
    select -type Inst -name [string map {[ \\[ ] \\]} [lindex $line 1]/[lindex $line 2]] -highlight 3
  }
}
close $channel
set die [$block getDieArea]
save_image -width 1600 \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
  $report_dir/eco_cells.png

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match */eco_cell_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {10 * $dbu}]
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -width 1200 \
  -area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
    {expr {double($value) / $dbu}}] \
  $report_dir/eco_cells_zoom.png
