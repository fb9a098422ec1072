# times in ps and loads in fF, the units of the cell libraries
# the grade sets the periods in CORE_PERIOD and LANE_PERIOD

# scan clock
create_clock -name clk_scan -period 5000 [get_ports clk_scan]
set_clock_uncertainty -setup 25 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# functional clocks, stopped at the clock muxes
create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
for {set k 0} {$k < 4} {incr k} {
  create_clock -name rclk$k -period $::env(LANE_PERIOD) [get_ports rclk$k]
}
set_clock_uncertainty -setup 50 [get_clocks rclk*]
set_clock_uncertainty -hold 8 [get_clocks rclk*]

# shift mode
# the clock muxes pass the scan clock to every register
set_case_analysis 1 [get_ports test_mode]
set clock_muxes [get_cells *_clkmux.u_ao22]
if {[llength $clock_muxes] != 5} {
  error "expected 5 clock muxes, found [llength $clock_muxes]"
}
# the timer keeps the functional input of an AO22 open whatever test_mode holds, so it is closed by hand
set_disable_timing -from A1 -to Y $clock_muxes
# the scan flops take SI and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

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

# data and scan ports, all on the scan clock
set outside [at_mean_arrival clk_scan]
set data_inputs [get_ports {lane*_data* lane*_ctl* frame_tick scan_in*}]
set_input_delay {*}$outside -max 1500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 1500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset inputs
set reset_ports [get_ports {rst_n lane*_rst_n}]
set_input_delay 0 -clock clk_scan $reset_ports
# resets assert asynchronously and are released through a synchronizer in each domain
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $reset_ports
