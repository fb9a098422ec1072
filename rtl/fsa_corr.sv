module fsa_corr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_reset,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_ctl,
  input  logic [30:0] seed,
  input  logic [7:0]  mark_len,
  input  logic [5:0]  thresh,
  output logic        lag_valid,
  output logic [15:0] lag,
  output logic [1:0]  state,
  output logic [15:0] peak,
  output logic        window_last
);

  localparam logic [3:0] CtlFrame = 4'd1;
  localparam logic [3:0] CtlMark = 4'd2;

  localparam logic [1:0] StateIdle = 2'd0;
  localparam logic [1:0] StateAcquire = 2'd1;
  localparam logic [1:0] StateTrack = 2'd2;

  localparam logic [1:0] ReplayIdle = 2'd0;
  localparam logic [1:0] ReplayStart = 2'd1;
  localparam logic [1:0] ReplayRun = 2'd2;
  localparam logic [1:0] ReplayFinish = 2'd3;

  localparam logic [8:0] LastPassBase = 9'd504;

  // groups of feed bits with their own select registers
  localparam int FeedGroups = 4;

  logic clear;
  logic frame_word;
  logic mark_word;

  assign clear = rst || lane_reset;
  assign frame_word = word_valid && word_ctl == CtlFrame;
  assign mark_word = word_valid && word_ctl == CtlMark;

  // lane state
  logic result_done;
  logic result_above;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= StateIdle;
    end else if (state == StateIdle) begin
      state <= StateAcquire;
    end else if (result_done) begin
      state <= result_above ? StateTrack : StateAcquire;
    end
  end

  // tracking window
  logic       window_open;
  logic [7:0] window_count;
  logic [7:0] window_len;
  logic       generator_ready;
  logic       track_open;
  logic       track_feed;
  logic       track_last;

  assign track_open = state == StateTrack && frame_word && generator_ready && mark_len != 8'd0;
  assign track_feed = window_open && mark_word;
  assign track_last = track_feed && window_count == window_len - 8'd1;
  assign window_last = track_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      window_open <= 1'b0;
      window_count <= 8'd0;
    end else if (result_done && !result_above) begin
      window_open <= 1'b0;
    end else if (frame_word) begin
      window_open <= track_open;
      window_count <= 8'd0;
    end else if (track_feed) begin
      window_count <= window_count + 8'd1;
      if (track_last) begin
        window_open <= 1'b0;
      end
    end
  end

  // capture into history
  logic [1:0]      replay_state;
  logic            replay_buffer;
  logic            replay_busy;
  logic            replay_drop;
  logic            capture_open;
  logic            capture_buffer;
  logic [7:0]      capture_count;
  logic [7:0]      capture_len;
  logic [1:0]      full;
  logic [1:0]      free;
  logic [1:0][7:0] stored_len;
  logic [1:0][30:0] stored_seed;
  logic            capture_start;
  logic            capture_target;
  logic            capture_feed;
  logic            capture_last;
  logic            capture_write;

  assign replay_busy = replay_state != ReplayIdle;
  assign replay_drop = result_done && !result_above && state == StateAcquire;
  assign free[0] = !full[0] && !(replay_busy && !replay_buffer);
  assign free[1] = !full[1] && !(replay_busy && replay_buffer);
  assign capture_feed = capture_open && mark_word;
  assign capture_last = capture_feed && capture_count == capture_len - 8'd1;
  assign capture_write = capture_feed && (capture_count[0] || capture_last);
  assign capture_start = !clear && state == StateAcquire && frame_word && (capture_open || free != 2'b00);
  assign capture_target = capture_open ? capture_buffer : !free[0];

  always_ff @(posedge clk) begin
    if (clear || state != StateAcquire) begin
      capture_open <= 1'b0;
      capture_buffer <= 1'b0;
      capture_count <= 8'd0;
      capture_len <= 8'd0;
      full <= 2'b00;
      stored_len <= '0;
    end else begin
      if (frame_word) begin
        capture_count <= 8'd0;
        capture_len <= mark_len;
        if (capture_open) begin
          capture_open <= mark_len != 8'd0;
        end else if (free[0] || free[1]) begin
          capture_open <= mark_len != 8'd0;
          capture_buffer <= !free[0];
        end
      end else if (capture_feed) begin
        capture_count <= capture_count + 8'd1;
        if (capture_last) begin
          capture_open <= 1'b0;
          if (capture_buffer) begin
            full[1] <= 1'b1;
            stored_len[1] <= capture_len;
          end else begin
            full[0] <= 1'b1;
            stored_len[0] <= capture_len;
          end
        end
      end
      if (replay_drop && replay_buffer) begin
        full[1] <= 1'b0;
      end
      if (replay_drop && !replay_buffer) begin
        full[0] <= 1'b0;
      end
    end
  end

  // seed of each captured window
  // A replay searches its window against the seed in force at the window's own
  // marker, which a SEED write since then no longer gives. The seed is read only
  // while its buffer is full, so it needs no reset.
  always_ff @(posedge clk) begin
    if (capture_start) begin
      stored_seed[capture_target] <= seed;
    end
  end

  // even word waits for its entry
  logic        hold_clk;
  logic [31:0] hold;

  fsa_clkgate u_hold_gate (
    .clk         (clk),
    .enable      ((capture_feed && !capture_count[0]) || rst),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= word_data;
  end

  // replay passes
  logic [8:0] pass_base;
  logic [7:0] replay_word;
  logic       replay_primed;
  logic       replay_begin;
  logic       replay_feed;
  logic       replay_last;
  logic       replay_read;
  logic       generator_seeking;

  assign replay_begin = replay_state == ReplayIdle && state == StateAcquire && full != 2'b00;
  assign replay_feed = replay_state == ReplayRun && replay_primed && !generator_seeking;
  assign replay_last = replay_feed && replay_word == window_len - 8'd1;
  assign replay_read = replay_state == ReplayStart || (replay_feed && !replay_word[0]);

  always_ff @(posedge clk) begin
    if (clear) begin
      replay_state <= ReplayIdle;
      replay_buffer <= 1'b0;
      pass_base <= 9'd0;
      replay_word <= 8'd0;
      replay_primed <= 1'b0;
    end else begin
      case (replay_state)
        ReplayIdle: begin
          if (replay_begin) begin
            replay_buffer <= !full[0];
            pass_base <= 9'd0;
            replay_state <= ReplayStart;
          end
        end
        ReplayStart: begin
          replay_word <= 8'd0;
          replay_primed <= 1'b0;
          replay_state <= ReplayRun;
        end
        ReplayRun: begin
          replay_primed <= 1'b1;
          if (replay_feed) begin
            replay_word <= replay_word + 8'd1;
          end
          if (replay_last) begin
            if (pass_base == LastPassBase) begin
              replay_state <= ReplayFinish;
            end else begin
              pass_base <= pass_base + 9'd14;
              replay_state <= ReplayStart;
            end
          end
        end
        default: begin
          if (result_done) begin
            replay_state <= ReplayIdle;
          end
        end
      endcase
    end
  end

  // window length
  always_ff @(posedge clk) begin
    if (clear) begin
      window_len <= 8'd0;
    end else if (track_open) begin
      window_len <= mark_len;
    end else if (replay_begin) begin
      window_len <= stored_len[!full[0]];
    end
  end

  // history SRAMs
  logic [7:0]  capture_addr;
  logic [7:0]  read_addr;
  logic [63:0] history_wdata;
  logic [1:0]  history_write;
  logic [1:0]  history_read;
  logic [63:0] history_rdata0;
  logic [63:0] history_rdata1;

  assign capture_addr = {1'b0, capture_count[7:1]};
  assign read_addr = replay_state == ReplayStart ? 8'd0 : {1'b0, replay_word[7:1]} + 8'd1;
  assign history_wdata = capture_count[0] ? {word_data, hold} : {32'd0, word_data};
  assign history_write[0] = capture_write && !capture_buffer;
  assign history_write[1] = capture_write && capture_buffer;
  assign history_read[0] = replay_read && !replay_buffer;
  assign history_read[1] = replay_read && replay_buffer;

  fsa_sram_256x64 u_history0 (
    .clk   (clk),
    .ce    (history_write[0] || history_read[0]),
    .we    (history_write[0]),
    .addr  (history_write[0] ? capture_addr : read_addr),
    .wdata (history_wdata),
    .rdata (history_rdata0)
  );

  fsa_sram_256x64 u_history1 (
    .clk   (clk),
    .ce    (history_write[1] || history_read[1]),
    .we    (history_write[1]),
    .addr  (history_write[1] ? capture_addr : read_addr),
    .wdata (history_wdata),
    .rdata (history_rdata1)
  );

  // history output registers
  logic        history_clk0;
  logic        history_clk1;
  logic [63:0] history_data0;
  logic [63:0] history_data1;

  fsa_clkgate u_history_gate0 (
    .clk         (clk),
    .enable      ((replay_busy && !replay_buffer) || rst),
    .test_enable (scan_en),
    .gclk        (history_clk0)
  );

  fsa_clkgate u_history_gate1 (
    .clk         (clk),
    .enable      ((replay_busy && replay_buffer) || rst),
    .test_enable (scan_en),
    .gclk        (history_clk1)
  );

  always_ff @(posedge history_clk0) begin
    history_data0 <= history_rdata0;
  end

  always_ff @(posedge history_clk1) begin
    history_data1 <= history_rdata1;
  end

  // local sequence generator
  logic [8:0]  track_base;
  logic [8:0]  generator_base;
  logic [30:0] generator_seed;
  logic        generator_restart;
  logic        generator_current;
  logic [46:0] local_bits;

  assign generator_base = replay_busy ? pass_base : track_base;
  assign generator_seed = replay_busy ? stored_seed[replay_buffer] : seed;
  assign generator_restart = replay_state == ReplayStart
                             || (state == StateTrack && !window_open && !generator_current);

  fsa_corr_prbs u_prbs (
    .clk        (clk),
    .rst        (clear),
    .scan_en    (scan_en),
    .seed       (generator_seed),
    .base       (generator_base),
    .restart    (generator_restart),
    .step       (track_feed || replay_feed),
    .local_bits (local_bits),
    .seeking    (generator_seeking),
    .current    (generator_current),
    .ready      (generator_ready)
  );

  // word feed
  logic [31:0] feed_word;
  logic        feed_valid;
  logic        feed_first;
  logic        feed_last;
  logic [11:0] feed_tag;

  // The feed takes one of five sources: word_data while no replay is busy, else the low or high
  // half of history_data0 or history_data1, by replay_buffer and replay_word[0]. Each group of
  // FeedBits bits has its own registered one-hot selects, so that each select drives one gate of
  // each of its bits. Synthesis merges flops whose next states are computed alike, so each group
  // also keeps its own copy of replay_word[0], which toggles from its own Q, and decodes its
  // selects from it; its track select steps from its own Q likewise. Every copy equals what it
  // copies in every cycle.
  localparam int FeedBits = 32 / FeedGroups;

  logic [FeedGroups-1:0]      feed_half;
  logic [FeedGroups-1:0]      feed_half_next;
  logic [FeedGroups-1:0]      feed_track;
  logic [FeedGroups-1:0][3:0] feed_select;
  logic                       busy_next;
  logic                       buffer_next;

  // replay_busy and replay_buffer of the next cycle
  assign busy_next = replay_busy ? !(replay_state == ReplayFinish && result_done) : replay_begin;
  assign buffer_next = replay_begin ? !full[0] : replay_buffer;

  // replay_word[0] of the next cycle: cleared at each pass's start, stepped with each replayed word
  always_comb begin
    for (int g = 0; g < FeedGroups; g++) begin
      if (replay_state == ReplayStart) begin
        feed_half_next[g] = 1'b0;
      end else if (replay_feed) begin
        feed_half_next[g] = !feed_half[g];
      end else begin
        feed_half_next[g] = feed_half[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < FeedGroups; g++) begin
      if (clear) begin
        feed_half[g] <= 1'b0;
        feed_track[g] <= 1'b1;
        feed_select[g] <= 4'b0000;
      end else begin
        feed_half[g] <= feed_half_next[g];
        if (feed_track[g] ? replay_begin : replay_state == ReplayFinish && result_done) begin
          feed_track[g] <= !feed_track[g];
        end
        // selects of {history_data1 high, history_data1 low, history_data0 high, history_data0 low}
        feed_select[g] <= busy_next ? 4'b0001 << {buffer_next, feed_half_next[g]} : 4'b0000;
      end
    end
  end

  for (genvar g = 0; g < FeedGroups; g++) begin : g_feed
    for (genvar i = FeedBits * g; i < FeedBits * (g + 1); i++) begin : g_bit
      assign feed_word[i] = (feed_track[g] && word_data[i])
                            || (feed_select[g][0] && history_data0[i])
                            || (feed_select[g][1] && history_data0[32 + i])
                            || (feed_select[g][2] && history_data1[i])
                            || (feed_select[g][3] && history_data1[32 + i]);
    end
  end

  assign feed_valid = track_feed || replay_feed;
  assign feed_first = replay_busy ? replay_word == 8'd0 : window_count == 8'd0;
  assign feed_last = track_last || replay_last;
  assign feed_tag = {replay_busy, pass_base == 9'd0, pass_base == LastPassBase, generator_base};

  // xnor and popcount, two cycles
  logic [15:0][5:0] counts;
  logic             compare_valid;
  logic             compare_first;
  logic             compare_last;
  logic [11:0]      compare_tag;
  logic             count_valid;
  logic             count_first;
  logic             count_last;
  logic [11:0]      count_tag;

  fsa_corr_array u_array (
    .clk        (clk),
    .word       (feed_word),
    .local_bits (local_bits),
    .counts     (counts)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      compare_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      compare_valid <= feed_valid;
      count_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_first <= feed_first;
    compare_last <= feed_last;
    compare_tag <= feed_tag;
    count_first <= compare_first;
    count_last <= compare_last;
    count_tag <= compare_tag;
  end

  // window sums
  logic              sum_clk;
  logic [15:0][13:0] sums;
  logic              sum_done;
  logic [11:0]       sum_tag;

  fsa_clkgate u_sum_gate (
    .clk         (clk),
    .enable      (count_valid || rst),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (count_first) begin
        sums[k] <= {8'd0, counts[k]};
      end else begin
        sums[k] <= sums[k] + {8'd0, counts[k]};
      end
    end
  end

  // The threshold THRESH * MARK_LEN is summed word by word beside the window
  // sums, which avoids a multiplier.
  logic [13:0] threshold;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= count_valid && count_last;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_last) begin
      sum_tag <= count_tag;
    end
    if (count_valid) begin
      threshold <= (count_first ? 14'd0 : threshold) + {8'd0, thresh};
    end
  end

  // peak search, two cycles
  logic [3:0]  peak_index;
  logic [13:0] peak_sum;
  logic [13:0] peak_high;
  logic [13:0] peak_low;
  logic        peak_positive;
  logic        search_valid;
  logic [11:0] search_tag;
  logic        found_valid;
  logic [11:0] found_tag;

  fsa_corr_peak u_peak (
    .clk        (clk),
    .sums       (sums),
    .last_pass  (sum_tag[11] && sum_tag[9]),
    .peak_index (peak_index),
    .peak_sum   (peak_sum),
    .high       (peak_high),
    .low        (peak_low),
    .positive   (peak_positive)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      search_valid <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      search_valid <= sum_done;
      found_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    search_tag <= sum_tag;
    found_tag <= search_tag;
  end

  // best of the acquisition passes
  // Passes run in rising lag order, so a later candidate replaces the best
  // only when strictly larger, and a tie keeps the lowest lag.
  logic        found_replay;
  logic        found_first;
  logic        found_final;
  logic        merge;
  logic        best_clk;
  logic [8:0]  best_base;
  logic [3:0]  best_index;
  logic [13:0] best_sum;
  logic [13:0] best_high;
  logic [13:0] best_low;
  logic        best_positive;
  logic        final_pending;

  assign found_replay = found_tag[11];
  assign found_first = found_tag[10];
  assign found_final = found_tag[9];
  assign merge = found_valid && found_replay && (found_first || peak_sum > best_sum);

  fsa_clkgate u_best_gate (
    .clk         (clk),
    .enable      (merge || rst),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_base <= found_tag[8:0];
    best_index <= peak_index;
    best_sum <= peak_sum;
    best_high <= peak_high;
    best_low <= peak_low;
    best_positive <= peak_positive;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      final_pending <= 1'b0;
    end else begin
      final_pending <= found_valid && found_replay && found_final;
    end
  end

  // fraction, six cycles
  logic        fraction_start;
  logic [8:0]  fraction_peak;
  logic [13:0] fraction_sum;
  logic [15:0] estimate;

  assign fraction_start = (found_valid && !found_replay) || final_pending;

  fsa_corr_fraction u_fraction (
    .clk        (clk),
    .rst        (clear),
    .scan_en    (scan_en),
    .start      (fraction_start),
    .base       (final_pending ? best_base : found_tag[8:0]),
    .peak_index (final_pending ? best_index : peak_index),
    .peak_sum   (final_pending ? best_sum : peak_sum),
    .high       (final_pending ? best_high : peak_high),
    .low        (final_pending ? best_low : peak_low),
    .positive   (final_pending ? best_positive : peak_positive),
    .threshold  (threshold),
    .done       (result_done),
    .above      (result_above),
    .peak       (fraction_peak),
    .sum        (fraction_sum),
    .estimate   (estimate)
  );

  assign peak = {2'd0, fraction_sum};

  // next tracking base
  always_comb begin
    if (fraction_peak < 9'd8) begin
      track_base = 9'd0;
    end else if (fraction_peak > 9'd504) begin
      track_base = 9'd496;
    end else begin
      track_base = fraction_peak - 9'd8;
    end
  end

  // transport to the centre
  logic [1:0]       transport_valid;
  logic [1:0][15:0] transport_lag;

  always_ff @(posedge clk) begin
    if (clear) begin
      transport_valid <= 2'b00;
    end else begin
      transport_valid <= {transport_valid[0], result_done && result_above};
    end
  end

  always_ff @(posedge clk) begin
    transport_lag <= {transport_lag[0], estimate};
  end

  assign lag_valid = transport_valid[1];
  assign lag = transport_lag[1];

endmodule
