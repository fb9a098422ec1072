// a history output register is clocked only while its SRAM is replayed, or in reset
module fsa_history_gate_check (
  input logic clk,
  input logic rst,
  input logic replay_busy,
  input logic replay_buffer,
  input logic history_clk0,
  input logic history_clk1
);

  bit started = 1'b0;
  longint pulses [2] = '{0, 0};
  longint expected [2] = '{0, 0};
  longint replayed [2] = '{0, 0};

  // the gate's enable is sampled at the edge that it passes
  always @(posedge clk) begin
    if (rst)
      started = 1'b1;
    if (started) begin
      for (int b = 0; b < 2; b++) begin
        if ((replay_busy && replay_buffer == 1'(b)) || rst)
          expected[b]++;
        if (replay_busy && replay_buffer == 1'(b))
          replayed[b]++;
      end
    end
  end

  always @(posedge history_clk0)
    if (started)
      pulses[0]++;

  always @(posedge history_clk1)
    if (started)
      pulses[1]++;

  final begin
    $display("GATE %m history 0: %0d pulses, %0d cycles of replay or reset, %0d of replay", pulses[0], expected[0],
             replayed[0]);
    $display("GATE %m history 1: %0d pulses, %0d cycles of replay or reset, %0d of replay", pulses[1], expected[1],
             replayed[1]);
    if (pulses[0] != expected[0] || pulses[1] != expected[1])
      $display("GATE FAIL %m");
  end

endmodule

bind fsa_corr fsa_history_gate_check u_history_gate_check (
  .clk           (clk),
  .rst           (rst),
  .replay_busy   (replay_busy),
  .replay_buffer (replay_buffer),
  .history_clk0  (history_clk0),
  .history_clk1  (history_clk1)
);
