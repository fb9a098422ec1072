source $::env(FLOW_DIR)/lib/open.tcl
read_db $build_dir/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc connect_layers {grid lower upper} {
  global cut_pitches
  set pair $lower-$upper
  if {[dict exists $cut_pitches $pair]} {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $pair]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  }
}

# core grid, block pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
}
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
set layers [concat $rail_layers [lmap strap $core_straps {lindex $strap 0}]]
for {set i 1} {$i < [llength $layers]} {incr i} {
  connect_layers core [lindex $layers [expr {$i - 1}]] [lindex $layers $i]
}

# macro grids, supply pins on M4 and the core M6 straps passing over
dict for {name entry} $macro_grids {
  lassign $entry masters straps
  define_pdn_grid -name $name -macro -cells $masters -voltage_domains CORE -halo $grid_halo
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  connect_layers $name M4 M5
  connect_layers $name M5 M6
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_2_grid.odb
