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

  // a lane moves to next_lag and next_late from frame next_from on, and sends noise for its marks in frame
  // noise_frame
  int next_lag [4];
  int next_late [4];
  longint next_from = 0;
  longint noise_frame = -1;
  logic [31:0] lag_marks [4][MarkLen];
  logic [31:0] noise_marks [4][MarkLen];

  function automatic void new_frame(input int k);
    logic [31:0] words [];
    if (tx_frames[k] >= next_from && (next_lag[k] != frame_lag[k] || next_late[k] != frame_late[k])) begin
      frame_lag[k] = next_lag[k];
      frame_late[k] = next_late[k];
      frame_words(sequence_bits, frame_lag[k], frame_late[k], MarkLen, words);
      for (int j = 0; j < MarkLen; j++)
        lag_marks[k][j] = words[j];
    end
    for (int j = 0; j < MarkLen; j++)
      frame_marks[k][j] = (tx_frames[k] == noise_frame) ? noise_marks[k][j] : lag_marks[k][j];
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

    // noise that the last low peak takes for an invalid window
    words = new[MarkLen];
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < MarkLen; j++) begin
        noise_marks[k][j] = $urandom;
        words[j] = noise_marks[k][j];
      end
      if (track(sequence_bits, words, Thresh, plan[LowPoints - 1].peak).valid)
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

  task automatic wait_tracking(input int n, input longint limit);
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
        fail($sformatf("lanes do not track after the acquisition of point %0d", n));
      if (!tracking)
        wait_cycles(64);
    end while (!tracking);
  endtask

  task automatic schedule(input int n);
    for (int k = 0; k < 4; k++) begin
      next_lag[k] = plan[n].lag[k];
      next_late[k] = plan[n].late[k];
    end
    next_from = tx_frames[0];
  endtask

  // the second window at a point is the first that starts from its own peak, and reads go out in the frame
  // after it
  task automatic run_point(input int n);
    schedule(n);
    if (n == 0)
      start_frames();
    else if (plan[n].acquire) begin
      noise_frame = next_from;
      next_from++;
    end

    if (plan[n].acquire) begin
      wait_frame(next_from + 2);
      wait_tracking(n, 12000);
      wait_frame(tx_frames[0] + 2);
    end else
      wait_frame(next_from + 2);
    check_point(n);
  endtask

  initial begin
    start_run();
    make_plan();
    start_clocks_and_lanes();
    reset_dut();

    // settings
    write_settings();
    wait_packets();

    // acquire low, track up, then noise and acquire high, track down
    for (int n = 0; n < Points; n++)
      run_point(n);

    end_run();
  end

endmodule
