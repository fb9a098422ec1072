# tree cells, all SLVT
set clock_buffers {BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_pad_buffer BUFx2_ASAP7_75t_SL
# sizes that a pad buffer of the port registers may take
set clock_pad_masters {}
foreach size {2 3 4 5 6f 8 10} {
  lappend clock_pad_masters BUFx${size}_ASAP7_75t_SL
}

# the kit's clock wire estimate is 51 ohm/um, while M5 has 19, so the tree is built for M5
set clock_wire_layer M5

# leaf clusters (registers, um) and trunk repeater spacing (um)
# smaller clusters and closer repeaters than the defaults took the slowest register from 359 to 343 ps at SS
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_buffer_distance 60

# sram clock pins
set clock_macro_pins {clk rclk wclk}

# early leaves are padded until every clock's registers lie within this window at SS, in ps
# routing added about 10 ps to the skew that the tree stage measured (run flow-84d2e63)
set clock_skew_goal 60.0
set clock_pad_rounds 4

# port registers within this much of their clock's mean arrival at SS, in ps
# the status valid register met 20 ps here and came 45 ps late after routing (run flow-84d2e63)
set port_balance_goal 10.0

# scan clock branches to the lane muxes, delayed by chains of small SLVT buffers
# HB delay cells slow down far more from FF to SS than the core tree's buffers, so a lane
# balanced with them at SS came out up to 29 ps early at FF
set scan_branch_buffer BUFx4_ASAP7_75t_SL
set scan_branch_wire 100
set scan_delay_cell BUFx2_ASAP7_75t_SL
set scan_branch_step 16.0
set scan_branch_rounds 10

# the cells nearest each lane mux are then tuned among these sizes and threshold voltages
set scan_fine_step 8.0
set scan_tuned_cells 2
set scan_delay_masters {}
foreach cell {BUFx2 HB1xp67 BUFx3 BUFx4} {
  foreach vt {SL L R} {
    lappend scan_delay_masters ${cell}_ASAP7_75t_$vt
  }
}

# first synchronizer stages placed on the stage they feed
set clock_gather_pattern {^(.*_rst\.)(meta|hold)_reg}
set clock_gather_anchor delay_reg
