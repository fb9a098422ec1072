module fsa_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       frame_tick,
  output logic       frame_start,
  output logic       slot,
  output logic [9:0] frame_slot
);

  logic tick_in;
  logic tick_last;

  // frame tick edge
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_in <= 1'b0;
      tick_last <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      tick_in <= frame_tick;
      tick_last <= tick_in;
      frame_start <= tick_in && !tick_last;
    end
  end

  // slot phase
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  // slots since the frame start
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_slot <= '0;
    end else if (frame_start) begin
      frame_slot <= '0;
    end else if (slot && frame_slot != 10'd1023) begin
      frame_slot <= frame_slot + 10'd1;
    end
  end

endmodule
