module fsa_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] freq,
  input  logic        step_valid,
  input  logic [31:0] phase_step,
  input  logic        sync,
  input  logic        table_we,
  input  logic [6:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic [13:0] sample_i,
  output logic [13:0] sample_q
);

  // phase accumulator
  logic [31:0] phase;
  logic [31:0] step;

  assign step = step_valid ? phase_step : 32'd0;

  always_ff @(posedge clk) begin
    if (rst || sync) begin
      phase <= 32'd0;
    end else begin
      phase <= phase + freq + step;
    end
  end

  // table port
  logic [6:0]  table_port_addr;
  logic [13:0] entry_i;
  logic [13:0] entry_q;
  logic [1:0]  unused_gap;
  logic [33:0] unused_upper;

  assign table_port_addr = table_we ? table_addr : phase[31:25];

  fsa_sram_128x64 u_table (
    .clk   (clk),
    .ce    (1'b1),
    .we    (table_we),
    .addr  (table_port_addr),
    .wdata (table_wdata),
    .rdata ({unused_upper, entry_q, unused_gap, entry_i})
  );

  // sample register
  always_ff @(posedge clk) begin
    sample_i <= entry_i;
    sample_q <= entry_q;
  end

endmodule
