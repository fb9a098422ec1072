kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# macro power scaled from the 1.125 GHz grade by 1200/1125
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_128x64 = 1.6
macro_mw.fakeregfile_32x46 = 0.86

[timing]
max_delay_ns = 0.8

# clocks of the 1.2 GHz grade, lanes at half the core clock and +200 ppm
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["rclk0", "rclk1", "rclk2", "rclk3"]
modes = ["func", "shift"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# functional ports
[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["func"]
input_ns = [0.0, 0.710]

[[timing.port]]
name = ["frame_tick"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["smp*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.400]

# scan shift ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and settling, from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_settle_cycles"
max = 50000

# all twenty SRAM macros at full size
[[goal]]
figure = "macro_area_um2"
min = 10280.0

# outline at RTL freeze: frozen standard cells with scan flops (13,856 um2) and macros (10,280 um2) at 52% of a 5:1 core
[[goal]]
figure = "die_area_um2"
max = 46800
