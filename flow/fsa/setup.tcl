# design
set design_name fsa
set top_module fsa_top
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set thread_count $::env(THREADS)
set func_sdc constraints/${design_name}_func.sdc
set shift_sdc constraints/${design_name}_shift.sdc
file mkdir $report_dir

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270

# threshold voltages, the first gives flops, ties and buffers
set vt_list {L R SL}
set primary_vt [lindex $vt_list 0]

set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach corner {SS FF} {
    set libs [list \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    if {$corner eq "SS"} {
      lappend slow_libs {*}$libs
    } else {
      lappend fast_libs {*}$libs
    }
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib

# macros, typical view only
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_32x46}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# cells kept out of mapping and repair
# flops map to DFFHQN, since DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

# grades, clk_core and lane periods in ps
# the flow builds the 1.2 GHz grade, and a report may ask for the customer's 1.125 GHz one by GRADE
set grades {1200 {833 1666} 1125 {888 1777}}
set build_grade 1200
set grade $build_grade
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}
lassign [dict get $grades $grade] ::env(CORE_PERIOD) ::env(LANE_PERIOD)
# sign-off configuration of each grade, which also names the grade's written constraints
set grade_names {1200 fsa_1200 1125 fsa}

# synthesis
set clock_period $::env(CORE_PERIOD)
set top_parameters {}
set keep_modules {fsa_lane fsa_deskew fsa_seq fsa_corr fsa_loop fsa_nco fsa_interp fsa_cfg}
set abc_driver BUFx2_ASAP7_75t_$primary_vt
set abc_load 3.898
# the stock abc step turns adders into ripple chains at any delay target, so
# the mapping script structures for delay and aims below the clock period
set abc_script $::env(FLOW_DIR)/$design_name/abc_delay.script

# floorplan
# the core is release 1.2's, so that each grade fits the same slot of the chip; the starting
# utilization must stay within a point of its 52%
set core_size {482.976 96.120}
set core_utilization 0.52
set aspect_ratio 5.0
set width_step 0.432
set core_margin {0.432 0.270}
set macro_step_y 0.048
set macro_halo {1.296 1.080}
set pin_channel 5.184
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_count 16
# chains of each clock, in the order of their ports
set scan_clocks {clk_core 12 rclk0 1 rclk1 1 rclk2 1 rclk3 1}
set sync_first_stages *_sync.stage1*

# power grid, layer width spacing pitch offset
# M7 straps join M6 to M8, which run the same way
# at a 21.6 um M7 pitch the elastic buffers' VSS dropped 3.08% (run flow-84d2e63), and halving
# the pitch cut the drop at placement from 1.29% to 0.78%
set rail_layers {M1 M2}
set rail_width 0.018
set core_straps {
  {M5 0.120 0.072 5.400 0.300}
  {M6 0.288 0.096 5.400 0.513}
  {M7 0.544 0.480 10.800 4.000}
  {M8 1.600 2.000 10.800 2.000}
  {M9 1.600 2.000 10.800 2.000}
}
# macro grids, each with its masters and straps
# the elastic buffers' 0.8 mW leaves through short M4 stripes, so they get twice the straps
set macro_grids {
  rams {{fakeram_256x64 fakeram7_128x64} {{M5 0.120 0.072 2.400 0.600}}}
  buffers {fakeregfile_32x46 {{M5 0.120 0.072 1.200 0.300}}}
}
# core grid kept this far from the macros, left, bottom, right and top, in um
# at the placement halo the first row's rail above or below a macro lay 0.036 um inside the
# grid, got no via to the straps and hung on 20 to 25 um of rail (run flow-84d2e63)
set grid_halo {1.296 0.540 1.296 0.540}
set cut_pitches {M6-M7 0.078 M8-M9 0.114}
set supply_pin_layer M9

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# placement
set place_density 0.60
set tap_distance 25
set port_buffer BUFx2_ASAP7_75t_$primary_vt

# clock tree and routing
# margins of the repairs after the tree, in ps and percent
# sign-off's extraction read slews up to 40% worse than the flow's estimates (run flow-ac6b5ad)
# hold is repaired last on the routed and extracted database, so the repairs before routing keep
# a small margin; with chains ordered by leaf, scan hops had 15 to 20 ps of hold slack at FF on
# placement estimates (tree stage of run flow-6f29234, its hold buffers taken out), which the
# earlier 20 ps margin buffered
set hold_margin 5
# from global route to extraction, register paths lost up to 6 ps of hold at FF and paths from
# input ports about 16 ps, since their input delays count from the clock's mean arrival (run
# trial-3f88af3: 22 register endpoints fell under 3 ps from a 5 ps margin, two below zero, and
# scan_in hops fell to -7.6 ps in func and -12.1 ps in shift), so the last repairs before routing
# keep these margins, and the routed hold step finds little or nothing to buffer
set grt_hold_margin 10
set port_hold_margin 25
set setup_margin 10
set slew_margin 30
set routing_adjustment 0.25
# every threshold voltage needs its own fill, since the implant layers differ
set fill_cells {}
foreach vt $vt_list {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set gds_files [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
