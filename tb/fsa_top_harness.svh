  // the bench declares FrameLen, MarkLen, Thresh, Kp, Ki, Seed, test_name, lane_ppm, chassis_ppm, LaneOffsetNs,
  // LaneStaggerNs and tx_skew before this file, and defines new_frame(k) after it

  `include "tb/fsa_top_ports.svh"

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

  real lane_offset_ns [4] = '{LaneOffsetNs, LaneOffsetNs + LaneStaggerNs, LaneOffsetNs + 2.0 * LaneStaggerNs,
                              LaneOffsetNs + 3.0 * LaneStaggerNs};
  longint watchdog_cycles = 30000;

  `include "tb/fsa_bench_clocks.svh"

  // packets on lane 0

  typedef struct {
    int length;
    logic [31:0] data [3];
  } packet_t;

  typedef struct {
    string what;
    logic [31:0] expected;
    logic [31:0] mask;
  } read_t;

  packet_t packets [$];
  int packet_position = 0;
  read_t reads [$];
  logic [31:0] last_read;

  function automatic void push_packet(input int length, input logic [31:0] w0, input logic [31:0] w1,
                                      input logic [31:0] w2);
    packet_t packet;
    packet.length = length;
    packet.data = '{w0, w1, w2};
    packets.push_back(packet);
  endfunction

  function automatic void write_register(input int address, input logic [31:0] data);
    push_packet(2, write_header(address, 1), data, 0);
  endfunction

  // what names the read and its verb in a failure message, for example "LAG_0 reads"
  function automatic void expect_read(input int address, input string what, input logic [31:0] expected,
                                      input logic [31:0] mask);
    read_t entry;
    push_packet(1, read_header(address), 0, 0);
    entry.what = what;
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

  // the bench calls this on every falling clk_core edge, after any checks of its own on that edge
  function automatic void check_status();
    read_t entry;
    if (sts_valid !== 1'b1)
      return;
    if (reads.size() == 0) begin
      fail($sformatf("status result 0x%08h with no read outstanding", sts_data));
      return;
    end
    entry = reads.pop_front();
    last_read = sts_data;
    if ((sts_data & entry.mask) !== (entry.expected & entry.mask))
      fail($sformatf("%s 0x%08h, expected 0x%08h under mask 0x%08h", entry.what, sts_data, entry.expected,
                     entry.mask));
  endfunction

  // lane transmitters

  int frame_lag [4] = '{-1, -1, -1, -1};
  int frame_late [4] = '{-1, -1, -1, -1};
  longint tx_next [4] = '{0, 0, 0, 0};
  longint tx_frames [4] = '{0, 0, 0, 0};
  bit tx_framing = 1'b0;
  longint tx_first_word = 0;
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

  // run steps

  task automatic start_run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = '0;
      lane_ctl[k] = CtlSkip;
    end
    marker_sequence(Seed, sequence_length(MarkLen), sequence_bits);
  endtask

  task automatic start_clocks_and_lanes();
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
  endtask

  task automatic reset_dut();
    wait_cycles(24);
    lane_rst_n = 4'b1111;
    wait_cycles(3);
    @(negedge clk_core);
    rst_n = 1'b1;
    wait_cycles(30);
  endtask

  function automatic void write_settings();
    write_register(AddrFrame, {7'b0, 9'(MarkLen), 6'b0, 10'(FrameLen)});
    write_register(AddrLoop, {18'b0, 6'(Thresh), 4'(Ki), 4'(Kp)});
  endfunction

  task automatic end_run();
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask
