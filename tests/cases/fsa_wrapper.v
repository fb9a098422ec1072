module fsa_wrapper (
  clk_core,
  rst_n,
  rclk,
  lane_rst_n,
  lane0_data,
  lane0_ctl,
  lane1_data,
  lane1_ctl,
  lane2_data,
  lane2_ctl,
  lane3_data,
  lane3_ctl,
  frame_tick,
  smp0_i,
  smp0_q,
  smp1_i,
  smp1_q,
  smp2_i,
  smp2_q,
  smp3_i,
  smp3_q,
  smp_valid,
  sts_data,
  sts_valid,
  clk_scan,
  test_mode,
  scan_en,
  scan_in,
  scan_out
);
  input clk_core;
  input rst_n;
  input [3:0] rclk;
  input [3:0] lane_rst_n;
  input [31:0] lane0_data;
  input [3:0] lane0_ctl;
  input [31:0] lane1_data;
  input [3:0] lane1_ctl;
  input [31:0] lane2_data;
  input [3:0] lane2_ctl;
  input [31:0] lane3_data;
  input [3:0] lane3_ctl;
  input frame_tick;
  output [13:0] smp0_i;
  output [13:0] smp0_q;
  output [13:0] smp1_i;
  output [13:0] smp1_q;
  output [13:0] smp2_i;
  output [13:0] smp2_q;
  output [13:0] smp3_i;
  output [13:0] smp3_q;
  output [3:0] smp_valid;
  output [31:0] sts_data;
  output sts_valid;
  input clk_scan;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  fsa_top u_fsa (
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
    .lane0_data(lane0_data),
    .lane0_ctl(lane0_ctl),
    .lane1_data(lane1_data),
    .lane1_ctl(lane1_ctl),
    .lane2_data(lane2_data),
    .lane2_ctl(lane2_ctl),
    .lane3_data(lane3_data),
    .lane3_ctl(lane3_ctl),
    .frame_tick(frame_tick),
    .smp0_i(smp0_i),
    .smp0_q(smp0_q),
    .smp1_i(smp1_i),
    .smp1_q(smp1_q),
    .smp2_i(smp2_i),
    .smp2_q(smp2_q),
    .smp3_i(smp3_i),
    .smp3_q(smp3_q),
    .smp_valid(smp_valid),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
