module fsa_lane (
  input  logic        rclk,
  input  logic        lane_rst_n,
  input  logic        rst_n,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_ctl,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot,
  input  logic        pop,
  input  logic        hunt,
  input  logic [9:0]  frame_len,
  output logic        head_pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [3:0]  head_ctl,
  output logic        head_error,
  output logic        head_stray,
  output logic [5:0]  fill,
  output logic        running,
  output logic        parity_event,
  output logic        gap_event
);

  logic        write_lane_rst;
  logic        write_core_rst;
  logic        write_rst;
  logic        write_flag;
  logic        write_run;
  logic        read_flag_synced;
  logic [5:0]  read_gray_synced;
  logic        read_lane_rst;
  logic        read_rst;
  logic        read_flag;
  logic        write_flag_synced;
  logic [5:0]  write_gray_synced;
  logic        buffer_we;
  logic [4:0]  buffer_waddr;
  logic [45:0] buffer_wdata;
  logic [5:0]  write_gray;
  logic        buffer_re;
  logic [4:0]  buffer_raddr;
  logic [45:0] buffer_rdata;
  logic [5:0]  read_gray;

  // write side resets
  fsa_rst_sync u_write_lane_rst (
    .clk         (rclk),
    .rst_n_async (lane_rst_n),
    .rst         (write_lane_rst)
  );

  fsa_rst_sync u_write_core_rst (
    .clk         (rclk),
    .rst_n_async (rst_n),
    .rst         (write_core_rst)
  );

  assign write_rst = write_lane_rst || write_core_rst;

  // read side resets
  fsa_rst_sync u_read_lane_rst (
    .clk         (clk),
    .rst_n_async (lane_rst_n),
    .rst         (read_lane_rst)
  );

  assign read_rst = read_lane_rst || rst;

  // restart handshake
  fsa_lane_restart u_write_restart (
    .clk       (rclk),
    .rst       (write_rst),
    .peer_flag (read_flag_synced),
    .flag      (write_flag),
    .run       (write_run)
  );

  fsa_lane_restart u_read_restart (
    .clk       (clk),
    .rst       (read_rst),
    .peer_flag (write_flag_synced),
    .flag      (read_flag),
    .run       (running)
  );

  fsa_sync #(.WIDTH(1)) u_read_flag_sync (
    .clk (rclk),
    .d   (read_flag),
    .q   (read_flag_synced)
  );

  fsa_sync #(.WIDTH(1)) u_write_flag_sync (
    .clk (clk),
    .d   (write_flag),
    .q   (write_flag_synced)
  );

  // gray pointers
  fsa_sync #(.WIDTH(6)) u_read_gray_sync (
    .clk (rclk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  fsa_sync #(.WIDTH(6)) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  fsa_lane_write u_write (
    .clk          (rclk),
    .lane_rst     (write_lane_rst),
    .rst          (write_rst),
    .run          (write_run),
    .lane_data    (lane_data),
    .lane_ctl     (lane_ctl),
    .read_gray    (read_gray_synced),
    .buffer_we    (buffer_we),
    .buffer_addr  (buffer_waddr),
    .buffer_entry (buffer_wdata),
    .write_gray   (write_gray)
  );

  fsa_rf_32x46 u_buffer (
    .wclk  (rclk),
    .we    (buffer_we),
    .waddr (buffer_waddr),
    .wdata (buffer_wdata),
    .rclk  (clk),
    .re    (buffer_re),
    .raddr (buffer_raddr),
    .rdata (buffer_rdata)
  );

  fsa_lane_read u_read (
    .clk          (clk),
    .rst          (read_rst),
    .scan_en      (scan_en),
    .run          (running),
    .write_gray   (write_gray_synced),
    .buffer_rdata (buffer_rdata),
    .pop          (pop),
    .hunt         (hunt),
    .frame_len    (frame_len),
    .buffer_re    (buffer_re),
    .buffer_addr  (buffer_raddr),
    .read_gray    (read_gray),
    .head_pop     (head_pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_ctl     (head_ctl),
    .head_error   (head_error),
    .head_stray   (head_stray),
    .fill         (fill),
    .parity_event (parity_event),
    .gap_event    (gap_event)
  );

endmodule
