proc find_macros {master pattern count} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count $master under $pattern, found [llength $names]"
  }
  return [lsort $names]
}

# widths rounded up to the placement grid, so mirrored slices stay on it
proc footprint {name} {
  global db dbu width_step
  set width [expr {double([[$db findMaster $name] getWidth]) / $dbu}]
  return [expr {ceil($width / $width_step - 1e-6) * $width_step}]
}

# slices 0 and 1 are laid out from their west edge, 2 and 3 are their mirror images
proc mirror_x {slice x width} {
  global core_left core_right slice_width
  if {$slice < 2} {
    return [expr {$core_left + $slice * $slice_width + $x}]
  }
  return [expr {$core_right - (3 - $slice) * $slice_width - $x - $width}]
}

# macros on the M4 track grid, within one track of the core edge
proc place_in_slice {name slice x edge orientation} {
  global block dbu core_bottom core_top width_step macro_step_y
  set master [[$block findInst $name] getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {round([mirror_x $slice $x [footprint [$master getName]]] / $width_step) * $width_step}]
  if {$edge eq "north"} {
    set y [expr {floor(($core_top - $height) / $macro_step_y + 1e-6) * $macro_step_y}]
  } else {
    set y [expr {ceil($core_bottom / $macro_step_y - 1e-6) * $macro_step_y}]
  }
  if {$slice >= 2} {
    set orientation [dict get {R0 MY MY R0} $orientation]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

proc pin_region {edge slice start end} {
  set x1 [mirror_x $slice $start 0.0]
  set x2 [mirror_x $slice $end 0.0]
  return [format "%s:%.3f-%.3f" $edge [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set slice_width [expr {($core_right - $core_left) / 4}]
set halo_x [lindex $macro_halo 0]
set ram_width [footprint fakeram_256x64]
set table_width [footprint fakeram7_128x64]
set buffer_width [footprint fakeregfile_32x46]

# slice columns
# the history pair stands back to back with its pins facing out, so the correlator reaches both
# the bank pair starts east of the elastic buffer, so no column holds a north and a south macro
# every pin edge faces a channel of open rows beyond its keep-out, with room for hold buffers
set history_west [expr {$halo_x + $pin_channel}]
set history_east [expr {$history_west + $ram_width + 2 * $halo_x}]
# one placement step of slack, since a mirrored slice rounds each macro to the grid on its own
# and came 0.032 um short of the channel in slice 2
set buffer_x [expr {$history_east + $ram_width + 2 * $halo_x + $pin_channel + $width_step}]
set coefficient_x [expr {$buffer_x + $buffer_width + 2 * $halo_x}]
set table_x [expr {$coefficient_x + $ram_width + 2 * $halo_x}]
set slice_used [expr {$table_x + $table_width + $halo_x + $pin_channel}]
if {$slice_used > $slice_width} {
  error [format "slice needs %.3f um, core gives %.3f um" $slice_used $slice_width]
}

# macros
for {set k 0} {$k < 4} {incr k} {
  lassign [find_macros fakeram_256x64 u_corr$k/* 2] history_a history_b
  place_in_slice $history_a $k $history_west north R0
  place_in_slice $history_b $k $history_east north MY
  place_in_slice [find_macros fakeregfile_32x46 u_lane$k/* 1] $k $buffer_x north MY
  place_in_slice [find_macros fakeram_256x64 u_interp$k/* 1] $k $coefficient_x south R0
  place_in_slice [find_macros fakeram7_128x64 u_nco$k/* 1] $k $table_x south MY
}

# lane and sample pins in the macro-free part of each slice edge
set lane_start [expr {$buffer_x + $buffer_width + $halo_x}]
set lane_end [expr {$slice_width - 2.5}]
set sample_start 1.0
set sample_end [expr {$coefficient_x - $halo_x - $pin_channel}]
for {set k 0} {$k < 4} {incr k} {
  set_io_pin_constraint -region [pin_region top $k $lane_start $lane_end] \
    -pin_names [port_names [list rclk$k lane${k}_rst_n lane${k}_data* lane${k}_ctl*]]
  set_io_pin_constraint -region [pin_region bottom $k $sample_start $sample_end] \
    -pin_names [port_names [list smp${k}_i* smp${k}_q* smp_valid\[$k\]]]
}

# frame tick, clocks and status at the centre
set centre [expr {($core_left + $core_right) / 2}]
set centre_free [expr {$slice_width - $table_x - $table_width - $halo_x}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre - 2.0}] [expr {$centre + 2.0}]] \
  -pin_names [port_names frame_tick]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre - 3.0}] [expr {$centre + 3.0}]] \
  -pin_names [port_names {clk_core rst_n clk_scan}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre - $centre_free}] [expr {$centre - 3.0}]] \
  -pin_names [port_names [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {set bit sts_data\[$bit\]}]]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre + 3.0}] [expr {$centre + $centre_free}]] \
  -pin_names [port_names [concat sts_valid [lmap bit {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {set bit sts_data\[$bit\]}]]]

# test pins, chains of the west lanes and the first core chains on the west edge
set west_chains {0 1 2 3 4 5 12 13}
set east_chains {6 7 8 9 10 11 14 15}
set_io_pin_constraint -region left:* \
  -pin_names [port_names [concat test_mode [lmap chain $west_chains {set chain scan_in\[$chain\]}] [lmap chain $west_chains {set chain scan_out\[$chain\]}]]]
set_io_pin_constraint -region right:* \
  -pin_names [port_names [concat scan_en [lmap chain $east_chains {set chain scan_in\[$chain\]}] [lmap chain $east_chains {set chain scan_out\[$chain\]}]]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
