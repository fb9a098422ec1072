`timescale 1ns / 1ps

module fsa_restart_tb;
  import fsa_model_pkg::*;

  `include "tb/fsa_top_ports.svh"

  // run settings

  // The write side leaves reset at the fourth rclkK edge after the rise, its flag rises eight
  // edges later and its run flag one edge after that, so the input register loaded at the
  // 13th edge holds the first word that can be written.
  localparam int EarliestFirstWord = 13;
  localparam int LatestFirstWord = 13;
  localparam int CountedWords = 16;
  // the other lanes send their FRAME a cycle late, so that it is still written if a clock
  // edge at the release leaves their count one off
  localparam int ReferenceCycle = 14;
  localparam int ResetCycles = 10;
  localparam int FrameLen = 128;

  string test_name = "restart_window";
  real period_ns = 0.888;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit failed = 1'b0;
  string first_violation = "";

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clocks

  real lane_ppm [4] = '{200.0, 200.0, 200.0, 200.0};
  real lane_offset_ns [4] = '{0.21, 0.58, 0.93, 1.37};

  `include "tb/fsa_bench_clocks.svh"

  // register reads on lane 0

  logic [31:0] headers [$];
  logic [31:0] results [$];

  always @(negedge clk_core)
    if (sts_valid === 1'b1)
      results.push_back(sts_data);

  task automatic read_register(input int address, output logic [31:0] value);
    longint start;
    results.delete();
    headers.push_back(read_header(address));
    start = cycle;
    while (results.size() == 0) begin
      wait_cycles(4);
      if (cycle - start > 2000)
        fail($sformatf("no result for the read of address 0x%02h", address));
    end
    value = results.pop_front();
  endtask

  // lane transmitters

  // position[k] numbers the word on lane k's port by the rclkK edge that samples it,
  // counted from the last release
  int position [4] = '{0, 0, 0, 0};
  bit armed = 1'b0;
  bit count_aborts = 1'b0;
  int probe_lane = -1;
  int probe_cycle = 0;
  bit release_pending = 1'b0;
  bit release_core = 1'b0;
  int release_lane = 0;

  function automatic int first_frame(input int k);
    return (k == probe_lane) ? probe_cycle : ReferenceCycle;
  endfunction

  // every word carries its lane and cycle, and lane 0 sends them as malformed headers (operation 0)
  // while aborts are counted
  function automatic void drive_word(input int k);
    int n;
    n = position[k];
    lane_data[k] = {4'h0, 4'(k), 8'h00, 16'(n)};
    lane_ctl[k] = CtlData;
    if (armed && count_aborts && k == 0 && n <= CountedWords) begin
      lane_ctl[k] = CtlCfg;
    end else if (armed && probe_lane >= 0 && (n == first_frame(k) || n == first_frame(k) + FrameLen)) begin
      lane_ctl[k] = CtlFrame;
    end else if (k == 0 && headers.size() > 0 && (!armed || n > CountedWords + 8)) begin
      lane_ctl[k] = CtlCfg;
      lane_data[k] = headers.pop_front();
    end
  endfunction

  // The release comes from the probed lane's transmitter at its falling edge, so that the
  // lane's first word is the one sampled at the next rising edge. A lane whose clock is
  // low at that moment has its next rising edge ahead and is sent its first word at once.
  function automatic void release_reset();
    if (release_core)
      rst_n = 1'b1;
    else
      lane_rst_n[release_lane] = 1'b1;
    armed = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (k == release_lane || rclk[k]) begin
        position[k] = 0;
      end else begin
        position[k] = 1;
        drive_word(k);
      end
    end
    release_pending = 1'b0;
  endfunction

  task automatic run_transmitter(input int k);
    forever begin
      @(negedge rclk[k]);
      if (release_pending && release_lane == k)
        release_reset();
      position[k]++;
      drive_word(k);
    end
  endtask

  // resets

  function automatic string reset_name(input bit core, input int k);
    return core ? "rst_n" : $sformatf("lane%0d_rst_n", k);
  endfunction

  task automatic pulse_reset(input bit core, input int k);
    armed = 1'b0;
    @(negedge rclk[k]);
    if (core)
      rst_n = 1'b0;
    else
      lane_rst_n[k] = 1'b0;
    repeat (ResetCycles) @(negedge rclk[k]);
    release_core = core;
    release_lane = k;
    release_pending = 1'b1;
    wait (!release_pending);
  endtask

  task automatic wait_position(input int k, input int target);
    while (position[k] < target)
      wait_cycles(2);
  endtask

  // lane 0: every accepted word of the first 16 is a malformed header and counts one abort

  task automatic first_by_aborts(input bit core, output int first);
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int accepted;
    errors_before = '0;
    if (!core)
      read_register(AddrErrors, errors_before);
    count_aborts = 1'b1;
    probe_lane = -1;
    pulse_reset(core, 0);
    wait_position(0, CountedWords + 8);
    read_register(AddrErrors, errors_after);
    count_aborts = 1'b0;
    accepted = int'(errors_after[7:0]) - int'(errors_before[7:0]);
    if (accepted < 0 || accepted > CountedWords)
      fail($sformatf("ABORTS moves from %0d to %0d over %0d counted words", errors_before[7:0], errors_after[7:0],
                     CountedWords));
    first = CountedWords + 1 - accepted;
  endtask

  // Lanes 1 to 3: the probed lane sends a FRAME in cycle n and every other lane in cycle 14,
  // and each sends a second one FRAME_LEN words later. The first FRAME after a reset is never
  // in phase, so the group aligns at the second ones exactly when the probed lane has written
  // the word of cycle n. Once a lane writes a word it writes every later one, so the scan
  // walks down from cycle 13 and stops at the first FRAME that is dropped.

  task automatic probe_frame(input bit core, input int k, input int n, output bit written);
    logic [31:0] status;
    count_aborts = 1'b0;
    probe_lane = k;
    probe_cycle = n;
    pulse_reset(core, k);
    wait_position(0, FrameLen + 2 * CountedWords);
    read_register(AddrLaneSts + k, status);
    // after a core reset a lane that runs early can align alone on its FRAME and drop out
    // when the others join, so there the FRAME is found by its slot, which the reset cleared
    written = core ? status[13:4] != 10'd0 : status[2];
    wait_cycles($urandom_range(0, 7));
  endtask

  task automatic first_by_frames(input bit core, input int k, output int first);
    bit written;
    first = LatestFirstWord + 1;
    for (int n = LatestFirstWord; n >= 1; n--) begin
      probe_frame(core, k, n, written);
      if (!written)
        break;
      first = n;
    end
  endtask

  // checks

  function automatic void check_first(input bit core, input int k, input int ppm, input int first);
    string where;
    string violation;
    where = $sformatf("after %s rises, rclk%0d at %0d ppm", reset_name(core, k), k, ppm);
    violation = "";
    if (first < EarliestFirstWord)
      violation = $sformatf("lane %0d writes the word of cycle %0d %s, earlier than cycle %0d", k, first, where,
                            EarliestFirstWord);
    else if (first > LatestFirstWord)
      violation = $sformatf("lane %0d drops the word of cycle %0d %s, which must be written", k, LatestFirstWord,
                            where);
    if (violation != "") begin
      note(violation);
      if (first_violation == "")
        first_violation = violation;
    end else
      note($sformatf("lane %0d writes from the word of cycle %0d %s", k, first, where));
  endfunction

  // test

  task automatic test_restart_window();
    int ppm_list [2];
    bit core_list [2];
    int first;
    ppm_list = '{200, -200};
    core_list = '{1'b0, 1'b1};
    foreach (ppm_list[p]) begin
      for (int k = 0; k < 4; k++)
        lane_ppm[k] = real'(ppm_list[p]);
      wait_cycles(64);
      foreach (core_list[c]) begin
        first_by_aborts(core_list[c], first);
        check_first(core_list[c], 0, ppm_list[p], first);
        for (int k = 1; k < 4; k++) begin
          first_by_frames(core_list[c], k, first);
          check_first(core_list[c], k, ppm_list[p], first);
        end
      end
    end
    if (first_violation != "")
      fail(first_violation);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = '0;
      lane_ctl[k] = CtlData;
    end
    fork
      run_core_clock();
      run_lane_clock(0);
      run_lane_clock(1);
      run_lane_clock(2);
      run_lane_clock(3);
      run_transmitter(0);
      run_transmitter(1);
      run_transmitter(2);
      run_transmitter(3);
      run_watchdog();
    join_none
    wait_cycles(24);
    lane_rst_n = 4'b1111;
    wait_cycles(3);
    @(negedge clk_core);
    rst_n = 1'b1;
    wait_cycles(64);
    case (test_name)
      "restart_window": test_restart_window();
      default: fail("unknown test");
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
