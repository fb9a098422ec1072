module fsa_lane_write (
  input  logic        clk,
  input  logic        lane_rst,
  input  logic        rst,
  input  logic        run,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_ctl,
  input  logic [5:0]  read_gray,
  output logic        buffer_we,
  output logic [4:0]  buffer_addr,
  output logic [45:0] buffer_entry,
  output logic [5:0]  write_gray
);

  logic [31:0] in_data;
  logic [3:0]  in_ctl;
  logic [7:0]  sequence_count;
  logic [5:0]  write_ptr;
  logic [5:0]  write_ptr_next;
  logic        full;
  logic        parity_low;
  logic        parity_high;

  // input registers
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      in_data <= '0;
      in_ctl <= '0;
    end else begin
      in_data <= lane_data;
      in_ctl <= lane_ctl;
    end
  end

  // sequence count, dropped words included
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
    end else if (run) begin
      sequence_count <= sequence_count + 8'd1;
    end
  end

  // entry
  assign parity_low = ^in_data[15:0];
  assign parity_high = ^{in_data[31:16], in_ctl, sequence_count};
  assign buffer_entry = {parity_high, parity_low, sequence_count, in_ctl, in_data};

  // full and write
  assign full = write_gray == {~read_gray[5:4], read_gray[3:0]};
  assign buffer_we = run && !full;
  assign buffer_addr = write_ptr[4:0];
  assign write_ptr_next = write_ptr + {5'd0, buffer_we};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

endmodule
