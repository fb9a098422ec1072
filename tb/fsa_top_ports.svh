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
