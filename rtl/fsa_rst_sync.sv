module fsa_rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;
  logic hold;
  logic delay;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      hold <= 1'b0;
    end else begin
      meta <= 1'b1;
      hold <= meta;
    end
  end

  // plain flops keep the asynchronous clear away from synchronous reset inputs
  always_ff @(posedge clk) begin
    delay <= !hold;
    rst <= delay;
  end

endmodule
