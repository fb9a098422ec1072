module fsa_loop (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       lag_valid,
  input  logic [3:0][15:0] lag,
  input  logic [3:0][1:0]  lane_sel,
  input  logic [3:0]       kp,
  input  logic [3:0]       ki,
  input  logic [3:0]       phase_en,
  input  logic [3:0][3:0]  phase_shift,
  output logic [3:0]       delay_valid,
  output logic [3:0][12:0] delay,
  output logic [3:0]       step_valid,
  output logic [3:0][31:0] phase_step,
  output logic [3:0][12:0] delay_word,
  output logic [3:0][17:0] integrator
);

  for (genvar k = 0; k < 4; k++) begin : g_bank
    fsa_loop_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .estimate_valid (lag_valid[lane_sel[k]]),
      .estimate       (lag[lane_sel[k]]),
      .kp             (kp),
      .ki             (ki),
      .phase_en       (phase_en[k]),
      .phase_shift    (phase_shift[k]),
      .delay_valid    (delay_valid[k]),
      .delay          (delay[k]),
      .step_valid     (step_valid[k]),
      .phase_step     (phase_step[k]),
      .delay_word     (delay_word[k]),
      .integrator     (integrator[k])
    );
  end

endmodule
