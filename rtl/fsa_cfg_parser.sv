module fsa_cfg_parser (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane0_running,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_ctl,
  input  logic        word_error,
  output logic        register_write,
  output logic        entry_write,
  output logic [15:0] write_addr,
  output logic [63:0] write_data,
  output logic        read_request,
  output logic [15:0] read_addr,
  output logic        abort_event
);

  localparam logic [3:0] CTL_CFG = 4'd4;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_ctl;
  logic        in_error;
  logic        in_packet;
  logic        intact;
  logic [3:0]  op;
  logic [3:0]  length;
  logic [3:0]  space;
  logic        zero_field;
  logic        good_read;
  logic        good_write_one;
  logic        good_write_two;
  logic        header_accept;
  logic        first_capture;
  logic        header_clk;
  logic        first_clk;
  logic [15:0] header_addr;
  logic        header_two;
  logic [31:0] first_data;

  // input register, words ignored while lane 0 is in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_ctl <= '0;
      in_error <= 1'b0;
    end else begin
      in_valid <= word_valid && lane0_running;
      in_data <= word_data;
      in_ctl <= word_ctl;
      in_error <= word_error;
    end
  end

  assign in_packet = in_valid && in_ctl == CTL_CFG;
  assign intact = in_packet && !in_error;

  // header checks
  assign op = in_data[31:28];
  assign length = in_data[27:24];
  assign zero_field = in_data[23:16] == 8'd0;
  assign space = in_data[15:12];
  assign good_read = op == OP_READ && length == 4'd0 && zero_field;
  assign good_write_one = op == OP_WRITE && length == 4'd1 && zero_field && space != 4'd1 && space != 4'd2;
  assign good_write_two = op == OP_WRITE && length == 4'd2 && zero_field && space != 4'd0 && !in_data[0];

  assign header_accept = state == IDLE && intact && (good_write_one || good_write_two);
  assign first_capture = state == FIRST && intact && header_two;

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      abort_event <= 1'b0;
    end else begin
      abort_event <= 1'b0;
      if (state != IDLE && !lane0_running) begin
        state <= IDLE;
        abort_event <= 1'b1;
      end else if (in_valid) begin
        case (state)
          IDLE: begin
            if (header_accept) begin
              state <= FIRST;
            end else if (in_packet && !(intact && good_read)) begin
              abort_event <= 1'b1;
            end
          end
          FIRST: begin
            if (!intact) begin
              state <= IDLE;
              abort_event <= 1'b1;
            end else if (header_two) begin
              state <= SECOND;
            end else begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
            abort_event <= !intact;
          end
        endcase
      end
    end
  end

  // header and first data word
  fsa_clkgate u_header_gate (
    .clk         (clk),
    .enable      (header_accept || rst),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst) begin
      header_addr <= '0;
      header_two <= 1'b0;
    end else begin
      header_addr <= in_data[15:0];
      header_two <= length == 4'd2;
    end
  end

  fsa_clkgate u_first_gate (
    .clk         (clk),
    .enable      (first_capture || rst),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (rst) begin
      first_data <= '0;
    end else begin
      first_data <= in_data;
    end
  end

  // commit on the last intact word
  assign register_write = state == FIRST && intact && !header_two && lane0_running;
  assign entry_write = state == SECOND && intact && lane0_running;
  assign write_addr = header_addr;
  assign write_data = state == SECOND ? {in_data, first_data} : {32'd0, in_data};

  assign read_request = state == IDLE && intact && good_read;
  assign read_addr = in_data[15:0];

endmodule
