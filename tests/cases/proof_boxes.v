// gated registers are moved to the core clock with the gate's enable, so the gate keeps its enable in a wire
module fsa_clkgate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);
  (* keep *) wire open_now = enable | test_enable;
  proof_gated_clock u_clock (
    .clk  (clk),
    .gclk (gclk)
  );
endmodule

(* blackbox *)
module proof_gated_clock (
  input  clk,
  output gclk
);
endmodule

(* blackbox *)
module fsa_sram_256x64 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);
endmodule

(* blackbox *)
module fsa_sram_128x64 (
  input         clk,
  input         ce,
  input         we,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);
endmodule
