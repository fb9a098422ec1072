`timescale 1ns / 1ps

module fsa_lag_sweep_tb;
  import fsa_model_pkg::*;

  // ports

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] rclk = 4'b0;
  logic [3:0] lane_rst_n = 4'b0;
  logic [31:0] lane_data [4];
  logic [3:0] lane_ctl [4];
  logic frame_tick = 1'b0;
  logic [13:0] smp_i [4];
  logic [13:0] smp_q [4];
  logic [3:0] smp_valid;
  logic [31:0] sts_data;
  logic sts_valid;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'b0;
  logic [15:0] scan_out;

  fsa_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rclk0(rclk[0]),
    .rclk1(rclk[1]),
    .rclk2(rclk[2]),
    .rclk3(rclk[3]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane0_data(lane_data[0]),
    .lane0_ctl(lane_ctl[0]),
    .lane1_data(lane_data[1]),
    .lane1_ctl(lane_ctl[1]),
    .lane2_data(lane_data[2]),
    .lane2_ctl(lane_ctl[2]),
    .lane3_data(lane_data[3]),
    .lane3_ctl(lane_ctl[3]),
    .frame_tick(frame_tick),
    .smp0_i(smp_i[0]),
    .smp0_q(smp_q[0]),
    .smp1_i(smp_i[1]),
    .smp1_q(smp_q[1]),
    .smp2_i(smp_i[2]),
    .smp2_q(smp_q[2]),
    .smp3_i(smp_i[3]),
    .smp3_q(smp_q[3]),
    .smp_valid(smp_valid),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  localparam int FrameLen = 64;
  localparam int MarkLen = 32;
  localparam int Thresh = 20;
  localparam int Kp = 0;
  localparam int Ki = 15;
  localparam logic [30:0] Seed = 31'h2AC3E5F1;

  string test_name = "lag_sweep";
  real period_ns = 0.888;
  longint cycle = 0;
  bit failed = 1'b0;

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

  // every lane runs faster than the chassis word rate, so each sends a skip when no word is due
  real lane_ppm [4] = '{150.0, 20.0, 90.0, -60.0};
  real chassis_ppm = -100.0;

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_lane_clock(input int k);
    real edge_ns;
    edge_ns = $realtime + 0.21 + 0.29 * k;
    forever begin
      edge_ns += period_ns / (1.0 + lane_ppm[k] * 1.0e-6);
      #(edge_ns - $realtime);
      rclk[k] = ~rclk[k];
    end
  endtask

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic run_watchdog();
    wait (cycle > 30000);
    fail("watchdog");
  endtask

  // packets on lane 0

  typedef struct {
    int length;
    logic [31:0] data [3];
  } packet_t;

  typedef struct {
    string name;
    logic [31:0] expected;
    logic [31:0] mask;
  } read_t;

  packet_t packets [$];
  int packet_position = 0;
  read_t reads [$];
  logic [31:0] last_read;

  function automatic void push_packet(input int length, input logic [31:0] w0, input logic [31:0] w1);
    packet_t packet;
    packet.length = length;
    packet.data = '{w0, w1, 0};
    packets.push_back(packet);
  endfunction

  function automatic void write_register(input int address, input logic [31:0] data);
    push_packet(2, write_header(address, 1), data);
  endfunction

  function automatic void expect_read(input int address, input string name, input logic [31:0] expected,
                                      input logic [31:0] mask);
    read_t entry;
    push_packet(1, read_header(address), 0);
    entry.name = name;
    entry.expected = expected;
    entry.mask = mask;
    reads.push_back(entry);
  endfunction

  task automatic wait_packets();
    longint start;
    start = cycle;
    while (packets.size() > 0 || reads.size() > 0) begin
      wait_cycles(4);
      if (cycle - start > 8000)
        fail("packets or reads stall");
    end
  endtask

  task automatic read_value(input int address, output logic [31:0] value);
    expect_read(address, "", 0, 0);
    wait_packets();
    value = last_read;
  endtask

  always @(negedge clk_core)
    if (sts_valid === 1'b1) begin
      if (reads.size() == 0)
        fail($sformatf("status result 0x%08h with no read outstanding", sts_data));
      else begin
        read_t entry;
        entry = reads.pop_front();
        last_read = sts_data;
        if ((sts_data & entry.mask) !== (entry.expected & entry.mask))
          fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", entry.name, sts_data,
                         entry.expected, entry.mask));
      end
    end

  // lane transmitters

  // a lane moves to next_lag and next_late from frame next_from on, and sends noise for its marks in frame
  // noise_frame
  int tx_skew [4] = '{0, 2, 5, 1};
  int next_lag [4];
  int next_late [4];
  longint next_from = 0;
  longint noise_frame = -1;
  int frame_lag [4] = '{-1, -1, -1, -1};
  int frame_late [4] = '{-1, -1, -1, -1};
  longint tx_next [4] = '{0, 0, 0, 0};
  longint tx_frames [4] = '{0, 0, 0, 0};
  bit tx_framing = 1'b0;
  longint tx_first_word = 0;
  logic [31:0] lag_marks [4][MarkLen];
  logic [31:0] noise_marks [4][MarkLen];
  logic [31:0] frame_marks [4][MarkLen];
  logic [31:0] sequence_bits [];

  function automatic real chassis_word_ns();
    return 2.0 * period_ns / (1.0 + chassis_ppm * 1.0e-6);
  endfunction

  function automatic longint chassis_due(input int k);
    return longint'($floor($realtime / chassis_word_ns())) - tx_skew[k];
  endfunction

  function automatic bit packet_fits(input int position);
    if (packets.size() == 0)
      return 1'b0;
    if (packet_position > 0 || !tx_framing)
      return 1'b1;
    return position > MarkLen && position + packets[0].length <= FrameLen;
  endfunction

  function automatic void take_packet_word(output logic [3:0] ctl, output logic [31:0] data);
    ctl = CtlCfg;
    data = packets[0].data[packet_position];
    packet_position++;
    if (packet_position == packets[0].length) begin
      void'(packets.pop_front());
      packet_position = 0;
    end
  endfunction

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

  function automatic void chassis_word(input int k, input longint index, output logic [3:0] ctl,
                                       output logic [31:0] data);
    int position;
    ctl = CtlData;
    data = $urandom;
    if (!tx_framing || index < tx_first_word) begin
      if (k == 0 && packet_fits(0))
        take_packet_word(ctl, data);
      return;
    end
    position = int'((index - tx_first_word) % FrameLen);
    if (position == 0) begin
      new_frame(k);
      ctl = CtlFrame;
    end else if (position <= MarkLen) begin
      ctl = CtlMark;
      data = frame_marks[k][position - 1];
    end else if (k == 0 && packet_fits(position)) begin
      take_packet_word(ctl, data);
    end
  endfunction

  task automatic run_transmitter(input int k);
    logic [3:0] ctl;
    logic [31:0] data;
    forever begin
      @(negedge rclk[k]);
      ctl = CtlSkip;
      data = $urandom;
      if (tx_next[k] <= chassis_due(k)) begin
        chassis_word(k, tx_next[k], ctl, data);
        tx_next[k]++;
      end
      lane_ctl[k] = ctl;
      lane_data[k] = data;
    end
  endtask

  task automatic start_frames();
    tx_first_word = ((chassis_due(0) + 8) / FrameLen + 1) * FrameLen;
    tx_framing = 1'b1;
  endtask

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
      expect_read(AddrLag + k, $sformatf("LAG_%0d at point %0d (peak %0d, lag %0d, %0d late)", k, n,
                                         plan[n].peak, plan[n].lag[k], plan[n].late[k]),
                  {1'b1, 15'd0, 16'(expected.estimate)}, 32'hFFFFFFFF);
      expect_read(AddrLaneSts + k, $sformatf("LANE_STS_%0d at point %0d (peak %0d, lag %0d, %0d late)", k, n,
                                             plan[n].peak, plan[n].lag[k], plan[n].late[k]),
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
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = '0;
      lane_ctl[k] = CtlSkip;
    end
    marker_sequence(Seed, sequence_length(MarkLen), sequence_bits);
    make_plan();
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

    // reset
    wait_cycles(24);
    lane_rst_n = 4'b1111;
    wait_cycles(3);
    @(negedge clk_core);
    rst_n = 1'b1;
    wait_cycles(30);

    // settings
    write_register(AddrFrame, {7'b0, 9'(MarkLen), 6'b0, 10'(FrameLen)});
    write_register(AddrLoop, {18'b0, 6'(Thresh), 4'(Ki), 4'(Kp)});
    wait_packets();

    // acquire low, track up, then noise and acquire high, track down
    for (int n = 0; n < Points; n++)
      run_point(n);

    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
