module fsa_lane_restart (
  input  logic clk,
  input  logic rst,
  input  logic peer_flag,
  output logic flag,
  output logic run
);

  logic [2:0] count;
  logic       reset_last;
  logic       peer_low_seen;

  // own flag, low for eight cycles after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      flag <= 1'b0;
    end else if (!flag) begin
      count <= count + 3'd1;
      flag <= count == 3'd7;
    end
  end

  // peer flag low since own reset began
  always_ff @(posedge clk) begin
    reset_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst && !reset_last) begin
      peer_low_seen <= !peer_flag;
    end else if (!peer_flag) begin
      peer_low_seen <= 1'b1;
    end
  end

  // run drops as soon as the peer flag falls, ahead of the own reset
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else begin
      run <= flag && peer_low_seen && peer_flag;
    end
  end

endmodule
