module fsa_clkmux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // the kit has no mux cell, so the mux is an inverter and an AO22
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_SL u_inv (
    .Y (select_n),
    .A (select)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_SL u_ao22 (
    .Y  (clk_out),
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select)
  );

endmodule
