`timescale 1ns / 1ps

module fsa_xprop_tb;

  localparam real CORE_PERIOD = 0.888;
  localparam int FRAME_WORDS = 128;
  localparam int MARK_WORDS = 32;
  localparam int SKIP_SPACING = 61;
  localparam int CHECK_DELAY = 20;
  localparam real WATCHDOG_NS = 2500.0;

  localparam logic [3:0] CTL_DATA = 4'd0;
  localparam logic [3:0] CTL_FRAME = 4'd1;
  localparam logic [3:0] CTL_MARK = 4'd2;
  localparam logic [3:0] CTL_SKIP = 4'd3;
  localparam logic [3:0] CTL_CFG = 4'd4;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  rclk = 4'd0;
  logic [3:0]  lane_rst_n = 4'd0;
  logic [31:0] lane_data [4];
  logic [3:0]  lane_ctl [4];
  logic        frame_tick = 1'b0;
  logic        clk_scan = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;

  logic [13:0] smp_i [4];
  logic [13:0] smp_q [4];
  logic [3:0]  smp_valid;
  logic [31:0] sts_data;
  logic        sts_valid;
  logic [15:0] scan_out;

  fsa_top u_dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .rclk0       (rclk[0]),
    .rclk1       (rclk[1]),
    .rclk2       (rclk[2]),
    .rclk3       (rclk[3]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane0_data  (lane_data[0]),
    .lane0_ctl   (lane_ctl[0]),
    .lane1_data  (lane_data[1]),
    .lane1_ctl   (lane_ctl[1]),
    .lane2_data  (lane_data[2]),
    .lane2_ctl   (lane_ctl[2]),
    .lane3_data  (lane_data[3]),
    .lane3_ctl   (lane_ctl[3]),
    .frame_tick  (frame_tick),
    .smp0_i      (smp_i[0]),
    .smp0_q      (smp_q[0]),
    .smp1_i      (smp_i[1]),
    .smp1_q      (smp_q[1]),
    .smp2_i      (smp_i[2]),
    .smp2_q      (smp_q[2]),
    .smp3_i      (smp_i[3]),
    .smp3_q      (smp_q[3]),
    .smp_valid   (smp_valid),
    .sts_data    (sts_data),
    .sts_valid   (sts_valid),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  int cycle = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // lane clocks run a few hundred ppm apart, with edges on an ideal grid so
  // that rounding to the time precision does not accumulate
  real lane_period [4] = '{1.7770, 1.7774, 1.7766, 1.7778};

  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial begin : run
      real edge_time;
      edge_time = 0.13 * (k + 1);
      forever begin
        #(edge_time - $realtime);
        rclk[k] = ~rclk[k];
        edge_time = edge_time + lane_period[k] / 2.0;
      end
    end
  end

  // frame tick, one cycle every frame
  always @(negedge clk_core) begin
    frame_tick <= cycle % (2 * FRAME_WORDS) == 0;
  end

  // configuration packets for lane 0
  logic [31:0] packet_word [256];
  int          packet_length [256];
  int          packet_head = 0;
  int          packet_tail = 0;

  task automatic queue_word(input logic [31:0] word, input int length);
    packet_word[packet_tail] = word;
    packet_length[packet_tail] = length;
    packet_tail++;
  endtask

  task automatic queue_write(input logic [15:0] address, input logic [31:0] data);
    queue_word({4'd1, 4'd1, 8'd0, address}, 2);
    queue_word(data, 0);
  endtask

  task automatic queue_entry(input logic [15:0] address, input logic [63:0] data);
    queue_word({4'd1, 4'd2, 8'd0, address}, 3);
    queue_word(data[31:0], 0);
    queue_word(data[63:32], 0);
  endtask

  // expected read results, in packet order
  logic [31:0] read_value [128];
  logic        read_compare [128];
  int          reads_queued = 0;
  int          reads_returned = 0;

  task automatic queue_read(input logic [15:0] address, input logic compare, input logic [31:0] value);
    queue_word({4'd2, 4'd0, 8'd0, address}, 1);
    read_value[reads_queued] = value;
    read_compare[reads_queued] = compare;
    reads_queued++;
  endtask

  // every register, with the read-write ones compared against their values
  task automatic queue_sweep(input logic [31:0] bank2);
    queue_read(16'h0000, 1'b1, 32'h4653_4101);
    queue_read(16'h0001, 1'b1, 32'h0000_00ff);
    queue_read(16'h0002, 1'b1, 32'h0020_0080);
    queue_read(16'h0003, 1'b1, 32'h2ac3_e5f1);
    queue_read(16'h0004, 1'b1, 32'h0000_1441);
    for (int k = 0; k < 4; k++) begin
      queue_read(16'h0008 + 16'(k), 1'b1, k == 2 ? bank2 : 32'(k));
      queue_read(16'h000c + 16'(k), 1'b1, 32'd0);
    end
    for (int address = 16'h0010; address <= 16'h001c; address++) begin
      queue_read(16'(address), 1'b0, 32'd0);
    end
  endtask

  // lane transmitters
  // A packet starts only where it fits before the next frame marker and no
  // skip is sent inside it, so that every packet reaches the parser whole.
  function automatic logic [31:0] marker_word(input int k, input int index);
    return 32'h9e37_79b9 * (index + 1) ^ {k[7:0], 24'h5a_c3a5};
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_lane
    int position = 20;
    int since_skip = 3 * k;
    int packet_left = 0;

    always @(negedge rclk[k]) begin
      if (packet_left == 0 && since_skip >= SKIP_SPACING) begin
        lane_ctl[k] = CTL_SKIP;
        lane_data[k] = 32'd0;
        since_skip = 0;
      end else begin
        since_skip++;
        if (position == 0) begin
          lane_ctl[k] = CTL_FRAME;
          lane_data[k] = 32'd0;
        end else if (position <= MARK_WORDS) begin
          lane_ctl[k] = CTL_MARK;
          lane_data[k] = marker_word(k, position - 1);
        end else if (k == 0 && packet_left == 0 && packet_head < packet_tail && position + packet_length[packet_head] <= FRAME_WORDS) begin
          packet_left = packet_length[packet_head] - 1;
          lane_ctl[k] = CTL_CFG;
          lane_data[k] = packet_word[packet_head];
          packet_head++;
        end else if (k == 0 && packet_left > 0) begin
          packet_left--;
          lane_ctl[k] = CTL_CFG;
          lane_data[k] = packet_word[packet_head];
          packet_head++;
        end else begin
          lane_ctl[k] = CTL_DATA;
          lane_data[k] = {16'hd000, 16'(position)};
        end
        position = (position + 1) % FRAME_WORDS;
      end
    end
  end

  // checks
  // The outputs are sampled on the falling edge of clk_core. From the 4th
  // falling edge after rst_n falls, once the reset has passed its
  // synchronizer, smp_valid and sts_valid must be 0 until the 20th falling
  // edge after rst_n rises. From that edge after the first release on, every
  // control output must be known in every cycle to the end, through the later
  // core and lane resets.
  int         quiet_from = 1 << 30;
  int         quiet_to = 1 << 30;
  int         check_from = 1 << 30;
  logic [3:0] valid_seen = 4'd0;

  task automatic fail(input string signal);
    $display("XPROP FAIL %s %0d", signal, cycle);
    $fatal(1);
  endtask

  always @(negedge clk_core) begin
    if (cycle >= quiet_from && cycle < quiet_to) begin
      if (smp_valid !== 4'd0) begin
        fail("smp_valid");
      end
      if (sts_valid !== 1'b0) begin
        fail("sts_valid");
      end
    end

    if (cycle >= check_from) begin
      if ((^smp_valid) === 1'bx) begin
        fail("smp_valid");
      end
      if ((^sts_valid) === 1'bx) begin
        fail("sts_valid");
      end
      if ((^scan_out) === 1'bx) begin
        fail("scan_out");
      end
      if (sts_valid && (^sts_data) === 1'bx) begin
        fail("sts_data");
      end
      for (int k = 0; k < 4; k++) begin
        if (smp_valid[k]) begin
          valid_seen[k] = 1'b1;
          if ((^smp_i[k]) === 1'bx) begin
            fail($sformatf("smp%0d_i", k));
          end
          if ((^smp_q[k]) === 1'bx) begin
            fail($sformatf("smp%0d_q", k));
          end
        end
      end
    end

    if (sts_valid === 1'b1) begin
      if (reads_returned >= reads_queued) begin
        fail("sts_valid");
      end
      if (read_compare[reads_returned] && sts_data !== read_value[reads_returned]) begin
        fail("sts_data");
      end
      reads_returned++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_lane_cycles(input int k, input int count);
    repeat (count) @(negedge rclk[k]);
  endtask

  // the word driven after the 12th rising edge is sampled in the 13th lane
  // cycle after the release, the first one that is always accepted
  task automatic wait_lane_accept(input int k);
    repeat (12) @(posedge rclk[k]);
  endtask

  // a packet can wait up to a frame for room in the data part
  task automatic wait_reads();
    int waited;
    waited = 0;
    while (reads_returned < reads_queued) begin
      if (waited == 2 * FRAME_WORDS + 200) begin
        fail("sts_valid");
      end
      @(negedge clk_core);
      waited++;
    end
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  task automatic core_reset(input int count);
    rst_n = 1'b0;
    quiet_from = cycle + 4;
    quiet_to = 1 << 30;
    wait_cycles(count);
    rst_n = 1'b1;
    quiet_to = cycle + CHECK_DELAY;
  endtask

  // sequence
  initial begin
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = 32'd0;
      lane_ctl[k] = CTL_DATA;
    end

    // first reset of every domain
    core_reset(16);
    check_from = cycle + CHECK_DELAY;
    fork
      begin
        wait_lane_cycles(0, 1);
        lane_rst_n[0] = 1'b1;
      end
      begin
        wait_lane_cycles(1, 1);
        lane_rst_n[1] = 1'b1;
      end
      begin
        wait_lane_cycles(2, 1);
        lane_rst_n[2] = 1'b1;
      end
      begin
        wait_lane_cycles(3, 1);
        lane_rst_n[3] = 1'b1;
      end
    join

    // first packets
    // The SRAMs power up unknown and nothing clears them, so both writes must
    // land before smp_valid first rises, 48 cycles after the release.
    wait_lane_accept(0);
    queue_entry(16'h1800, 64'h0000_0000_0abc_1234);
    queue_entry(16'h2800, 64'h0000_0000_0010_2040);
    queue_write(16'h000a, 32'h0000_0052);
    queue_read(16'h000a, 1'b1, 32'h0000_0052);
    queue_sweep(32'h0000_0052);
    wait_reads();
    wait_cycles(600);

    // core reset in mid-traffic, then a read in the first accepted lane cycle
    // The reset starts early in the data part of lane 0's frame, so that the
    // read falls in the same data part.
    wait (g_lane[0].position == MARK_WORDS + 8);
    @(negedge clk_core);
    core_reset(8);
    wait_lane_accept(0);
    queue_read(16'h0000, 1'b1, 32'h4653_4101);
    queue_sweep(32'h0000_0002);
    wait_reads();
    wait_cycles(500);

    // lane 2 reset in mid-traffic
    wait_lane_cycles(2, 1);
    lane_rst_n[2] = 1'b0;
    wait_lane_cycles(2, 10);
    lane_rst_n[2] = 1'b1;
    wait_lane_cycles(0, 1);
    queue_sweep(32'h0000_0002);
    wait_reads();
    wait_cycles(500);

    if (valid_seen != 4'hf) begin
      fail("smp_valid");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
