design = "design.json"
# about 100,000 cells flat, so every tool gets four times its usual time
patience = 4

# one database, built at the 1.2 GHz grade, signs off at both grades
# a trial build elsewhere is judged with -D build=NAME
[vars]
build = "fsa"

[files]
synth = "build/$build/1_synth.v"
odb = "build/$build/6_final.odb"
gds = "build/$build/6_final.gds"

# macros with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["func"]
reason = "reset inputs are asserted asynchronously and released through fsa_rst_sync in every domain they reach"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_write.write_gray[*]_reg", "u_lane*.read_gray[*]_reg"]
reason = "elastic buffer pointers cross in Gray code, one bit changing per word"

# the flag registers go by their output nets, which synthesis names after the synchronizer's input
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_write_flag_sync.d_reg", "u_lane*.read_flag_reg"]
reason = "restart handshake flags are levels held for at least eight cycles of their own clock"

# buffer entries cross inside fakeregfile_32x46, which the crossing search does not see into;
# they are read only behind the synchronized write pointer, which the bench checks

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and compared in the functional mode"

# delay words that cross a whole-sample boundary in single codes, up and down
[[extra_bench]]
top = "fsa_wrap_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_wrap_tb.sv"]
inc = ["."]
plusargs = ["+test=code_wrap"]

# lag estimates and peak sums read back with the peak on every array lag of every correlator,
# from tracking bases clamped at both ends of the lag range
[[extra_bench]]
top = "fsa_lag_sweep_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_lag_sweep_tb.sv"]
inc = ["."]
plusargs = ["+test=lag_sweep"]

# a window in each history SRAM of every lane after a noise window in tracking, searched in the order of capture
[[extra_bench]]
top = "fsa_lag_sweep_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_lag_sweep_tb.sv"]
inc = ["."]
plusargs = ["+test=history_buffers"]

# a misplaced frame marker on each lane in turn at FRAME_LEN 128 and 48, with skew and ppm, then an
# early marker on every ordered pair of lanes, and no overflow while every lane rejoins within the bound;
# under the phase rule those markers are read past, so the spread rule is reached only in stale_overflow
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=marker_error"]

# SEED rewritten while acquisitions replay windows captured under the old seed, at THRESH 17
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=replay_seed"]

# lags 508 to 510 from reset settle within 50,000 cycles of the first valid estimate
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=settle_far"]

# lag steps of one to seven lags, up and down, settle within one code in 60 windows and stay
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=lag_step"]

# a moved or extra frame marker 8 to 13 words early on each lane in turn, then 4 skips on every other lane,
# with exact clocks and no skew, then with skew and ppm at FRAME_LEN 128 and 48, and no overflow
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=marker_skips"]

# estimates of 1 modulo 4 from reset, then alternating one unit around the true lag, every delay word within
# one code of L/4
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=rest_band"]

# a lane unlocked by two lost markers reads past a moved marker 8 words early while another lane is 8 words
# late, on every ordered lane pair, without an overflow while every lane rejoins within the bound
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=stale_unlocked"]

# a lost marker and then an extra one, a moved marker, a lost and a moved one, and two lost and an extra one, on
# every lane in every run, then 4 skips on the other lanes, with and without skew and ppm, and no overflow; the
# group is taken again at the first true marker after the stray one when one marker was missed, one frame
# later when two were
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=lost_marker"]

# the first word written after each lane reset and each core reset, on every lane at +200 and -200 ppm
[[extra_bench]]
top = "fsa_restart_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_restart_tb.sv"]
inc = ["."]
plusargs = ["+test=restart_window"]

# three lanes send 32 skips, so the fourth overflows with its next marker in phase still buffered, and an
# extra marker on it fails the marker check. With one of the other lanes 8 words late, that marker lies more
# than 13 entries above the late lane alone and must be dropped, so the overflow neither realigns the group
# again nor repeats, on every ordered lane pair
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=stale_overflow"]

# a lane reset of each lane in turn, then a moved or extra marker 8 to 13 words early in the first or second
# frame after it and 4 skips on the other lanes, with exact clocks and no skew, then with skew and ppm, and no
# overflow or lost status read
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=unlocked_lane_reset"]

# the same after a core reset, at the reset values of FRAME
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=unlocked_core_reset"]

# the same after a FRAME write that moves FRAME_LEN between 128 and 136
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=unlocked_frame_len"]

# the same after a sequence gap, from an overflow that 32 skips on the other lanes force
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=unlocked_gap"]

# the same after two missed markers, the second in the misplaced marker's own frame or one or two frames before it,
# and without a true marker in between the group is taken again two frames after the misplaced one
[[extra_bench]]
top = "fsa_recovery_tb"
files = ["model/fsa_model_pkg.sv", "tb/fsa_recovery_tb.sv"]
inc = ["."]
plusargs = ["+test=unlocked_missed"]
