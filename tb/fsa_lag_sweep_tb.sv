`timescale 1ns / 1ps

module fsa_lag_sweep_tb;
  import fsa_model_pkg::*;

  // run settings

  localparam int FrameLen = 64;
  localparam int MarkLen = 32;
  localparam int Thresh = 20;
  localparam int Kp = 0;
  localparam int Ki = 15;
  localparam logic [30:0] Seed = 31'h2AC3E5F1;

  string test_name = "lag_sweep";

  // every lane runs faster than the chassis word rate, so each sends a skip when no word is due
  real lane_ppm [4] = '{150.0, 20.0, 90.0, -60.0};
  real chassis_ppm = -100.0;
  localparam real LaneOffsetNs = 0.21;
  localparam real LaneStaggerNs = 0.29;
  int tx_skew [4] = '{0, 2, 5, 1};

`include "tb/fsa_top_harness.svh"

  always @(negedge clk_core)
    check_status();

  // lane steps

  // From frame `from` of each lane on, every lane sends its own lag and lateness, or noise for its marks, until
  // the next step
  typedef struct {
    bit noise;
    int lag [4];
    int late [4];
  } step_t;

  step_t steps [longint];
  logic [31:0] lag_marks [4][MarkLen];
  logic [31:0] noise_marks [4][MarkLen];

  function automatic void add_step(input longint from, input bit noise, input int lag [4], input int late [4]);
    steps[from].noise = noise;
    steps[from].lag = lag;
    steps[from].late = late;
  endfunction

  function automatic void add_noise(input longint from);
    steps[from].noise = 1'b1;
  endfunction

  function automatic void new_frame(input int k);
    logic [31:0] words [];
    longint from;
    from = tx_frames[k];
    if (steps.exists(from) || steps.prev(from)) begin
      if (steps[from].noise) begin
        frame_marks[k] = noise_marks[k];
      end else begin
        if (steps[from].lag[k] != frame_lag[k] || steps[from].late[k] != frame_late[k]) begin
          frame_lag[k] = steps[from].lag[k];
          frame_late[k] = steps[from].late[k];
          frame_words(sequence_bits, frame_lag[k], frame_late[k], MarkLen, words);
          for (int j = 0; j < MarkLen; j++)
            lag_marks[k][j] = words[j];
        end
        frame_marks[k] = lag_marks[k];
      end
    end
    tx_frames[k]++;
  endfunction

  // lane 0 has the least skew, so no lane has begun frame tx_frames[0] yet
  task automatic wait_frame(input longint index);
    while (tx_frames[0] <= index)
      wait_cycles(8);
  endtask

  // sweep plan

  // Each point puts the peak p at one lag with a fraction of one to twelve words in 32 on either side, and the
  // lanes take different fractions. The tracking base is clamped at both ends of the lag range, so the low
  // points move the peak over array lags 1 to 8 and the high points over 14 down to 8, and with the
  // neighbours every array lag of every correlator enters a sum that the bench reads back.
  localparam int LowPoints = 8;
  localparam int HighPoints = 8;
  localparam int Points = LowPoints + HighPoints;

  typedef struct {
    int peak;
    int lag [4];
    int late [4];
    bit acquire;
    estimate_t expected [4];
  } point_t;

  point_t plan [Points];

  function automatic bit same_estimate(input estimate_t a, input estimate_t b);
    return a.valid == b.valid && a.peak == b.peak && a.estimate == b.estimate && a.peak_sum == b.peak_sum;
  endfunction

  function automatic void make_plan();
    logic [31:0] words [];
    estimate_t first;
    estimate_t settled;
    int previous [4];
    int fraction;
    for (int n = 0; n < Points; n++) begin
      plan[n].peak = (n < LowPoints) ? n + 1 : 510 - (n - LowPoints);
      plan[n].acquire = n == 0 || n == LowPoints;
      for (int k = 0; k < 4; k++) begin
        fraction = 1 + (5 * n + 3 * k) % 12;
        if ((n + k) % 2 == 0) begin
          plan[n].lag[k] = plan[n].peak;
          plan[n].late[k] = fraction;
        end else begin
          plan[n].lag[k] = plan[n].peak - 1;
          plan[n].late[k] = MarkLen - fraction;
        end
        frame_words(sequence_bits, plan[n].lag[k], plan[n].late[k], MarkLen, words);
        if (plan[n].acquire)
          first = acquire(sequence_bits, words, Thresh);
        else
          first = track(sequence_bits, words, Thresh, previous[k]);
        settled = track(sequence_bits, words, Thresh, first.peak);
        if (!first.valid || first.peak != plan[n].peak)
          fail($sformatf("point %0d lane %0d: lag %0d with %0d late gives peak %0d, valid %0b", n, k,
                         plan[n].lag[k], plan[n].late[k], first.peak, first.valid));
        if (!same_estimate(track(sequence_bits, words, Thresh, settled.peak), settled) ||
            settled.peak != plan[n].peak)
          fail($sformatf("point %0d lane %0d: the estimate does not settle", n, k));
        plan[n].expected[k] = settled;
        previous[k] = settled.peak;
      end
    end
  endfunction

  // noise that no search at any lag takes for a valid window
  function automatic void make_noise();
    logic [31:0] words [];
    words = new[MarkLen];
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < MarkLen; j++) begin
        noise_marks[k][j] = $urandom;
        words[j] = noise_marks[k][j];
      end
      if (acquire(sequence_bits, words, Thresh).valid)
        fail($sformatf("noise marks of lane %0d pass the threshold", k));
    end
  endfunction

  // checks

  task automatic check_point(input int n);
    estimate_t expected;
    for (int k = 0; k < 4; k++) begin
      expected = plan[n].expected[k];
      expect_read(AddrLag + k, $sformatf("LAG_%0d at point %0d (peak %0d, lag %0d, %0d late) reads", k, n,
                                         plan[n].peak, plan[n].lag[k], plan[n].late[k]),
                  {1'b1, 15'd0, 16'(expected.estimate)}, 32'hFFFFFFFF);
      expect_read(AddrLaneSts + k, $sformatf("LANE_STS_%0d at point %0d (peak %0d, lag %0d, %0d late) reads",
                                             k, n, plan[n].peak, plan[n].lag[k], plan[n].late[k]),
                  {16'(expected.peak_sum), 13'd0, 1'b1, 2'd2}, 32'hFFFF0007);
    end
    wait_packets();
    note($sformatf("point %0d: peak %0d, estimates %0d %0d %0d %0d, peak sums %0d %0d %0d %0d", n, plan[n].peak,
                   plan[n].expected[0].estimate, plan[n].expected[1].estimate, plan[n].expected[2].estimate,
                   plan[n].expected[3].estimate, plan[n].expected[0].peak_sum, plan[n].expected[1].peak_sum,
                   plan[n].expected[2].peak_sum, plan[n].expected[3].peak_sum));
  endtask

  task automatic wait_tracking(input string after, input longint limit);
    logic [31:0] value;
    bit tracking;
    longint start;
    start = cycle;
    do begin
      tracking = 1'b1;
      for (int k = 0; k < 4; k++) begin
        read_value(AddrLaneSts + k, value);
        if (value[1:0] != 2'd2)
          tracking = 1'b0;
      end
      if (cycle - start > limit)
        fail($sformatf("lanes do not track after %s", after));
      if (!tracking)
        wait_cycles(64);
    end while (!tracking);
  endtask

  // the second window at a point is the first that starts from its own peak, and reads go out in the frame
  // after it
  task automatic run_point(input int n);
    longint from;
    from = tx_frames[0];
    if (plan[n].acquire && n > 0) begin
      add_noise(from);
      from++;
    end
    add_step(from, 1'b0, plan[n].lag, plan[n].late);
    if (n == 0)
      start_frames();

    if (plan[n].acquire) begin
      wait_frame(from + 2);
      wait_settled($sformatf("the acquisition of point %0d", n));
    end else
      wait_frame(from + 2);
    check_point(n);
  endtask

  // history SRAMs

  // A tracking window of noise returns a lane to acquisition before its next frame starts, with both history
  // SRAMs free. That next window is then captured in SRAM 0, and the one after it in SRAM 1 while SRAM 0 is
  // replayed, whatever the deskew and the replay times.
  typedef struct {
    step_t step;
    estimate_t expected [4];
  } lag_set_t;

  lag_set_t start_set;
  lag_set_t first_set;
  lag_set_t dropped_set;
  lag_set_t second_set;

  function automatic void make_lag_set(output lag_set_t set, input int lag [4], input int late [4]);
    logic [31:0] words [];
    set.step.noise = 1'b0;
    set.step.lag = lag;
    set.step.late = late;
    for (int k = 0; k < 4; k++) begin
      frame_words(sequence_bits, lag[k], late[k], MarkLen, words);
      set.expected[k] = acquire(sequence_bits, words, Thresh);
      if (!set.expected[k].valid || !same_estimate(track(sequence_bits, words, Thresh, set.expected[k].peak),
                                                   set.expected[k]))
        fail($sformatf("lane %0d: lag %0d with %0d late does not acquire and track alike", k, lag[k], late[k]));
    end
  endfunction

  function automatic void make_history_plan();
    make_lag_set(start_set, '{90, 200, 310, 420}, '{5, 11, 0, 20});
    make_lag_set(first_set, '{130, 241, 352, 463}, '{9, 3, 17, 26});
    make_lag_set(dropped_set, '{40, 150, 270, 380}, '{14, 22, 7, 1});
    make_lag_set(second_set, '{182, 293, 404, 61}, '{19, 6, 28, 12});
  endfunction

  task automatic read_lags(output logic [31:0] values [4]);
    for (int k = 0; k < 4; k++)
      read_value(AddrLag + k, values[k]);
  endtask

  // polls every LAG_K until it moves from its value before the round and checks the first new value
  task automatic expect_next_lags(input string round, input logic [31:0] earlier [4], input lag_set_t set,
                                  input longint limit);
    logic [31:0] value;
    logic [31:0] expected;
    bit [3:0] moved;
    longint start;
    moved = '0;
    start = cycle;
    while (moved != 4'b1111) begin
      for (int k = 0; k < 4; k++) begin
        if (!moved[k]) begin
          read_value(AddrLag + k, value);
          expected = {1'b1, 15'd0, 16'(set.expected[k].estimate)};
          if (value != earlier[k]) begin
            moved[k] = 1'b1;
            if (value !== expected)
              fail($sformatf("%s: LAG_%0d first reads 0x%08h, expected 0x%08h (lag %0d, %0d late)", round, k,
                             value, expected, set.step.lag[k], set.step.late[k]));
          end
        end
      end
      if (moved != 4'b1111 && cycle - start > limit)
        fail($sformatf("%s: LAG_K of lanes 0b%04b still reads as before after %0d cycles", round, ~moved, limit));
      if (moved != 4'b1111)
        wait_cycles(64);
    end
    note($sformatf("%s: estimates %0d %0d %0d %0d", round, set.expected[0].estimate, set.expected[1].estimate,
                   set.expected[2].estimate, set.expected[3].estimate));
  endtask

  // a noise window while every lane tracks, then the next three windows
  task automatic history_round(input string round, input step_t windows [3], input lag_set_t searched);
    logic [31:0] earlier [4];
    longint from;
    read_lags(earlier);
    from = tx_frames[0];
    add_noise(from);
    for (int n = 0; n < 3; n++)
      steps[from + 1 + n] = windows[n];
    expect_next_lags(round, earlier, searched, 8000);
  endtask

  task automatic wait_settled(input string after);
    wait_tracking(after, 12000);
    wait_frame(tx_frames[0] + 2);
  endtask

  task automatic run_history();
    step_t noise;
    noise.noise = 1'b1;

    steps[0] = start_set.step;
    start_frames();
    wait_frame(2);
    wait_settled("reset");

    // SRAM 0 holds a valid window and SRAM 1 another, and the first captured is searched first
    history_round("window in SRAM 0", '{first_set.step, dropped_set.step, first_set.step}, first_set);
    wait_settled("the window in SRAM 0");

    // SRAM 0 holds noise and SRAM 1 the only valid window
    history_round("window in SRAM 1", '{noise, second_set.step, noise}, second_set);
  endtask

  initial begin
    start_run();
    case (test_name)
      "lag_sweep": make_plan();
      "history_buffers": make_history_plan();
      default: fail("unknown test");
    endcase
    make_noise();
    start_clocks_and_lanes();
    reset_dut();

    // settings
    write_settings();
    wait_packets();

    if (test_name == "lag_sweep") begin
      // acquire low, track up, then noise and acquire high, track down
      for (int n = 0; n < Points; n++)
        run_point(n);
    end else
      run_history();

    end_run();
  end

endmodule
