module ICGx1_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      latched <= ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule

module INVx1_ASAP7_75t_SL (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_SL (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
