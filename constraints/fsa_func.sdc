# times in ps and loads in fF, the units of the cell libraries
# the grade sets the periods in CORE_PERIOD and LANE_PERIOD

# core clock
create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# lane clocks
for {set k 0} {$k < 4} {incr k} {
  create_clock -name rclk$k -period $::env(LANE_PERIOD) [get_ports rclk$k]
}
set_clock_uncertainty -setup 50 [get_clocks rclk*]
set_clock_uncertainty -hold 8 [get_clocks rclk*]

# functional mode
# the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# the tester leaves the scan clock low
set_case_analysis 0 [get_ports clk_scan]
# the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# lane data and control
for {set k 0} {$k < 4} {incr k} {
  set outside [at_mean_arrival rclk$k]
  set lane_inputs [get_ports [list lane${k}_data* lane${k}_ctl*]]
  set_input_delay {*}$outside -max 710 $lane_inputs
  set_input_delay {*}$outside -min 0 $lane_inputs
}

# frame tick
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 445 [get_ports frame_tick]
set_input_delay {*}$outside -min 0 [get_ports frame_tick]

# samples
set_output_delay {*}$outside -max 400 [get_ports smp*]
set_output_delay {*}$outside -min 0 [get_ports smp*]

# status
set_output_delay {*}$outside -max 450 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# scan chains, 0 to 11 on the core clock and 12 to 15 on lanes 0 to 3
set core_chains [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11} {string cat scan_in\[ $chain \]}]]
set_input_delay {*}$outside -max 445 $core_chains
set_input_delay {*}$outside -min 0 $core_chains
set core_chains [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11} {string cat scan_out\[ $chain \]}]]
set_output_delay {*}$outside -max 400 $core_chains
set_output_delay {*}$outside -min 0 $core_chains
for {set k 0} {$k < 4} {incr k} {
  set outside [at_mean_arrival rclk$k]
  set chain [expr {12 + $k}]
  set_input_delay {*}$outside -max 710 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max 400 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
}

# reset inputs
set reset_ports [get_ports {rst_n lane*_rst_n}]
set_input_delay 0 -clock clk_core [get_ports rst_n]
for {set k 0} {$k < 4} {incr k} {
  set_input_delay 0 -clock rclk$k [get_ports lane${k}_rst_n]
}
# resets assert asynchronously and are released through a synchronizer in each domain
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $reset_ports

# lane and core crossings
set first_stages [get_pins {u_lane*/u_*_sync.stage1*/D}]
if {[llength $first_stages] != 56} {
  error "expected 56 synchronizer inputs, found [llength $first_stages]"
}
# the gray pointers and restart flags change one bit at a time into a two-flop synchronizer
set_max_delay 800 -ignore_clock_latency -to $first_stages
# the lane clocks and the core clock are asynchronous, so hold has no meaning here
set_false_path -hold -to $first_stages
