module fsa_cfg (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lane0_running,
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  input  logic [3:0]   word_ctl,
  input  logic         word_error,
  input  logic [3:0]   take,
  input  logic [15:0]  head_ctl,
  input  logic [9:0]   frame_slot,
  input  logic [7:0]   lane_state,
  input  logic [3:0]   member,
  input  logic [63:0]  peak,
  input  logic [63:0]  lag,
  input  logic [3:0]   lag_valid,
  input  logic [51:0]  delay_word,
  input  logic [71:0]  integrator,
  input  logic [3:0]   parity_event,
  input  logic [3:0]   gap_event,
  input  logic         realign_event,
  output logic [3:0]   lane_en,
  output logic [3:0]   bank_en,
  output logic         nco_sync,
  output logic [9:0]   frame_len,
  output logic [7:0]   mark_len,
  output logic [30:0]  seed,
  output logic [3:0]   kp,
  output logic [3:0]   ki,
  output logic [5:0]   thresh,
  output logic [7:0]   lane_sel,
  output logic [3:0]   phase_en,
  output logic [15:0]  phase_shift,
  output logic [127:0] freq,
  output logic [3:0]   table_we,
  output logic [6:0]   table_addr,
  output logic [63:0]  table_wdata,
  output logic [3:0]   coef_we,
  output logic [7:0]   coef_addr,
  output logic [63:0]  coef_wdata,
  output logic [31:0]  sts_data,
  output logic         sts_valid
);

  localparam logic [31:0] BLOCK_ID = 32'h4653_4101;
  localparam logic [3:0] CTL_FRAME = 4'd1;

  logic        register_write;
  logic        entry_write;
  logic [15:0] write_addr;
  logic [63:0] write_data;
  logic        read_request;
  logic [15:0] read_addr;
  logic        abort_event;
  logic        register_space;
  logic [4:0]  write_index;
  logic        register_clk;
  logic        bus_clk;
  logic        status_clk;
  logic [2:0]  entry_bank;
  logic [3:0]  entry_banks;
  logic        table_space;
  logic        coef_space;
  logic [7:0]  bus_index;
  logic [63:0] bus_data;
  logic        read_pending;
  logic        read_register;
  logic [4:0]  read_index;
  logic [31:0] read_word;
  logic [3:0]  status_read;
  logic [3:0]  overflow_seen;
  logic [9:0]  frame_slot_at [4];
  logic [15:0] lag_last [4];
  logic [3:0]  lag_seen;
  logic [7:0]  abort_count;
  logic [7:0]  parity_count;
  logic [7:0]  gap_count;
  logic [7:0]  realign_count;
  logic [2:0]  parity_sum;
  logic [2:0]  gap_sum;
  logic [8:0]  parity_total;
  logic [8:0]  gap_total;

  fsa_cfg_parser u_parser (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane0_running  (lane0_running),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_ctl       (word_ctl),
    .word_error     (word_error),
    .register_write (register_write),
    .entry_write    (entry_write),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .read_request   (read_request),
    .read_addr      (read_addr),
    .abort_event    (abort_event)
  );

  // control registers
  assign register_space = write_addr[15:5] == 11'd0;
  assign write_index = write_addr[4:0];

  fsa_clkgate u_register_gate (
    .clk         (clk),
    .enable      (register_write || rst),
    .test_enable (scan_en),
    .gclk        (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      lane_en <= 4'hf;
      bank_en <= 4'hf;
      nco_sync <= 1'b0;
      frame_len <= 10'd128;
      mark_len <= 8'd32;
      seed <= 31'h2AC3_E5F1;
      kp <= 4'd1;
      ki <= 4'd4;
      thresh <= 6'd20;
      for (int k = 0; k < 4; k++) begin
        lane_sel[2 * k +: 2] <= 2'(k);
        phase_en[k] <= 1'b0;
        phase_shift[4 * k +: 4] <= '0;
        freq[32 * k +: 32] <= '0;
      end
    end else if (register_space) begin
      case (write_index)
        5'h01: begin
          lane_en <= write_data[3:0];
          bank_en <= write_data[7:4];
          nco_sync <= write_data[8];
        end
        5'h02: begin
          frame_len <= write_data[9:0];
          mark_len <= write_data[23:16];
        end
        5'h03: begin
          seed <= write_data[30:0];
        end
        5'h04: begin
          kp <= write_data[3:0];
          ki <= write_data[7:4];
          thresh <= write_data[13:8];
        end
        5'h08, 5'h09, 5'h0a, 5'h0b: begin
          for (int k = 0; k < 4; k++) begin
            if (write_index[1:0] == 2'(k)) begin
              lane_sel[2 * k +: 2] <= write_data[1:0];
              phase_en[k] <= write_data[2];
              phase_shift[4 * k +: 4] <= write_data[7:4];
            end
          end
        end
        5'h0c, 5'h0d, 5'h0e, 5'h0f: begin
          for (int k = 0; k < 4; k++) begin
            if (write_index[1:0] == 2'(k)) begin
              freq[32 * k +: 32] <= write_data[31:0];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // table and coefficient bus, bank 4 writes all four
  assign entry_bank = write_addr[11:9];
  assign table_space = write_addr[15:12] == 4'd1 && !write_addr[8];
  assign coef_space = write_addr[15:12] == 4'd2;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_banks[k] = entry_bank == 3'(k) || entry_bank == 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_we <= '0;
      coef_we <= '0;
    end else begin
      table_we <= entry_write && table_space ? entry_banks : 4'd0;
      coef_we <= entry_write && coef_space ? entry_banks : 4'd0;
    end
  end

  fsa_clkgate u_bus_gate (
    .clk         (clk),
    .enable      (entry_write || rst),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (rst) begin
      bus_index <= '0;
      bus_data <= '0;
    end else begin
      bus_index <= write_addr[8:1];
      bus_data <= write_data;
    end
  end

  assign table_addr = bus_index[6:0];
  assign coef_addr = bus_index;
  assign table_wdata = bus_data;
  assign coef_wdata = bus_data;

  // lane status captures
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        frame_slot_at[k] <= '0;
      end
      overflow_seen <= '0;
      lag_seen <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (take[k] && head_ctl[4 * k +: 4] == CTL_FRAME) begin
          frame_slot_at[k] <= frame_slot;
        end
      end
      overflow_seen <= gap_event | (overflow_seen & ~status_read);
      lag_seen <= lag_seen | lag_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lag
    logic        lag_clk;
    logic [15:0] last;

    fsa_clkgate u_lag_gate (
      .clk         (clk),
      .enable      (lag_valid[k] || rst),
      .test_enable (scan_en),
      .gclk        (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
      if (rst) begin
        last <= '0;
      end else begin
        last <= lag[16 * k +: 16];
      end
    end

    assign lag_last[k] = last;
  end

  // error counters
  assign parity_sum = 3'(parity_event[0]) + 3'(parity_event[1]) + 3'(parity_event[2]) + 3'(parity_event[3]);
  assign gap_sum = 3'(gap_event[0]) + 3'(gap_event[1]) + 3'(gap_event[2]) + 3'(gap_event[3]);
  assign parity_total = {1'b0, parity_count} + {6'd0, parity_sum};
  assign gap_total = {1'b0, gap_count} + {6'd0, gap_sum};

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_count <= '0;
      parity_count <= '0;
      gap_count <= '0;
      realign_count <= '0;
    end else begin
      if (abort_event && abort_count != 8'hff) begin
        abort_count <= abort_count + 8'd1;
      end
      parity_count <= parity_total[8] ? 8'hff : parity_total[7:0];
      gap_count <= gap_total[8] ? 8'hff : gap_total[7:0];
      if (realign_event && realign_count != 8'hff) begin
        realign_count <= realign_count + 8'd1;
      end
    end
  end

  // reads, answered three cycles after the header reaches the parser
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_register <= 1'b0;
      read_index <= '0;
    end else begin
      read_pending <= read_request;
      read_register <= read_addr[15:5] == 11'd0;
      read_index <= read_addr[4:0];
    end
  end

  always_comb begin
    read_word = '0;
    if (read_register) begin
      case (read_index)
        5'h00: read_word = BLOCK_ID;
        5'h01: read_word = {23'd0, nco_sync, bank_en, lane_en};
        5'h02: read_word = {8'd0, mark_len, 6'd0, frame_len};
        5'h03: read_word = {1'b0, seed};
        5'h04: read_word = {18'd0, thresh, ki, kp};
        5'h08, 5'h09, 5'h0a, 5'h0b: read_word = {24'd0, phase_shift[4 * read_index[1:0] +: 4], 1'b0, phase_en[read_index[1:0]], lane_sel[2 * read_index[1:0] +: 2]};
        5'h0c, 5'h0d, 5'h0e, 5'h0f: read_word = freq[32 * read_index[1:0] +: 32];
        5'h10, 5'h11, 5'h12, 5'h13: read_word = {peak[16 * read_index[1:0] +: 16], 2'd0, frame_slot_at[read_index[1:0]], overflow_seen[read_index[1:0]], member[read_index[1:0]], lane_state[2 * read_index[1:0] +: 2]};
        5'h14, 5'h15, 5'h16, 5'h17: read_word = {lag_seen[read_index[1:0]], 15'd0, lag_last[read_index[1:0]]};
        5'h18, 5'h19, 5'h1a, 5'h1b: read_word = {integrator[18 * read_index[1:0] +: 18], 1'b0, delay_word[13 * read_index[1:0] +: 13]};
        5'h1c: read_word = {realign_count, gap_count, parity_count, abort_count};
        default: read_word = '0;
      endcase
    end
  end

  // overflow bits clear when read
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      status_read[k] = read_pending && read_register && read_index == 5'h10 + 5'(k);
    end
  end

  fsa_clkgate u_status_gate (
    .clk         (clk),
    .enable      (read_pending || rst),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      sts_data <= '0;
    end else begin
      sts_data <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid <= 1'b0;
    end else begin
      sts_valid <= read_pending;
    end
  end

endmodule
