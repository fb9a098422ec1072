module fsa_top #(
  parameter int INTERP_TAPS = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        rclk0,
  input  logic        rclk1,
  input  logic        rclk2,
  input  logic        rclk3,
  input  logic        lane0_rst_n,
  input  logic        lane1_rst_n,
  input  logic        lane2_rst_n,
  input  logic        lane3_rst_n,
  input  logic [31:0] lane0_data,
  input  logic [3:0]  lane0_ctl,
  input  logic [31:0] lane1_data,
  input  logic [3:0]  lane1_ctl,
  input  logic [31:0] lane2_data,
  input  logic [3:0]  lane2_ctl,
  input  logic [31:0] lane3_data,
  input  logic [3:0]  lane3_ctl,

  input  logic        frame_tick,

  output logic [13:0] smp0_i,
  output logic [13:0] smp0_q,
  output logic [13:0] smp1_i,
  output logic [13:0] smp1_q,
  output logic [13:0] smp2_i,
  output logic [13:0] smp2_q,
  output logic [13:0] smp3_i,
  output logic [13:0] smp3_q,
  output logic [3:0]  smp_valid,

  output logic [31:0] sts_data,
  output logic        sts_valid,

  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in is connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // clock roots
  logic clk;
  logic lane0_clk;
  logic lane1_clk;
  logic lane2_clk;
  logic lane3_clk;

  fsa_clkmux u_core_clkmux (
    .clk_func (clk_core),
    .clk_scan (clk_scan),
    .select   (test_mode),
    .clk_out  (clk)
  );

  fsa_clkmux u_lane0_clkmux (
    .clk_func (rclk0),
    .clk_scan (clk_scan),
    .select   (test_mode),
    .clk_out  (lane0_clk)
  );

  fsa_clkmux u_lane1_clkmux (
    .clk_func (rclk1),
    .clk_scan (clk_scan),
    .select   (test_mode),
    .clk_out  (lane1_clk)
  );

  fsa_clkmux u_lane2_clkmux (
    .clk_func (rclk2),
    .clk_scan (clk_scan),
    .select   (test_mode),
    .clk_out  (lane2_clk)
  );

  fsa_clkmux u_lane3_clkmux (
    .clk_func (rclk3),
    .clk_scan (clk_scan),
    .select   (test_mode),
    .clk_out  (lane3_clk)
  );

  // core reset
  logic core_rst;

  fsa_rst_sync u_core_rst (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (core_rst)
  );

  // local timebase
  logic       frame_start;
  logic       slot;
  logic [9:0] frame_slot;

  fsa_seq u_seq (
    .clk         (clk),
    .rst         (core_rst),
    .frame_tick  (frame_tick),
    .frame_start (frame_start),
    .slot        (slot),
    .frame_slot  (frame_slot)
  );

  // lane front ends
  logic [3:0]       pop;
  logic [3:0]       hunt;
  // only lane 0 pops are used, by the parser
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       head_pop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       head_valid;
  logic [3:0][31:0] head_data;
  logic [3:0][3:0]  head_ctl;
  // only lane 0 error marks are used, by the parser
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       head_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       head_stray;
  logic [3:0][5:0]  fill;
  logic [3:0]       running;
  logic [9:0]       frame_len;
  logic [3:0]       parity_event;
  logic [3:0]       gap_event;

  fsa_lane u_lane0 (
    .rclk         (lane0_clk),
    .lane_rst_n   (lane0_rst_n),
    .rst_n        (rst_n),
    .lane_data    (lane0_data),
    .lane_ctl     (lane0_ctl),
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .slot         (slot),
    .pop          (pop[0]),
    .hunt         (hunt[0]),
    .frame_len    (frame_len),
    .head_pop     (head_pop[0]),
    .head_valid   (head_valid[0]),
    .head_data    (head_data[0]),
    .head_ctl     (head_ctl[0]),
    .head_error   (head_error[0]),
    .head_stray   (head_stray[0]),
    .fill         (fill[0]),
    .running      (running[0]),
    .parity_event (parity_event[0]),
    .gap_event    (gap_event[0])
  );

  fsa_lane u_lane1 (
    .rclk         (lane1_clk),
    .lane_rst_n   (lane1_rst_n),
    .rst_n        (rst_n),
    .lane_data    (lane1_data),
    .lane_ctl     (lane1_ctl),
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .slot         (slot),
    .pop          (pop[1]),
    .hunt         (hunt[1]),
    .frame_len    (frame_len),
    .head_pop     (head_pop[1]),
    .head_valid   (head_valid[1]),
    .head_data    (head_data[1]),
    .head_ctl     (head_ctl[1]),
    .head_error   (head_error[1]),
    .head_stray   (head_stray[1]),
    .fill         (fill[1]),
    .running      (running[1]),
    .parity_event (parity_event[1]),
    .gap_event    (gap_event[1])
  );

  fsa_lane u_lane2 (
    .rclk         (lane2_clk),
    .lane_rst_n   (lane2_rst_n),
    .rst_n        (rst_n),
    .lane_data    (lane2_data),
    .lane_ctl     (lane2_ctl),
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .slot         (slot),
    .pop          (pop[2]),
    .hunt         (hunt[2]),
    .frame_len    (frame_len),
    .head_pop     (head_pop[2]),
    .head_valid   (head_valid[2]),
    .head_data    (head_data[2]),
    .head_ctl     (head_ctl[2]),
    .head_error   (head_error[2]),
    .head_stray   (head_stray[2]),
    .fill         (fill[2]),
    .running      (running[2]),
    .parity_event (parity_event[2]),
    .gap_event    (gap_event[2])
  );

  fsa_lane u_lane3 (
    .rclk         (lane3_clk),
    .lane_rst_n   (lane3_rst_n),
    .rst_n        (rst_n),
    .lane_data    (lane3_data),
    .lane_ctl     (lane3_ctl),
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .slot         (slot),
    .pop          (pop[3]),
    .hunt         (hunt[3]),
    .frame_len    (frame_len),
    .head_pop     (head_pop[3]),
    .head_valid   (head_valid[3]),
    .head_data    (head_data[3]),
    .head_ctl     (head_ctl[3]),
    .head_error   (head_error[3]),
    .head_stray   (head_stray[3]),
    .fill         (fill[3]),
    .running      (running[3]),
    .parity_event (parity_event[3]),
    .gap_event    (gap_event[3])
  );

  // deskew
  logic [3:0] lane_en;
  logic [3:0] take;
  logic [3:0] member;
  logic       realign_event;
  // the status shows membership per lane instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic       aligned;
  /* verilator lint_on UNUSEDSIGNAL */

  fsa_deskew u_deskew (
    .clk           (clk),
    .rst           (core_rst),
    .slot          (slot),
    .lane_en       (lane_en),
    .running       (running),
    .head_valid    (head_valid),
    .head_ctl      (head_ctl),
    .head_stray    (head_stray),
    .fill          (fill),
    .gap_event     (gap_event),
    .pop           (pop),
    .hunt          (hunt),
    .take          (take),
    .member        (member),
    .aligned       (aligned),
    .realign_event (realign_event)
  );

  // correlators
  logic [30:0]      seed;
  logic [7:0]       mark_len;
  logic [5:0]       thresh;
  logic [3:0]       lag_valid;
  logic [3:0][15:0] lag;
  logic [3:0][1:0]  lane_state;
  logic [3:0][15:0] peak;
  logic [3:0]       window_last;

  fsa_corr u_corr0 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .lane_reset  (!running[0] || !lane_en[0]),
    .word_valid  (take[0]),
    .word_data   (head_data[0]),
    .word_ctl    (head_ctl[0]),
    .seed        (seed),
    .mark_len    (mark_len),
    .thresh      (thresh),
    .lag_valid   (lag_valid[0]),
    .lag         (lag[0]),
    .state       (lane_state[0]),
    .peak        (peak[0]),
    .window_last (window_last[0])
  );

  fsa_corr u_corr1 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .lane_reset  (!running[1] || !lane_en[1]),
    .word_valid  (take[1]),
    .word_data   (head_data[1]),
    .word_ctl    (head_ctl[1]),
    .seed        (seed),
    .mark_len    (mark_len),
    .thresh      (thresh),
    .lag_valid   (lag_valid[1]),
    .lag         (lag[1]),
    .state       (lane_state[1]),
    .peak        (peak[1]),
    .window_last (window_last[1])
  );

  fsa_corr u_corr2 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .lane_reset  (!running[2] || !lane_en[2]),
    .word_valid  (take[2]),
    .word_data   (head_data[2]),
    .word_ctl    (head_ctl[2]),
    .seed        (seed),
    .mark_len    (mark_len),
    .thresh      (thresh),
    .lag_valid   (lag_valid[2]),
    .lag         (lag[2]),
    .state       (lane_state[2]),
    .peak        (peak[2]),
    .window_last (window_last[2])
  );

  fsa_corr u_corr3 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .lane_reset  (!running[3] || !lane_en[3]),
    .word_valid  (take[3]),
    .word_data   (head_data[3]),
    .word_ctl    (head_ctl[3]),
    .seed        (seed),
    .mark_len    (mark_len),
    .thresh      (thresh),
    .lag_valid   (lag_valid[3]),
    .lag         (lag[3]),
    .state       (lane_state[3]),
    .peak        (peak[3]),
    .window_last (window_last[3])
  );

  // loop controller
  logic [3:0][1:0]  lane_sel;
  logic [3:0]       kp;
  logic [3:0]       ki;
  logic [3:0]       phase_en;
  logic [3:0][3:0]  phase_shift;
  logic [3:0]       delay_valid;
  logic [3:0][12:0] delay;
  logic [3:0]       step_valid;
  logic [3:0][31:0] phase_step;
  logic [3:0][12:0] delay_word;
  logic [3:0][17:0] integrator;

  fsa_loop u_loop (
    .clk         (clk),
    .rst         (core_rst),
    .lag_valid   (lag_valid),
    .lag         (lag),
    .lane_sel    (lane_sel),
    .kp          (kp),
    .ki          (ki),
    .phase_en    (phase_en),
    .phase_shift (phase_shift),
    .delay_valid (delay_valid),
    .delay       (delay),
    .step_valid  (step_valid),
    .phase_step  (phase_step),
    .delay_word  (delay_word),
    .integrator  (integrator)
  );

  // configuration
  logic [3:0]       bank_en;
  logic             nco_sync;
  logic [3:0][31:0] freq;
  logic [3:0]       table_we;
  logic [6:0]       table_addr;
  logic [63:0]      table_wdata;
  logic [3:0]       coef_we;
  logic [7:0]       coef_addr;
  logic [63:0]      coef_wdata;

  fsa_cfg u_cfg (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .lane0_running       (running[0]),
    .word_valid          (head_pop[0]),
    .word_data           (head_data[0]),
    .word_ctl            (head_ctl[0]),
    .word_error          (head_error[0]),
    .lane_state          (lane_state),
    .member              (member),
    .take                (take),
    .head_ctl            (head_ctl),
    .frame_slot          (frame_slot),
    .peak                (peak),
    .lag                 (lag),
    .lag_valid           (lag_valid),
    .delay_word          (delay_word),
    .integrator          (integrator),
    .parity_event        (parity_event),
    .gap_event           (gap_event),
    .realign_event       (realign_event),
    .lane_en             (lane_en),
    .bank_en             (bank_en),
    .nco_sync            (nco_sync),
    .frame_len           (frame_len),
    .mark_len            (mark_len),
    .seed                (seed),
    .kp                  (kp),
    .ki                  (ki),
    .thresh              (thresh),
    .lane_sel            (lane_sel),
    .phase_en            (phase_en),
    .phase_shift         (phase_shift),
    .freq                (freq),
    .table_we            (table_we),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .coef_we             (coef_we),
    .coef_addr           (coef_addr),
    .coef_wdata          (coef_wdata),
    .sts_data            (sts_data),
    .sts_valid           (sts_valid)
  );

  // NCO banks
  logic [3:0][13:0] sample_i;
  logic [3:0][13:0] sample_q;
  logic             sync;

  assign sync = nco_sync && frame_start;

  fsa_nco u_nco0 (
    .clk         (clk),
    .rst         (core_rst),
    .freq        (freq[0]),
    .step_valid  (step_valid[0]),
    .phase_step  (phase_step[0]),
    .sync        (sync),
    .table_we    (table_we[0]),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .sample_i    (sample_i[0]),
    .sample_q    (sample_q[0])
  );

  fsa_nco u_nco1 (
    .clk         (clk),
    .rst         (core_rst),
    .freq        (freq[1]),
    .step_valid  (step_valid[1]),
    .phase_step  (phase_step[1]),
    .sync        (sync),
    .table_we    (table_we[1]),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .sample_i    (sample_i[1]),
    .sample_q    (sample_q[1])
  );

  fsa_nco u_nco2 (
    .clk         (clk),
    .rst         (core_rst),
    .freq        (freq[2]),
    .step_valid  (step_valid[2]),
    .phase_step  (phase_step[2]),
    .sync        (sync),
    .table_we    (table_we[2]),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .sample_i    (sample_i[2]),
    .sample_q    (sample_q[2])
  );

  fsa_nco u_nco3 (
    .clk         (clk),
    .rst         (core_rst),
    .freq        (freq[3]),
    .step_valid  (step_valid[3]),
    .phase_step  (phase_step[3]),
    .sync        (sync),
    .table_we    (table_we[3]),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .sample_i    (sample_i[3]),
    .sample_q    (sample_q[3])
  );

  // interpolators
  logic [3:0] applied;

  fsa_interp #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_interp0 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bank_en       (bank_en[0]),
    .sample_i      (sample_i[0]),
    .sample_q      (sample_q[0]),
    .delay_valid   (delay_valid[0]),
    .delay         (delay[0]),
    .coef_we       (coef_we[0]),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .table_written (table_we[0]),
    .smp_i         (smp0_i),
    .smp_q         (smp0_q),
    .smp_valid     (smp_valid[0]),
    .applied       (applied[0])
  );

  fsa_interp #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_interp1 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bank_en       (bank_en[1]),
    .sample_i      (sample_i[1]),
    .sample_q      (sample_q[1]),
    .delay_valid   (delay_valid[1]),
    .delay         (delay[1]),
    .coef_we       (coef_we[1]),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .table_written (table_we[1]),
    .smp_i         (smp1_i),
    .smp_q         (smp1_q),
    .smp_valid     (smp_valid[1]),
    .applied       (applied[1])
  );

  fsa_interp #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_interp2 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bank_en       (bank_en[2]),
    .sample_i      (sample_i[2]),
    .sample_q      (sample_q[2]),
    .delay_valid   (delay_valid[2]),
    .delay         (delay[2]),
    .coef_we       (coef_we[2]),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .table_written (table_we[2]),
    .smp_i         (smp2_i),
    .smp_q         (smp2_q),
    .smp_valid     (smp_valid[2]),
    .applied       (applied[2])
  );

  fsa_interp #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_interp3 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bank_en       (bank_en[3]),
    .sample_i      (sample_i[3]),
    .sample_q      (sample_q[3]),
    .delay_valid   (delay_valid[3]),
    .delay         (delay[3]),
    .coef_we       (coef_we[3]),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .table_written (table_we[3]),
    .smp_i         (smp3_i),
    .smp_q         (smp3_q),
    .smp_valid     (smp_valid[3]),
    .applied       (applied[3])
  );

  // scan chains
  assign scan_out = 16'd0;

  // loop latency check
  // The count starts when the window's last marker word reaches the
  // correlator, three cycles after it left the read register, and a window
  // with no estimate within 40 cycles is dropped.
  for (genvar k = 0; k < 4; k++) begin : g_loop_latency
    logic [1:0] lane;
    logic       open;
    logic       estimate_seen;
    logic       estimate;
    logic       done;
    logic [5:0] age;

    assign lane = lane_sel[k];
    assign estimate = estimate_seen || lag_valid[lane];
    assign done = estimate && (applied[k] || age + 6'd3 > 6'd32);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        open <= 1'b0;
        estimate_seen <= 1'b0;
        age <= 6'd0;
      end else if (window_last[lane]) begin
        open <= 1'b1;
        estimate_seen <= 1'b0;
        age <= 6'd1;
      end else if (open) begin
        open <= !done && age < 6'd40;
        estimate_seen <= estimate;
        age <= age + 6'd1;
      end
    end

    // rst_n keeps the check quiet until the reset has reached every register
    always @(posedge clk) begin
      if (rst_n && !core_rst && open && estimate) begin
        assert (age + 6'd3 <= 6'd32)
          else $error("bank %0d: no delay word applied within 32 cycles of the window end", k);
      end
    end
  end

endmodule
