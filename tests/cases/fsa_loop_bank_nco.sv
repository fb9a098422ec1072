// the bank's phase step is data under step_valid, so the proof takes it where the NCO adds it
module fsa_loop_bank_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        estimate_valid,
  input  logic [15:0] estimate,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic        phase_en,
  input  logic [3:0]  phase_shift,
  input  logic [31:0] freq,
  input  logic        sync,
  input  logic        table_we,
  input  logic [6:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic        delay_valid,
  output logic [12:0] delay,
  output logic [12:0] delay_word,
  output logic [17:0] integrator,
  output logic [13:0] sample_i,
  output logic [13:0] sample_q
);

  logic        step_valid;
  logic [31:0] phase_step;

  fsa_loop_bank u_bank (
    .clk            (clk),
    .rst            (rst),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .kp             (kp),
    .ki             (ki),
    .phase_en       (phase_en),
    .phase_shift    (phase_shift),
    .delay_valid    (delay_valid),
    .delay          (delay),
    .step_valid     (step_valid),
    .phase_step     (phase_step),
    .delay_word     (delay_word),
    .integrator     (integrator)
  );

  fsa_nco u_nco (
    .clk         (clk),
    .rst         (rst),
    .freq        (freq),
    .step_valid  (step_valid),
    .phase_step  (phase_step),
    .sync        (sync),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .sample_i    (sample_i),
    .sample_q    (sample_q)
  );

endmodule
