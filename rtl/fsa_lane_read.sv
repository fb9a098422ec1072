module fsa_lane_read (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic [5:0]  write_gray,
  input  logic [45:0] buffer_rdata,
  input  logic        pop,
  input  logic        hunt,
  input  logic [9:0]  frame_len,
  output logic        buffer_re,
  output logic [4:0]  buffer_addr,
  output logic [5:0]  read_gray,
  output logic        head_pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [3:0]  head_ctl,
  output logic        head_error,
  output logic        head_stray,
  output logic [5:0]  fill,
  output logic        parity_event,
  output logic        gap_event
);

  localparam logic [3:0] CTL_FRAME = 4'd1;
  localparam logic [3:0] CTL_SKIP = 4'd3;

  logic [5:0]  read_ptr;
  logic [5:0]  read_ptr_next;
  logic [5:0]  write_ptr;
  logic [5:0]  available;
  logic        empty;
  logic        pending;
  logic        entry_valid;
  logic [45:0] entry;
  logic        entry_skip;
  logic        entry_word;
  logic        entry_consumed;
  logic        parity_bad;
  logic        gap;
  logic        word_error;
  logic [7:0]  expected_count;
  logic        carried_error;
  logic        next_valid;
  logic [31:0] next_data;
  logic [3:0]  next_ctl;
  logic        next_error;
  logic        next_stray;
  logic        entry_frame;
  logic        entry_stray;
  logic        locked;
  logic        missed;
  logic [9:0]  position;
  logic [9:0]  position_step;
  logic [10:0] since_marker;
  logic [9:0]  frame_len_last;
  logic        pop_head;
  logic        head_drop;
  logic        head_free;
  logic        head_load;
  logic        next_load;
  logic [2:0]  words_after;
  logic [5:0]  fill_next;
  logic        entry_clk;
  logic        next_clk;
  logic        head_clk;

  // write pointer in binary
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_ptr[i] = ^(write_gray >> i);
    end
  end

  assign empty = read_gray == write_gray;
  assign available = write_ptr - read_ptr;

  // read register entry
  assign entry_skip = entry[35:32] == CTL_SKIP;
  assign entry_word = entry_valid && !entry_skip;
  assign parity_bad = (^{entry[44], entry[15:0]}) || (^{entry[45], entry[43:16]});
  assign gap = entry[43:36] != expected_count;
  assign word_error = parity_bad || gap || carried_error;

  // word queue moves
  // a hunting lane drops its own heads up to a marker in phase, one per cycle,
  // because a full lane popped once per slot never drains
  assign head_drop = hunt && head_valid && (head_ctl != CTL_FRAME || head_stray);
  assign pop_head = (pop && head_valid) || head_drop;
  assign head_pop = pop_head;
  assign head_free = !head_valid || pop_head;
  assign head_load = head_free && (next_valid || entry_word);
  assign next_load = entry_word && (next_valid == head_free);
  assign entry_consumed = entry_valid && (entry_skip || !(next_valid && !head_free));

  // issue while the queue can take every entry in flight as a word
  assign words_after = {2'd0, head_valid} + {2'd0, next_valid} + {2'd0, entry_word} + {2'd0, pending} - {2'd0, pop_head};
  assign buffer_re = run && !empty && words_after <= 3'd2;
  assign buffer_addr = read_ptr[4:0];
  assign read_ptr_next = read_ptr + {5'd0, buffer_re};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      read_gray <= '0;
      pending <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      pending <= buffer_re;
    end
  end

  // read register
  fsa_clkgate u_entry_gate (
    .clk         (clk),
    .enable      (pending || rst),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rst) begin
      entry <= '0;
    end else begin
      entry <= buffer_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (pending) begin
      entry_valid <= 1'b1;
    end else if (entry_consumed) begin
      entry_valid <= 1'b0;
    end
  end

  // entry checks, once per entry
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_count <= '0;
      carried_error <= 1'b0;
      parity_event <= 1'b0;
      gap_event <= 1'b0;
    end else begin
      parity_event <= entry_consumed && parity_bad;
      gap_event <= entry_consumed && gap;
      if (entry_consumed) begin
        expected_count <= entry[43:36] + 8'd1;
        carried_error <= entry_skip && word_error;
      end
    end
  end

  // marker position
  // A lane's markers come every FRAME_LEN words, skips not counted. A FRAME is
  // in phase when it comes exactly FRAME_LEN words after the previous FRAME, or,
  // once the lane is locked, a whole number of frames after its last marker in
  // phase. Any other FRAME is stray, an extra or moved marker that alignment
  // must not wait on. The count since the previous FRAME starts saturated after
  // a reset and after a sequence gap, because the words before are unknown.
  // Two missed markers, a sequence gap, a change of FRAME_LEN or a reset
  // unlock the lane, which then waits for two markers FRAME_LEN words apart.
  assign entry_frame = entry[35:32] == CTL_FRAME;
  assign entry_stray = entry_frame && (gap || (since_marker != {1'b0, frame_len} && !(locked && position == 10'd0)));
  assign position_step = (position + 10'd1 == frame_len) ? 10'd0 : position + 10'd1;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      locked <= 1'b0;
      missed <= 1'b0;
      position <= '0;
      since_marker <= 11'h7ff;
      frame_len_last <= frame_len;
    end else begin
      frame_len_last <= frame_len;
      if (frame_len != frame_len_last || (entry_consumed && gap)) begin
        locked <= 1'b0;
      end else if (entry_word && entry_consumed) begin
        if (entry_frame && !entry_stray) begin
          locked <= locked || since_marker == {1'b0, frame_len};
          missed <= 1'b0;
        end else if (!entry_frame && position == 10'd0) begin
          locked <= locked && !missed;
          missed <= 1'b1;
        end
      end
      if (entry_word && entry_consumed) begin
        position <= (entry_frame && !entry_stray) ? 10'd1 : position_step;
        if (entry_frame) begin
          since_marker <= 11'd1;
        end else if (gap) begin
          since_marker <= 11'h7ff;
        end else if (since_marker != 11'h7ff) begin
          since_marker <= since_marker + 11'd1;
        end
      end
    end
  end

  // next word register
  fsa_clkgate u_next_gate (
    .clk         (clk),
    .enable      (next_load || rst),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (rst) begin
      next_data <= '0;
      next_ctl <= '0;
      next_error <= 1'b0;
      next_stray <= 1'b0;
    end else begin
      next_data <= entry[31:0];
      next_ctl <= entry[35:32];
      next_error <= word_error;
      next_stray <= entry_stray;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (head_free) begin
      next_valid <= 1'b0;
    end
  end

  // lane word register
  fsa_clkgate u_head_gate (
    .clk         (clk),
    .enable      (head_load || rst),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_data <= '0;
      head_ctl <= '0;
      head_error <= 1'b0;
      head_stray <= 1'b0;
    end else if (next_valid) begin
      head_data <= next_data;
      head_ctl <= next_ctl;
      head_error <= next_error;
      head_stray <= next_stray;
    end else begin
      head_data <= entry[31:0];
      head_ctl <= entry[35:32];
      head_error <= word_error;
      head_stray <= entry_stray;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= next_valid || entry_word;
    end
  end

  // fill as seen after this cycle's pop
  assign fill_next = available + {5'd0, head_valid} + {5'd0, next_valid} + {5'd0, entry_valid} + {5'd0, pending} - {5'd0, pop_head};

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

endmodule
