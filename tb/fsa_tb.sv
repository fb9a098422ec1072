`timescale 1ns / 1ps

module fsa_tb;
  import fsa_model_pkg::*;

  // ports

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] rclk = 4'b0;
  logic [3:0] lane_rst_n = 4'b0;
  logic [31:0] lane_data [4];
  logic [3:0] lane_ctl [4];
  logic frame_tick = 1'b0;
  logic [13:0] smp_i [4];
  logic [13:0] smp_q [4];
  logic [3:0] smp_valid;
  logic [31:0] sts_data;
  logic sts_valid;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'b0;
  logic [15:0] scan_out;

  fsa_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rclk0(rclk[0]),
    .rclk1(rclk[1]),
    .rclk2(rclk[2]),
    .rclk3(rclk[3]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane0_data(lane_data[0]),
    .lane0_ctl(lane_ctl[0]),
    .lane1_data(lane_data[1]),
    .lane1_ctl(lane_ctl[1]),
    .lane2_data(lane_data[2]),
    .lane2_ctl(lane_ctl[2]),
    .lane3_data(lane_data[3]),
    .lane3_ctl(lane_ctl[3]),
    .frame_tick(frame_tick),
    .smp0_i(smp_i[0]),
    .smp0_q(smp_q[0]),
    .smp1_i(smp_i[1]),
    .smp1_q(smp_q[1]),
    .smp2_i(smp_i[2]),
    .smp2_q(smp_q[2]),
    .smp3_i(smp_i[3]),
    .smp3_q(smp_q[3]),
    .smp_valid(smp_valid),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name = "workload";
  real period_ns = 0.888;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  bit verbose = 1'b0;
  int trace_bank = -1;
  longint trace_from = 0;
  fsa_registers regs = new();
  int tone_amplitude = 6000;
  int tone_steps [4] = '{1, 3, 5, 7};

  bit failed = 1'b0;

  // $finish lets the calling process run on to its next wait, so only the first failure is reported
  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clocks

  real lane_ppm [4] = '{40.0, -60.0, 120.0, -150.0};
  real chassis_ppm = -250.0;

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // edges are kept on an ideal grid so that rounding to the time precision never accumulates
  task automatic run_lane_clock(input int k);
    real edge_ns;
    edge_ns = $realtime + 0.11 + 0.29 * k;
    forever begin
      edge_ns += period_ns / (1.0 + lane_ppm[k] * 1.0e-6);
      #(edge_ns - $realtime);
      rclk[k] = ~rclk[k];
    end
  endtask

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  // lane transmitters

  typedef struct {
    int length;
    logic [3:0] ctl [4];
    logic [31:0] data [4];
    bit immediate;
  } packet_t;

  packet_t packets [$];
  int packet_position = 0;
  int packets_sent = 0;

  bit tx_framing = 1'b0;
  real tx_origin_ns = 0.0;
  longint tx_first_word = 0;
  int tx_frame_len = 128;
  int tx_mark_len = 32;
  logic [30:0] tx_seed = 31'h2AC3E5F1;
  logic [30:0] tx_seed_next = 31'h2AC3E5F1;
  longint tx_seed_frame = -1;
  logic [30:0] frame_seed [4] = '{0, 0, 0, 0};
  bit tx_inverted [4][longint];
  bit frame_inverted [4] = '{0, 0, 0, 0};
  bit tx_restart_frames = 1'b0;
  int tx_skew [4] = '{0, 0, 0, 0};
  int tx_lag [4] = '{10, 20, 30, 40};
  int tx_late [4] = '{0, 0, 0, 0};
  int frame_lag [4] = '{-1, -1, -1, -1};
  int frame_late [4] = '{-1, -1, -1, -1};
  int tx_tie [4] = '{0, 0, 0, 0};
  int frame_tie [4] = '{-1, -1, -1, -1};
  logic [31:0] frame_marks [4][256];
  longint tx_next [4] = '{0, 0, 0, 0};
  int tx_since_skip [4] = '{0, 0, 0, 0};
  int tx_skip_before_mark = -1;
  int tx_misread_lane = -1;
  int tx_misread_word = 5;
  int tx_pause [4] = '{0, 0, 0, 0};
  longint tx_frames [4] = '{0, 0, 0, 0};
  int edges_since_release [4] = '{0, 0, 0, 0};
  real marker_sent [4][$];

  function automatic real chassis_word_ns();
    return 2.0 * period_ns / (1.0 + chassis_ppm * 1.0e-6);
  endfunction

  function automatic longint chassis_due(input int k);
    return longint'($floor(($realtime - tx_origin_ns) / chassis_word_ns())) - tx_skew[k];
  endfunction

  function automatic logic [3:0] filler_ctl(input int k);
    logic [3:0] code;
    code = 4'($urandom_range(0, 15));
    if (code == CtlFrame || code == CtlMark || code == CtlSkip)
      code = CtlData;
    if (k == 0 && code == CtlCfg)
      code = CtlData;
    return code;
  endfunction

  function automatic bit packet_fits(input int position);
    if (packets.size() == 0)
      return 1'b0;
    if (packet_position > 0)
      return 1'b1;
    if (!tx_framing)
      return 1'b1;
    return position > tx_mark_len && position + packets[0].length <= tx_frame_len;
  endfunction

  function automatic void take_packet_word(output logic [3:0] ctl, output logic [31:0] data);
    ctl = packets[0].ctl[packet_position];
    data = packets[0].data[packet_position];
    packet_position++;
    if (packet_position == packets[0].length) begin
      void'(packets.pop_front());
      packet_position = 0;
      packets_sent++;
    end
  endfunction

  // a window whose sums at lags 0, 1 and 2 all equal `level`: each bit takes the majority of its three
  // sequence bits, then enough bits take the minority, or the opposite of three equal bits, to even them out
  function automatic void tied_words(ref logic [31:0] s[], input int mark_len, input int level,
                                     ref logic [31:0] words[]);
    int kind [];
    bit majority [];
    int count [4];
    int flips [4];
    int least;
    int top;
    logic [31:0] x [3];
    bit b;
    kind = new[32 * mark_len];
    majority = new[32 * mark_len];
    count = '{0, 0, 0, 0};
    for (int j = 0; j < mark_len; j++) begin
      for (int l = 0; l < 3; l++)
        x[l] = marker_word(s, j, l);
      for (int i = 0; i < 32; i++) begin
        // kind 0 to 2: that lag's bit is the odd one; kind 3: all three agree
        if (x[0][i] == x[1][i] && x[1][i] == x[2][i])
          kind[32*j + i] = 3;
        else if (x[1][i] == x[2][i])
          kind[32*j + i] = 0;
        else if (x[0][i] == x[2][i])
          kind[32*j + i] = 1;
        else
          kind[32*j + i] = 2;
        majority[32*j + i] = (kind[32*j + i] == 0) ? x[1][i] : x[0][i];
        count[kind[32*j + i]]++;
      end
    end
    least = count[0];
    for (int m = 1; m < 3; m++)
      if (count[m] < least)
        least = count[m];
    top = count[3] + (count[0] + count[1] + count[2] + least) / 2;
    for (int m = 0; m < 3; m++)
      flips[m] = (count[m] - least) / 2;
    flips[3] = top - level;
    if ((count[0] - least) % 2 != 0 || (count[1] - least) % 2 != 0 || (count[2] - least) % 2 != 0 ||
        flips[3] < 0 || flips[3] > count[3])
      fail($sformatf("no window of %0d marker words ties at %0d", mark_len, level));
    words = new[mark_len];
    for (int n = 0; n < 32 * mark_len; n++) begin
      b = majority[n];
      if (flips[kind[n]] > 0) begin
        b = !b;
        flips[kind[n]]--;
      end
      words[n / 32][n % 32] = b;
    end
    for (int l = 0; l < 3; l++)
      if (window_sum(s, words, l) != level)
        fail($sformatf("the tied window sums to %0d at lag %0d, not %0d", window_sum(s, words, l), l, level));
  endfunction

  function automatic void new_frame(input int k);
    logic [30:0] seed;
    seed = (tx_seed_frame >= 0 && tx_frames[k] >= tx_seed_frame) ? tx_seed_next : tx_seed;
    frame_inverted[k] = tx_inverted[k].exists(tx_frames[k]);
    if (tx_lag[k] != frame_lag[k] || tx_late[k] != frame_late[k] || seed != frame_seed[k] ||
        tx_tie[k] != frame_tie[k]) begin
      logic [31:0] marker_bits [];
      logic [31:0] words [];
      frame_lag[k] = tx_lag[k];
      frame_late[k] = tx_late[k];
      frame_seed[k] = seed;
      frame_tie[k] = tx_tie[k];
      marker_sequence(seed, sequence_length(tx_mark_len), marker_bits);
      if (tx_tie[k] > 0) begin
        tied_words(marker_bits, tx_mark_len, tx_tie[k], words);
        frame_lag[k] = 1;
        frame_late[k] = 0;
      end else
        frame_words(marker_bits, frame_lag[k], frame_late[k], tx_mark_len, words);
      for (int j = 0; j < tx_mark_len; j++)
        frame_marks[k][j] = words[j];
      announce_lag(k, words, seed);
    end
    tx_frames[k]++;
  endfunction

  function automatic void chassis_word(input int k, input longint index, output logic [3:0] ctl,
                                       output logic [31:0] data);
    int position;
    data = $urandom;
    ctl = filler_ctl(k);
    if (!tx_framing || index < tx_first_word) begin
      if (k == 0 && packets.size() > 0 && !packets[0].immediate)
        take_packet_word(ctl, data);
      return;
    end
    position = int'((index - tx_first_word) % tx_frame_len);
    if (position == 0) begin
      new_frame(k);
      ctl = CtlFrame;
    end else if (position <= tx_mark_len) begin
      ctl = CtlMark;
      data = frame_marks[k][position - 1];
      if (frame_inverted[k])
        data = ~data;
      if (k == tx_misread_lane && position - 1 == tx_misread_word) begin
        ctl = CtlSkip;
        tx_misread_lane = -1;
      end
    end else if (k == 0 && packet_fits(position) && !packets[0].immediate) begin
      take_packet_word(ctl, data);
    end
  endfunction

  // send times in core edges, edge n being the one that makes cycle n
  function automatic void log_marker(input int k);
    marker_sent[k].push_back($realtime / period_ns + 0.5);
    while (marker_sent[k].size() > 64)
      void'(marker_sent[k].pop_front());
  endfunction

  function automatic void drive_lane_word(input int k);
    logic [3:0] ctl;
    logic [31:0] data;
    longint due;
    ctl = CtlSkip;
    data = $urandom;
    due = chassis_due(k);
    if (k == 0 && packets.size() > 0 && packets[0].immediate && edges_since_release[0] == 12) begin
      // the packet takes the chassis words from here on, ahead of their time if need be
      packets[0].immediate = 1'b0;
      if (!tx_framing || tx_next[0] < tx_first_word ||
          packet_fits(int'((tx_next[0] - tx_first_word) % tx_frame_len))) begin
        take_packet_word(ctl, data);
        tx_next[0]++;
      end else
        fail("immediate packet does not fit the frame");
    end else if (tx_since_skip[k] >= 1000) begin
      // one skip in every 1000 words at least, twice what the interface asks of a fast lane
      ctl = CtlSkip;
    end else if (tx_next[k] <= due) begin
      if (tx_framing && tx_skip_before_mark >= 0 && tx_next[k] >= tx_first_word &&
          (tx_next[k] - tx_first_word) % tx_frame_len == longint'(tx_skip_before_mark + 1) &&
          tx_since_skip[k] > 8) begin
        ctl = CtlSkip;
      end else begin
        chassis_word(k, tx_next[k], ctl, data);
        tx_next[k]++;
        // a paused transmitter sends a skip in place of each word that falls due
        if (tx_pause[k] > 0) begin
          ctl = CtlSkip;
          tx_pause[k]--;
        end
      end
    end
    if (ctl == CtlSkip)
      tx_since_skip[k] = 0;
    else
      tx_since_skip[k]++;
    if (tx_framing && ctl == CtlFrame)
      log_marker(k);
    // the restart handshake drops these words, so a frame marker among them must leave no trace
    if (tx_restart_frames && edges_since_release[k] < 12)
      ctl = CtlFrame;
    lane_ctl[k] = ctl;
    lane_data[k] = data;
  endfunction

  task automatic run_transmitter(input int k);
    forever begin
      @(negedge rclk[k]);
      drive_lane_word(k);
    end
  endtask

  // a reset pulse shorter than a lane cycle must still restart the count
  task automatic count_release_edges(input int k);
    forever begin
      @(posedge rclk[k] or negedge rst_n or negedge lane_rst_n[k]);
      if (!rst_n || !lane_rst_n[k])
        edges_since_release[k] = 0;
      else if (rclk[k])
        edges_since_release[k]++;
    end
  endtask

  task automatic start_frames();
    longint due;
    due = chassis_due(0) + tx_skew[0];
    tx_first_word = ((due + 8) / tx_frame_len + 1) * tx_frame_len;
    tx_framing = 1'b1;
  endtask

  function automatic real frame_start_ns(input int k);
    return tx_origin_ns + real'(tx_first_word + tx_skew[k]) * chassis_word_ns();
  endfunction

  task automatic wait_frames(input int count);
    longint target;
    target = tx_frames[0] + count;
    while (tx_frames[0] < target)
      wait_cycles(8);
  endtask

  // lag candidates

  int lane_true_lag [4];
  int lane_peak [4] = '{0, 0, 0, 0};
  int lane_estimates [4][$];
  estimate_t lane_last [4];

  function automatic void keep_estimate(input int k, input estimate_t result);
    if (!result.valid)
      return;
    foreach (lane_estimates[k][m])
      if (lane_estimates[k][m] == result.estimate)
        return;
    lane_estimates[k].push_back(result.estimate);
    while (lane_estimates[k].size() > 4)
      void'(lane_estimates[k].pop_front());
  endfunction

  // the model checks itself here: the correlator must find what the transmitter sent
  function automatic void announce_lag(input int k, ref logic [31:0] words [], input logic [30:0] seed);
    estimate_t acquired;
    estimate_t tracked;
    logic [31:0] local_sequence [];
    int truth;
    marker_sequence(seed, sequence_length(regs.mark_len()), local_sequence);
    acquired = acquire(local_sequence, words, regs.thresh());
    tracked = track(local_sequence, words, regs.thresh(), lane_peak[k]);
    truth = 64 * frame_lag[k] + (64 * frame_late[k]) / tx_mark_len;
    if (acquired.estimate - truth > 4 || truth - acquired.estimate > 4 || !acquired.valid)
      fail($sformatf("model recovers lag %0d of lane %0d as %0d (peak sum %0d)", truth, k,
                     acquired.estimate, acquired.peak_sum));
    keep_estimate(k, acquired);
    keep_estimate(k, tracked);
    lane_peak[k] = acquired.peak;
    lane_last[k] = acquired;
    lane_true_lag[k] = truth;
  endfunction

  // scoreboard

  logic [63:0] nco_table [4][TableEntries];
  logic [63:0] coefficient_table [4][Phases];
  bit sample_check = 1'b0;
  bit bank_locked [4];
  int bank_anchor [4];
  loop_state_t bank_state [4];
  loop_state_t bank_states [4][$];
  bit bank_unchecked [4] = '{0, 0, 0, 0};
  int max_output_step [4];
  int saturated_samples = 0;
  int skipped_words = 0;
  int skipped_words_allowed = 0;
  int step_limit = -1;
  longint lock_tries [4];
  logic [27:0] lock_samples [4][8];
  longint lock_cycles [4][8];
  int lock_count [4];

  function automatic int entries_per_cycle(input int bank);
    return int'(regs.read(AddrFreq + bank) >> 25);
  endfunction

  // the anchor is the table entry of x(-7), the sample that output cycle 0 would see at delay word 0
  function automatic logic [27:0] expected_sample(input int bank, input longint t, input int anchor,
                                                  input int delay);
    logic [63:0] x [Taps];
    int whole;
    int base;
    int index;
    whole = delay >> 8;
    base = anchor + entries_per_cycle(bank) * int'(t);
    for (int n = 0; n < Taps; n++) begin
      index = (base - entries_per_cycle(bank) * (whole + n)) % TableEntries;
      if (index < 0)
        index += TableEntries;
      x[n] = nco_table[bank][index];
    end
    return interpolate(coefficient_table[bank][delay & 255], x);
  endfunction

  function automatic void reset_banks();
    for (int b = 0; b < 4; b++) begin
      bank_state[b].correction = 0;
      bank_state[b].integrator = 0;
      bank_states[b].delete();
      bank_locked[b] = 1'b0;
      max_output_step[b] = 0;
      lock_count[b] = 0;
      lock_tries[b] = 0;
    end
  endfunction

  function automatic void try_lock(input int bank);
    int found;
    int anchor;
    bit fits;
    found = 0;
    anchor = 0;
    for (int a = 0; a < TableEntries; a++) begin
      fits = 1'b1;
      for (int m = 0; m < 8; m++)
        if (expected_sample(bank, lock_cycles[bank][m], a, delay_word(bank_state[bank])) !== lock_samples[bank][m])
          fits = 1'b0;
      if (fits) begin
        found++;
        anchor = a;
      end
    end
    lock_tries[bank]++;
    if (found == 1) begin
      bank_anchor[bank] = anchor;
      bank_locked[bank] = 1'b1;
      note($sformatf("bank %0d locked to its NCO phase", bank));
    end else if (found == 0)
      fail($sformatf("bank %0d: no NCO phase explains samples at delay word %0d", bank,
                     delay_word(bank_state[bank])));
    else if (lock_tries[bank] > 64)
      fail($sformatf("bank %0d: NCO phase stays ambiguous", bank));
    lock_count[bank] = 0;
  endfunction

  real gain_ripple = 0.0;

  // largest output change of a tone for one code of delay
  function automatic real code_slope(input int bank);
    return real'(tone_amplitude) * 2.0 * 3.14159265358979 * real'(entries_per_cycle(bank)) /
           real'(TableEntries) / 256.0;
  endfunction

  function automatic int delta_code(input loop_state_t state, input int bank);
    int delta;
    delta = delay_word(state) - delay_word(bank_state[bank]);
    return (delta < 0) ? -delta : delta;
  endfunction

  // two delay words with the same whole part and the same coefficient entry give the same samples
  function automatic bit same_effect(input int bank, input int a, input int b);
    return (a >> 8) == (b >> 8) && coefficient_table[bank][a & 255] == coefficient_table[bank][b & 255];
  endfunction

  function automatic bit same_state(input loop_state_t a, input loop_state_t b);
    return a.correction == b.correction && a.integrator == b.integrator;
  endfunction

  function automatic void add_hypothesis(input int bank, input loop_state_t state, ref loop_state_t found [$]);
    foreach (found[n])
      if (same_state(found[n], state))
        return;
    if (found.size() >= 32)
      fail($sformatf("bank %0d: too many loop states explain its samples", bank));
    found.push_back(state);
  endfunction

  // an update shows on this sample, and the output step that it makes is held to the delay change
  function automatic bit update_fits(input int bank, input longint t, input logic [27:0] observed,
                                     input loop_state_t from, input loop_state_t state);
    logic [27:0] previous;
    int step;
    int delta;
    if (expected_sample(bank, t, bank_anchor[bank], delay_word(state)) !== observed)
      return 1'b0;
    previous = expected_sample(bank, t, bank_anchor[bank], delay_word(from));
    step = int'($signed(observed[13:0])) - int'($signed(previous[13:0]));
    step = (step < 0) ? -step : step;
    delta = delay_word(state) - delay_word(from);
    delta = (delta < 0) ? -delta : delta;
    if (step > max_output_step[bank])
      max_output_step[bank] = step;
    if (step_limit >= 0 && real'(step) > code_slope(bank) * real'(delta) + gain_ripple + real'(step_limit))
      fail($sformatf("bank %0d output steps by %0d when its delay word moves from %0d to %0d", bank, step,
                     delay_word(from), delay_word(state)));
    if (verbose)
      note($sformatf("bank %0d delay word %0d -> %0d (C %0d I %0d)", bank, delay_word(from), delay_word(state),
                     state.correction, state.integrator));
    return 1'b1;
  endfunction

  // an update that leaves the delay word alone is invisible, so the model runs ahead to the next change
  function automatic void expand(input int bank, input longint t, input logic [27:0] observed,
                                 input loop_state_t from, ref loop_state_t found [$]);
    int lane;
    loop_state_t state;
    loop_state_t hidden;
    int start;
    lane = regs.lane_sel(bank);
    start = delay_word(from);
    foreach (lane_estimates[lane][m]) begin
      int changes;
      int previous_word;
      state = from;
      changes = 0;
      previous_word = start;
      for (int h = 1; h <= 1024; h++) begin
        state = loop_update(state, lane_estimates[lane][m], regs.kp(), regs.ki());
        if (!same_effect(bank, delay_word(state), previous_word)) begin
          previous_word = delay_word(state);
          if (update_fits(bank, t, observed, from, state)) begin
            if (changes > 0)
              note($sformatf("bank %0d skipped %0d delay words before %0d", bank, changes, delay_word(state)));
            skipped_words += changes;
            add_hypothesis(bank, state, found);
            break;
          end
          changes++;
          if (changes > skipped_words_allowed)
            break;
        end
      end
    end
    foreach (lane_estimates[lane][m]) begin
      hidden = from;
      for (int h = 1; h <= 8; h++) begin
        hidden = loop_update(hidden, lane_estimates[lane][m], regs.kp(), regs.ki());
        if (delay_word(hidden) != start)
          break;
        foreach (lane_estimates[lane][n]) begin
          if (n == m)
            continue;
          state = hidden;
          for (int g = 1; g <= 1024; g++) begin
            state = loop_update(state, lane_estimates[lane][n], regs.kp(), regs.ki());
            if (delay_word(state) != start) begin
              if (update_fits(bank, t, observed, from, state))
                add_hypothesis(bank, state, found);
              break;
            end
          end
        end
      end
    end
  endfunction

  function automatic void explain_sample(input int bank, input logic [27:0] observed);
    string words;
    string estimates;
    int lane;
    words = "";
    estimates = "";
    lane = regs.lane_sel(bank);
    for (int d = 0; d < 8192; d++)
      if (expected_sample(bank, cycle, bank_anchor[bank], d) === observed)
        words = {words, $sformatf(" %0d", d)};
    foreach (lane_estimates[lane][m])
      estimates = {estimates, $sformatf(" %0d", lane_estimates[lane][m])};
    note($sformatf("bank %0d: delay words that fit:%s; state C %0d I %0d; lane %0d estimates:%s",
                   bank, words, bank_state[bank].correction, bank_state[bank].integrator, lane, estimates));
  endfunction

  // the bank keeps every loop state that its samples cannot yet tell apart
  function automatic void check_sample(input int bank, input logic [27:0] observed);
    logic [27:0] expected;
    loop_state_t found [$];
    if (!bank_locked[bank]) begin
      lock_samples[bank][lock_count[bank]] = observed;
      lock_cycles[bank][lock_count[bank]] = cycle;
      lock_count[bank]++;
      if (lock_count[bank] == 8)
        try_lock(bank);
      return;
    end
    if (bank_states[bank].size() == 0)
      bank_states[bank].push_back(bank_state[bank]);
    foreach (bank_states[bank][n])
      if (expected_sample(bank, cycle, bank_anchor[bank], delay_word(bank_states[bank][n])) === observed)
        add_hypothesis(bank, bank_states[bank][n], found);
    if (found.size() == 0)
      foreach (bank_states[bank][n])
        expand(bank, cycle, observed, bank_states[bank][n], found);
    if (found.size() == 0) begin
      expected = expected_sample(bank, cycle, bank_anchor[bank], delay_word(bank_state[bank]));
      explain_sample(bank, observed);
      fail($sformatf("bank %0d sample i %0d q %0d, expected i %0d q %0d for delay word %0d or its successors",
                     bank, $signed(observed[13:0]), $signed(observed[27:14]), $signed(expected[13:0]),
                     $signed(expected[27:14]), delay_word(bank_state[bank])));
      return;
    end
    bank_states[bank] = found;
    bank_state[bank] = found[0];
    if (observed[13:0] == 14'h1FFF || observed[13:0] == 14'h2000 || observed[27:14] == 14'h1FFF ||
        observed[27:14] == 14'h2000)
      saturated_samples++;
  endfunction

  // the model's state moves without a sample to show it, so every alternative follows it
  function automatic void set_bank_state(input int bank, input loop_state_t state);
    bank_state[bank] = state;
    bank_states[bank].delete();
    bank_states[bank].push_back(state);
  endfunction

  function automatic bit bank_settled(input int bank);
    int lane;
    int error;
    lane = regs.lane_sel(bank);
    error = 4 * delay_word(bank_state[bank]) - lane_true_lag[lane];
    return bank_locked[bank] && error <= 4 && error >= -4;
  endfunction

  // settling and throughput

  bit settle_watch = 1'b0;
  longint settle_origin = 0;
  longint last_unsettled = 0;
  longint settled_cycles = 0;
  longint settled_samples = 0;

  // output checks

  bit output_check = 1'b0;
  bit core_in_reset = 1'b0;
  longint core_release_cycle = 0;
  longint core_fall_cycle = 0;

  always @(negedge clk_core) begin
    if (output_check) begin
      if ($isunknown(smp_valid) || $isunknown(sts_valid))
        fail("unknown valid output");
      if (core_in_reset && (smp_valid != 4'b0 || sts_valid))
        fail("valid output while the core is in reset");
      // the reset reaches the outputs through its synchronizer, a few cycles after the pin
      if (!core_in_reset && cycle >= core_fall_cycle + 4 && cycle < core_release_cycle + 48 && smp_valid != 4'b0)
        fail($sformatf("smp_valid %b %0d cycles after the core reset release", smp_valid, cycle - core_release_cycle));
      for (int b = 0; b < 4; b++) begin
        if (!regs.bank_en(b) && bank_disabled_cycles(b) > 16) begin
          if (smp_valid[b] || smp_i[b] != 0 || smp_q[b] != 0)
            fail($sformatf("bank %0d is disabled but drives a sample", b));
        end
        if (sample_check && smp_valid[b] && !bank_unchecked[b])
          check_sample(b, {smp_q[b], smp_i[b]});
      end
      if (settle_watch) begin
        bit settled;
        settled = 1'b1;
        for (int b = 0; b < 4; b++)
          if (!smp_valid[b] || !bank_settled(b))
            settled = 1'b0;
        if (!settled) begin
          last_unsettled = cycle;
          settled_cycles = 0;
          settled_samples = 0;
        end else begin
          settled_cycles++;
          settled_samples += $countones(smp_valid);
        end
      end
      if (sts_valid)
        take_status();
    end
  end

  longint bank_disable_cycle [4] = '{0, 0, 0, 0};

  function automatic longint bank_disabled_cycles(input int bank);
    return cycle - bank_disable_cycle[bank];
  endfunction

  // status port

  typedef struct {
    int address;
    logic [31:0] expected;
    logic [31:0] mask;
    int tag;
  } read_t;

  read_t reads [$];
  logic [31:0] read_results [int];
  longint read_cycles [int];
  int next_tag = 1;
  bit status_collect = 1'b0;
  logic [31:0] status_log [$];
  longint status_log_cycle [$];

  function automatic void take_status();
    read_t entry;
    if (status_collect) begin
      status_log.push_back(sts_data);
      status_log_cycle.push_back(cycle);
      return;
    end
    if (reads.size() == 0)
      fail($sformatf("status result 0x%08h with no read outstanding", sts_data));
    entry = reads.pop_front();
    if ($isunknown(sts_data))
      fail($sformatf("unknown status data for address 0x%0h", entry.address));
    if (entry.tag != 0) begin
      read_results[entry.tag] = sts_data;
      read_cycles[entry.tag] = cycle;
    end
    else if ((sts_data & entry.mask) !== (entry.expected & entry.mask))
      fail($sformatf("read of 0x%0h returned 0x%08h, expected 0x%08h under mask 0x%08h", entry.address,
                     sts_data, entry.expected, entry.mask));
  endfunction

  // packets

  function automatic void push_packet(input int length, input logic [31:0] w0, input logic [31:0] w1,
                                      input logic [31:0] w2, input bit immediate = 1'b0);
    packet_t packet;
    packet.length = length;
    packet.data[0] = w0;
    packet.data[1] = w1;
    packet.data[2] = w2;
    packet.data[3] = 0;
    for (int n = 0; n < 4; n++)
      packet.ctl[n] = CtlCfg;
    packet.immediate = immediate;
    packets.push_back(packet);
  endfunction

  function automatic void write_register(input int address, input logic [31:0] data, input bit immediate = 1'b0);
    push_packet(2, write_header(address, 1), data, 0, immediate);
    if (address == AddrCtrl)
      for (int b = 0; b < 4; b++)
        if (!data[4 + b] && regs.bank_en(b))
          bank_disable_cycle[b] = cycle + 400;
    regs.write(address, data);
  endfunction

  function automatic void write_entry(input int address, input logic [63:0] data);
    push_packet(3, write_header(address, 2), data[31:0], data[63:32]);
  endfunction

  function automatic void expect_read(input int address, input logic [31:0] expected,
                                      input logic [31:0] mask = 32'hFFFFFFFF, input bit immediate = 1'b0);
    read_t entry;
    push_packet(1, read_header(address), 0, 0, immediate);
    entry.address = address;
    entry.expected = expected;
    entry.mask = mask;
    entry.tag = 0;
    reads.push_back(entry);
  endfunction

  function automatic void expect_register(input int address);
    expect_read(address, regs.read(address));
  endfunction

  task automatic wait_packets();
    longint start;
    start = cycle;
    while (packets.size() > 0 || reads.size() > 0) begin
      wait_cycles(4);
      if (cycle - start > 40000)
        fail("packets or reads stall");
    end
  endtask

  task automatic read_value(input int address, output logic [31:0] value);
    read_t entry;
    int tag;
    tag = next_tag++;
    push_packet(1, read_header(address), 0, 0);
    entry.address = address;
    entry.expected = 0;
    entry.mask = 0;
    entry.tag = tag;
    reads.push_back(entry);
    wait_packets();
    value = read_results[tag];
  endtask

  // stimulus helpers

  function automatic int round_real(input real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic real windowed_sinc(input real x);
    real pi;
    real sinc;
    pi = 3.14159265358979;
    if (x <= -2.0 || x >= 2.0)
      return 0.0;
    sinc = (x == 0.0) ? 1.0 : $sin(pi * x) / (pi * x);
    return sinc * 0.5 * (1.0 + $cos(pi * x / 2.0));
  endfunction

  // the taps' sum varies with the phase, which moves the output at a code change beyond the pure delay
  function automatic void gain_ripple_of(input logic [63:0] entry);
    int sum;
    real ripple;
    sum = 0;
    for (int n = 0; n < Taps; n++)
      sum += int'(tap(entry, n));
    ripple = real'(tone_amplitude) * real'((sum > 127) ? sum - 127 : 127 - sum) / 128.0;
    if (ripple > gain_ripple)
      gain_ripple = ripple;
  endfunction

  function automatic void load_tables();
    logic [63:0] entry;
    real angle;
    int tap_value;
    for (int e = 0; e < TableEntries; e++) begin
      angle = 2.0 * 3.14159265358979 * real'(e) / real'(TableEntries);
      entry = '0;
      entry[13:0] = 14'(round_real(real'(tone_amplitude) * $cos(angle)));
      entry[29:16] = 14'(round_real(real'(tone_amplitude) * $sin(angle)));
      write_entry(table_address(4, e), entry);
      for (int b = 0; b < 4; b++)
        nco_table[b][e] = entry;
    end
    for (int c = 0; c < Phases; c++) begin
      entry = '0;
      for (int n = 0; n < Taps; n++) begin
        tap_value = round_real(127.0 * windowed_sinc(real'(n) - 1.0 - real'(c) / 256.0));
        entry[8*n +: 8] = 8'(tap_value);
      end
      write_entry(coefficient_address(4, c), entry);
      gain_ripple_of(entry);
      for (int b = 0; b < 4; b++)
        coefficient_table[b][c] = entry;
    end
  endfunction

  function automatic void write_frame_settings(input int frame_len, input int mark_len, input int thresh,
                                              input int kp, input int ki);
    write_register(AddrFrame, {7'b0, 9'(mark_len), 6'b0, 10'(frame_len)});
    write_register(AddrLoop, {18'b0, 6'(thresh), 4'(ki), 4'(kp)});
    tx_frame_len = frame_len;
    tx_mark_len = mark_len;
  endfunction

  function automatic void write_frequencies();
    for (int b = 0; b < 4; b++)
      write_register(AddrFreq + b, 32'(tone_steps[b]) << 25);
  endfunction

  task automatic reset_all();
    rst_n = 1'b0;
    lane_rst_n = 4'b0;
    wait_cycles(24);
    core_in_reset = 1'b1;
    output_check = 1'b1;
    lane_rst_n = 4'b1111;
    wait_cycles(3);
    @(negedge clk_core);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    regs.reset();
    reset_banks();
    wait_cycles(30);
  endtask

  // traffic starts on every lane once the settings and tables are in
  task automatic bring_up(input int frame_len, input int mark_len, input int thresh, input bit tables,
                          input int kp = 1, input int ki = 4);
    write_frame_settings(frame_len, mark_len, thresh, kp, ki);
    write_frequencies();
    if (tables)
      load_tables();
    wait_packets();
    wait_cycles(80);
    if (tables)
      sample_check = 1'b1;
    start_frames();
    for (int k = 0; k < 4; k++)
      while ($realtime < frame_start_ns(k))
        wait_cycles(1);
    settle_origin = cycle;
    note("every lane sends frames");
  endtask

  function automatic int lane_position(input int k);
    if (tx_next[k] < tx_first_word)
      return -1;
    return int'((tx_next[k] - tx_first_word) % tx_frame_len);
  endfunction

  task automatic wait_position(input int k, input int position);
    while (lane_position(k) != position)
      @(negedge rclk[k]);
  endtask

  task automatic wait_tracking(input int lanes, input longint timeout);
    logic [31:0] status;
    longint start;
    bit all_tracking;
    start = cycle;
    do begin
      wait_cycles(2 * tx_frame_len);
      all_tracking = 1'b1;
      for (int k = 0; k < 4; k++)
        if (lanes[k]) begin
          read_value(AddrLaneSts + k, status);
          if (status[1:0] != 2'd2)
            all_tracking = 1'b0;
        end
      if (cycle - start > timeout)
        fail("lanes do not reach tracking");
    end while (!all_tracking);
  endtask

  // updates that leave the samples alone are invisible, so the model takes them on trust and the
  // delay register read that follows confirms them
  int rest_updates [4];

  function automatic bit rest_state(input int bank, input loop_state_t from, output loop_state_t rest,
                                    output int updates);
    loop_state_t state;
    loop_state_t next;
    int lane;
    lane = regs.lane_sel(bank);
    state = from;
    rest = from;
    updates = 0;
    for (int h = 0; h < 64; h++) begin
      next = loop_update(state, lane_last[lane].estimate, regs.kp(), regs.ki());
      if (!same_effect(bank, delay_word(next), delay_word(state)))
        return 1'b0;
      if (same_state(next, state)) begin
        rest = state;
        updates = h;
        return 1'b1;
      end
      state = next;
    end
    return 1'b0;
  endfunction

  function automatic bit at_fixed_point(input int bank);
    loop_state_t rest;
    loop_state_t first;
    int updates;
    if (!bank_locked[bank])
      return 1'b0;
    if (bank_states[bank].size() == 0)
      bank_states[bank].push_back(bank_state[bank]);
    rest_updates[bank] = 0;
    foreach (bank_states[bank][n]) begin
      if (!rest_state(bank, bank_states[bank][n], rest, updates))
        return 1'b0;
      if (updates > rest_updates[bank])
        rest_updates[bank] = updates;
      if (n == 0)
        first = rest;
      else if (!same_state(rest, first))
        return 1'b0;
    end
    set_bank_state(bank, first);
    return 1'b1;
  endfunction

  task automatic wait_fixed_point(input longint timeout);
    longint start;
    bit done;
    int remaining;
    start = cycle;
    do begin
      wait_cycles(64);
      done = 1'b1;
      for (int b = 0; b < 4; b++)
        if (!at_fixed_point(b))
          done = 1'b0;
      if (cycle - start > timeout)
        fail("banks do not settle");
    end while (!done);
    // invisible updates may remain before the rest, one a window
    remaining = 0;
    for (int b = 0; b < 4; b++)
      if (rest_updates[b] > remaining)
        remaining = rest_updates[b];
    wait_frames(3 + remaining);
  endtask

  function automatic logic [31:0] delay_register(input int bank);
    return {18'(bank_state[bank].integrator), 1'b0, 13'(delay_word(bank_state[bank]))};
  endfunction

  task automatic check_delays();
    for (int b = 0; b < 4; b++)
      expect_read(AddrDelay + b, delay_register(b), 32'hFFFFDFFF);
    wait_packets();
  endtask

  task automatic check_lags(input int lanes);
    logic [31:0] value;
    for (int k = 0; k < 4; k++)
      if (lanes[k]) begin
        read_value(AddrLag + k, value);
        if (!value[31] || int'(value[15:0]) != lane_last[k].estimate)
          fail($sformatf("LAG_%0d reads 0x%08h, expected estimate %0d", k, value, lane_last[k].estimate));
      end
  endtask

  task automatic check_tracking_status(input int lanes);
    for (int k = 0; k < 4; k++)
      if (lanes[k])
        expect_read(AddrLaneSts + k, {16'(lane_last[k].peak_sum), 12'b0, 4'b0110}, 32'hFFFF000F);
    wait_packets();
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    @(negedge clk_core);
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    sample_check = 1'b0;
    if (low_cycles > 4) begin
      wait_cycles(4);
      @(negedge clk_core);
      core_in_reset = 1'b1;
      wait_cycles(low_cycles - 4);
    end else
      wait_cycles(low_cycles);
    @(negedge clk_core);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    regs.reset();
    reset_banks();
    reads.delete();
  endtask

  task automatic pulse_lane_reset(input int k, input int low_cycles);
    @(negedge rclk[k]);
    lane_rst_n[k] = 1'b0;
    repeat (low_cycles) @(negedge rclk[k]);
    lane_rst_n[k] = 1'b1;
  endtask

  // workload and lane alignment across ppm and skew

  // once a lane tracks it must keep tracking, in the aligned group and without overflow
  task automatic watch_lock(inout bit [3:0] tracking_seen);
    logic [31:0] status;
    for (int k = 0; k < 4; k++) begin
      read_value(AddrLaneSts + k, status);
      if (status[3])
        fail($sformatf("lane %0d buffer overflows (LANE_STS 0x%08h)", k, status));
      if (tracking_seen[k] && status[2:0] != 3'b110)
        fail($sformatf("lane %0d loses lock (LANE_STS 0x%08h)", k, status));
      if (status[2:0] == 3'b110)
        tracking_seen[k] = 1'b1;
    end
  endtask

  task automatic test_workload();
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    bit [3:0] tracking_seen;
    lane_ppm = '{200.0, -200.0, 90.0, -70.0};
    chassis_ppm = -300.0;
    tx_skew = '{0, 8, 3, 5};
    tx_lag = '{37, 150, 301, 420};
    tx_late = '{0, 4, 12, 2};
    tx_skip_before_mark = 6;
    tracking_seen = 4'b0;
    bring_up(64, 16, 20, 1'b1);
    settle_watch = 1'b1;
    while (settled_cycles < 4096) begin
      watch_lock(tracking_seen);
      if (cycle - settle_origin > 50000)
        fail("the loop does not settle within 50000 cycles");
    end
    read_value(AddrErrors, errors_before);
    check_tracking_status(4'b1111);
    check_lags(4'b1111);
    wait_frames(4);
    read_value(AddrErrors, errors_after);
    if (errors_after[23:0] != 0 || errors_after[31:24] != errors_before[31:24])
      fail($sformatf("ERRORS moved from 0x%08h to 0x%08h while settled", errors_before, errors_after));
    check_tracking_status(4'b1111);
    $display("FIGURE settle_cycles %0d", last_unsettled + 1 - settle_origin);
    $display("FIGURE samples_per_cycle %.3f", real'(settled_samples) / real'(settled_cycles));
  endtask

  // register map, packet errors and a lane 0 reset inside a packet

  task automatic expect_abort(input logic [31:0] header, inout int aborts);
    push_packet(1, header, 0, 0);
    aborts++;
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] values [4];
    int aborts;
    int low_run;
    int longest_low;
    packet_t packet;
    aborts = 0;

    for (int address = AddrId; address <= AddrLoop; address++)
      expect_register(address);
    for (int k = 0; k < 4; k++) begin
      expect_register(AddrBank + k);
      expect_register(AddrFreq + k);
      expect_read(AddrLaneSts + k, 0, 32'hFFFFFFFC);
      expect_read(AddrLag + k, 0);
      expect_read(AddrDelay + k, 0);
    end
    expect_read(AddrErrors, 0);
    expect_read('h05, 0);
    expect_read('h07, 0);
    expect_read('h1D, 0);
    expect_read('h20, 0);
    expect_read('hFFF, 0);
    expect_read('h1000, 0);
    expect_read('h1802, 0);
    expect_read('h2000, 0);
    expect_read('h2A00, 0);
    expect_read('h3000, 0);
    expect_read('hFFFF, 0);
    for (int k = 0; k < 4; k++) begin
      read_value(AddrLaneSts + k, status);
      if (status[1:0] > 2'd1)
        fail($sformatf("LANE_STS_%0d reads 0x%08h before any frame", k, status));
    end

    // read-back under masks
    write_register(AddrCtrl, 32'hFFFFFF0F);
    write_register(AddrFrame, 32'hFEFFFFFF);
    write_register(AddrSeed, 32'hFFFFFFFF);
    write_register(AddrLoop, 32'hFFFFE0FF);
    for (int k = 0; k < 4; k++) begin
      write_register(AddrBank + k, 32'hFFFFFFF8 | (3 - k) | ((k % 2 == 0) ? 4 : 0));
      values[k] = $urandom;
      write_register(AddrFreq + k, values[k]);
    end
    for (int address = AddrId; address <= AddrLoop; address++)
      expect_register(address);
    for (int k = 0; k < 4; k++) begin
      expect_register(AddrBank + k);
      expect_register(AddrFreq + k);
    end
    wait_packets();
    wait_cycles(100);
    for (int b = 0; b < 4; b++)
      if (smp_valid[b] || smp_i[b] != 0 || smp_q[b] != 0)
        fail($sformatf("bank %0d drives samples with BANK_EN low", b));

    // read-only registers ignore writes
    push_packet(2, write_header(AddrId, 1), 32'h0, 0);
    for (int k = 0; k < 4; k++) begin
      push_packet(2, write_header(AddrLaneSts + k, 1), 32'hFFFFFFFF, 0);
      push_packet(2, write_header(AddrLag + k, 1), 32'hFFFFFFFF, 0);
      push_packet(2, write_header(AddrDelay + k, 1), 32'hFFFFFFFF, 0);
    end
    push_packet(2, write_header(AddrErrors, 1), 32'hFFFFFFFF, 0);
    expect_read(AddrId, 32'h46534101);
    for (int k = 0; k < 4; k++) begin
      expect_read(AddrLaneSts + k, 0, 32'hFFFFFFFC);
      expect_read(AddrLag + k, 0);
      expect_read(AddrDelay + k, 0);
    end
    expect_read(AddrErrors, 0);

    // successive packets on one register
    write_register(AddrFreq + 2, 32'h12345678);
    expect_register(AddrFreq + 2);
    write_register(AddrFreq + 2, 32'h9ABCDEF0);
    expect_register(AddrFreq + 2);
    wait_packets();

    // defaults back, banks enabled
    write_register(AddrCtrl, 32'h000000FF);
    write_register(AddrFrame, 32'h00200080);
    write_register(AddrSeed, 32'h2AC3E5F1);
    write_register(AddrLoop, 32'h00001441);
    for (int k = 0; k < 4; k++) begin
      write_register(AddrBank + k, k);
      write_register(AddrFreq + k, 0);
    end
    for (int address = AddrId; address <= AddrLoop; address++)
      expect_register(address);
    wait_packets();

    // malformed headers, each followed by a good packet
    expect_abort({4'd0, 4'd1, 8'h00, 16'h000C}, aborts);
    expect_abort({4'd3, 4'd1, 8'h00, 16'h000C}, aborts);
    expect_abort({4'd15, 4'd0, 8'h00, 16'h000C}, aborts);
    expect_abort({4'd1, 4'd0, 8'h00, 16'h000C}, aborts);
    expect_abort({4'd1, 4'd3, 8'h00, 16'h000C}, aborts);
    expect_abort({4'd2, 4'd1, 8'h00, 16'h0000}, aborts);
    expect_abort({4'd1, 4'd1, 8'h40, 16'h000C}, aborts);
    expect_abort({4'd2, 4'd0, 8'h01, 16'h0000}, aborts);
    expect_abort(write_header(AddrFreq, 2), aborts);
    expect_abort(write_header(table_address(1, 3), 1), aborts);
    expect_abort(write_header(coefficient_address(4, 9), 1), aborts);
    write_register(AddrFreq + 1, 32'h02000000);
    expect_register(AddrFreq + 1);
    expect_read(AddrErrors, 32'(aborts), 32'h00FFFFFF);
    wait_packets();

    // truncated packets: a word other than CFG ends the packet, a SKIP does not
    packet.length = 2;
    packet.immediate = 1'b0;
    packet.ctl = '{CtlCfg, CtlData, CtlCfg, CtlCfg};
    packet.data = '{write_header(AddrFreq + 1, 1), 32'h04000000, 0, 0};
    packets.push_back(packet);
    aborts++;
    packet.length = 3;
    packet.ctl = '{CtlCfg, CtlCfg, 4'd9, CtlCfg};
    packet.data = '{write_header(table_address(2, 5), 2), 32'h1, 32'h2, 0};
    packets.push_back(packet);
    aborts++;
    packet.length = 2;
    packet.ctl = '{CtlCfg, CtlMark, CtlCfg, CtlCfg};
    packet.data = '{write_header(AddrFreq + 3, 1), 32'h04000000, 0, 0};
    packets.push_back(packet);
    aborts++;
    expect_register(AddrFreq + 1);
    expect_register(AddrFreq + 3);
    packet.length = 3;
    packet.ctl = '{CtlCfg, CtlSkip, CtlCfg, CtlCfg};
    packet.data = '{write_header(AddrFreq + 3, 1), 32'h0, 32'h06000000, 0};
    packets.push_back(packet);
    regs.write(AddrFreq + 3, 32'h06000000);
    expect_register(AddrFreq + 3);
    expect_read(AddrErrors, 32'(aborts), 32'h00FFFFFF);
    wait_packets();

    // lane 0 reset between a header and its data word
    write_register(AddrFreq + 2, 32'h0A000000);
    expect_register(AddrFreq + 2);
    wait_packets();
    push_packet(1, write_header(AddrFreq + 2, 1), 0, 0);
    wait_packets();
    wait_cycles(100);
    aborts++;
    pulse_lane_reset(0, 30);
    write_register(AddrFreq + 3, 32'h0C000000, 1'b1);
    expect_register(AddrFreq + 2);
    expect_register(AddrFreq + 3);
    expect_read(AddrErrors, 32'(aborts), 32'hFFFFFFFF);
    wait_packets();

    // a coefficient write displaces the read of its bank alone
    wait_cycles(60);
    if (smp_valid != 4'b1111)
      fail($sformatf("smp_valid is %b with every bank enabled", smp_valid));
    write_entry(coefficient_address(2, 17), 64'h0000_0000_0102_0304);
    longest_low = 0;
    low_run = 0;
    repeat (600) begin
      @(negedge clk_core);
      if (smp_valid[0] != 1'b1 || smp_valid[1] != 1'b1 || smp_valid[3] != 1'b1)
        fail("a write to bank 2 drops the samples of another bank");
      low_run = smp_valid[2] ? 0 : low_run + 1;
      if (low_run > longest_low)
        longest_low = low_run;
    end
    if (longest_low < 48)
      fail($sformatf("smp_valid[2] is low for %0d cycles after a coefficient write", longest_low));
    if (!smp_valid[2])
      fail("smp_valid[2] stays low");

    // sums tied at lags 0, 1 and 2: lag 0 cannot be the peak, so p is 1 with e and d both zero, and q is 0
    // a tie needs an even count of bits that differ between neighbouring lags, which the default seed gives at
    // 20 marker words and not at 16; 368 clears THRESH * MARK_LEN and every other lag, and has bit 7 clear
    tx_tie = '{368, 368, 368, 368};
    bring_up(64, 20, 17, 1'b0);
    wait_tracking(4'b1111, 20000);
    wait_frames(2);
    for (int k = 0; k < 4; k++)
      if (lane_last[k].estimate != 64 || lane_last[k].peak_sum != 368)
        fail($sformatf("the model reads the tied window of lane %0d as %0d", k, lane_last[k].estimate));
    check_lags(4'b1111);
    check_tracking_status(4'b1111);
  endtask

  // resets of the core in mid-traffic

  task automatic test_core_reset();
    logic [31:0] value;
    tx_lag = '{33, 97, 250, 402};
    bring_up(128, 32, 24, 1'b1, 0, 15);
    wait_tracking(4'b1111, 20000);

    // long reset, then a read in the first accepted lane word
    wait_position(0, 40);
    pulse_core_reset(40);
    expect_read(AddrSeed, 32'h2AC3E5F1, 32'hFFFFFFFF, 1'b1);
    write_frame_settings(128, 32, 24, 0, 15);
    write_frequencies();
    expect_register(AddrFreq);
    wait_packets();
    wait_cycles(60);
    sample_check = 1'b1;
    expect_read(AddrErrors, 0, 32'h00FFFF00);
    wait_tracking(4'b1111, 20000);
    wait_fixed_point(40000);
    check_delays();

    // two-cycle reset while lane 0 carries writes that must not survive it
    for (int n = 1; n <= 12; n++)
      push_packet(2, write_header(AddrFreq + 3, 1), 32'h00A00000 | n, 0);
    while (packets_sent < 6 || lane_position(0) < 40 || lane_position(0) > 60)
      @(negedge rclk[0]);
    packets.delete();
    packet_position = 0;
    pulse_core_reset(2);
    expect_read(AddrFreq + 3, 0, 32'hFFFFFFFF, 1'b1);
    expect_read(AddrErrors, 0, 32'h00FFFF00);
    wait_packets();
    write_frame_settings(128, 32, 24, 0, 15);
    write_frequencies();
    wait_packets();
    wait_cycles(60);
    sample_check = 1'b1;
    wait_tracking(4'b1111, 20000);
    read_value(AddrErrors, value);
    if (value[23:8] != 0)
      fail($sformatf("ERRORS reads 0x%08h after the short reset", value));
    wait_fixed_point(40000);
    check_delays();
  endtask

  // each lane reset alone while the others run

  task automatic test_lane_reset();
    logic [31:0] status;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    tx_lag = '{44, 130, 260, 390};
    write_register(AddrBank + 3, 1);
    bring_up(64, 16, 24, 1'b1, 0, 15);
    wait_tracking(4'b1111, 20000);
    wait_fixed_point(40000);
    tx_restart_frames = 1'b1;
    read_value(AddrErrors, errors_before);
    for (int k = 0; k < 4; k++) begin
      wait_position(k, 28);
      tx_lag[k] = tx_lag[k] + 3;
      pulse_lane_reset(k, 10);
      if (k == 0)
        expect_read(AddrId, 32'h46534101, 32'hFFFFFFFF, 1'b1);
      wait_cycles(64);
      for (int other = 0; other < 4; other++)
        if (other != k) begin
          read_value(AddrLaneSts + other, status);
          if (status[1:0] != 2'd2)
            fail($sformatf("lane %0d leaves tracking while lane %0d is reset", other, k));
        end
      wait_tracking(4'b1 << k, 20000);
      wait_fixed_point(40000);
      check_lags(4'b1111);
      check_delays();
    end

    // leaving and joining the group is no misalignment
    read_value(AddrErrors, errors_after);
    if (errors_after[31:8] != errors_before[31:8])
      fail($sformatf("ERRORS reads 0x%08h before the lane resets and 0x%08h after them", errors_before, errors_after));
  endtask

  // steady lag and lag steps

  task automatic test_steady_step();
    tx_lag = '{37, 100, 200, 300};
    tx_late = '{0, 8, 4, 0};
    bring_up(64, 16, 24, 1'b1);
    wait_fixed_point(40000);
    note($sformatf("settled %0d cycles after frames began", cycle - settle_origin));
    check_delays();
    wait_frames(6);
    check_delays();
    check_lags(4'b1111);
    tx_lag = '{37, 103, 350, 298};
    wait_fixed_point(40000);
    check_delays();
    wait_frames(6);
    check_delays();
    check_lags(4'b1111);
  endtask

  // fraction swept over one lag on every lane

  task automatic test_fraction_sweep();
    int base [4];
    int deviation;
    int worst;
    // at these lags the side lobes of the default sequence leave every point of the sweep within one code,
    // while at most other lags they move the estimate by up to three codes
    base = '{52, 155, 283, 380};
    tx_lag = base;
    // a loop that settles in two windows starts every point from rest, so no hidden update is in doubt
    bring_up(64, 16, 20, 1'b1, 0, 15);
    wait_tracking(4'b1111, 20000);
    worst = 0;
    for (int m = -8; m <= 8; m++) begin
      for (int k = 0; k < 4; k++) begin
        tx_lag[k] = (m < 0) ? base[k] - 1 : base[k];
        tx_late[k] = (m < 0) ? 16 + m : m;
      end
      wait_frames(4);
      check_lags(4'b1111);
      for (int k = 0; k < 4; k++) begin
        deviation = lane_last[k].estimate - lane_true_lag[k];
        if (deviation < 0)
          deviation = -deviation;
        if (deviation > worst)
          worst = deviation;
      end
    end
    note($sformatf("largest distance of an estimate from the sent fraction: %0d/64 lag", worst));
    if (worst > 1)
      fail($sformatf("fraction recovered %0d codes from the sent lag", worst));
  endtask

  // acquisition at both ends of the search range

  task automatic test_search_ends();
    int anchor_before;
    tx_lag = '{1, 510, 256, 509};
    tx_late = '{0, 0, 4, 0};
    write_register(AddrBank + 2, 32'h000000F6);
    bring_up(64, 16, 24, 1'b1, 0, 15);
    wait (bank_locked[2]);
    anchor_before = bank_anchor[2];
    bank_unchecked[2] = 1'b1;
    wait_tracking(4'b1111, 20000);
    check_lags(4'b1111);
    check_tracking_status(4'b1111);
    wait_frames(8);
    check_lags(4'b1111);
    check_phase_steps(anchor_before);
    check_nco_sync();
  endtask

  // delay ramp through several wraps of the code

  task automatic test_delay_ramp();
    int whole_seen [int];
    tx_lag = '{24, 90, 180, 270};
    // a full-scale tone, so the phases whose taps sum above one saturate
    tone_amplitude = 8191;
    bring_up(64, 16, 24, 1'b1, 0, 15);
    wait_fixed_point(40000);
    step_limit = 1;
    for (int lag = 25; lag <= 72; lag++) begin
      tx_lag[0] = lag;
      wait_frames(1);
      whole_seen[delay_word(bank_state[0]) >> 8] = 1;
    end
    wait_fixed_point(40000);
    whole_seen[delay_word(bank_state[0]) >> 8] = 1;
    if (whole_seen.num() < 4)
      fail($sformatf("the ramp crossed only %0d whole-sample values", whole_seen.num()));
    if (saturated_samples == 0)
      fail("no sample reached saturation");
    note($sformatf("largest output step at a delay change: %0d, tap sum ripple %.1f, %0d samples saturated",
                   max_output_step[0], gain_ripple, saturated_samples));
    check_delays();
  endtask

  // one marker word read as a skip

  task automatic test_misread();
    logic [31:0] status;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int frames;
    tx_lag = '{70, 140, 210, 280};
    bring_up(64, 16, 24, 1'b1, 0, 15);
    wait_tracking(4'b1111, 20000);
    wait_fixed_point(40000);
    read_value(AddrErrors, errors_before);
    wait_position(2, 40);
    tx_misread_lane = 2;
    wait_position(2, 20);
    frames = 0;
    do begin
      wait_frames(1);
      frames++;
      read_value(AddrLaneSts + 2, status);
      if (frames > 2)
        fail($sformatf("lane 2 does not recover from a misread marker word (LANE_STS 0x%08h)", status));
    end while (status[1:0] != 2'd2 || int'(status[31:16]) != lane_last[2].peak_sum);
    note($sformatf("lane 2 tracks again %0d frames after the misread word", frames));
    wait_fixed_point(40000);
    check_lags(4'b1111);
    check_delays();

    // the short frame must have been seen as a misalignment
    read_value(AddrErrors, errors_after);
    if (errors_after[31:24] == errors_before[31:24] || errors_after[23:0] != errors_before[23:0])
      fail($sformatf("ERRORS reads 0x%08h before and 0x%08h after the misread word", errors_before, errors_after));
  endtask

  // seed change while every lane tracks

  task automatic test_seed_change();
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [63:0] entry;
    packet_t packet;
    // lane 2 peaks on the 13th candidate of an acquisition pass
    tx_lag = '{45, 120, 209, 330};
    tx_late = '{0, 6, 2, 10};
    bring_up(64, 16, 24, 1'b1, 0, 15);
    wait_tracking(4'b1111, 20000);
    wait_fixed_point(40000);
    check_lags(4'b1111);
    read_value(AddrErrors, errors_before);

    // the transmitters change sequence at the frame marker after the write
    wait_position(0, tx_mark_len + 4);
    write_register(AddrSeed, 32'h01234567);
    tx_seed_next = 31'h01234567;
    tx_seed_frame = tx_frames[0];
    wait_packets();
    for (int f = 0; f < 3; f++) begin
      wait_position(0, tx_frame_len - 4);
      check_tracking_status(4'b1111);
      wait_position(0, 4);
    end
    check_lags(4'b1111);
    wait_fixed_point(40000);
    check_delays();

    // a table write that loses its first data word is aborted, and the next one, with a skip inside, is written whole
    entry = nco_table[0][9];
    packet.length = 2;
    packet.immediate = 1'b0;
    packet.ctl = '{CtlCfg, CtlData, CtlCfg, CtlCfg};
    packet.data = '{write_header(table_address(4, 9), 2), 32'h5A5A5A5A, 0, 0};
    packets.push_back(packet);
    packet.length = 4;
    packet.ctl = '{CtlCfg, CtlSkip, CtlCfg, CtlCfg};
    packet.data = '{write_header(table_address(4, 9), 2), 32'hA5A5A5A5, entry[31:0], entry[63:32]};
    packets.push_back(packet);
    wait_packets();
    read_value(AddrErrors, errors_after);
    if (errors_after[7:0] != errors_before[7:0] + 8'd1 || errors_after[31:8] != errors_before[31:8])
      fail($sformatf("ERRORS reads 0x%08h before the broken table write and 0x%08h after it", errors_before,
                     errors_after));
    wait_cycles(4 * tx_frame_len);
    check_lags(4'b1111);
    check_delays();
  endtask

  // lane 0 overflows while the other lanes send only skips

  task automatic test_overflow();
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] value;
    logic [31:0] written [$];
    int pairs;
    int results;
    int rejoin_limit;
    bit overflow_shown;
    longint last_in;
    longint first_out;
    longint back;
    longint start;
    tx_lag = '{50, 160, 270, 380};
    bring_up(64, 16, 24, 1'b0, 0, 15);
    wait_tracking(4'b1111, 20000);
    read_value(AddrLaneSts, status);
    read_value(AddrErrors, errors);
    if (status[3] || errors[23:16] != 0)
      fail($sformatf("lane 0 overflows before the test (LANE_STS 0x%08h, ERRORS 0x%08h)", status, errors));

    // each pair writes the next value and reads it back, so the results never fall, and lane 0's
    // status is polled after every pair
    pairs = 48;
    wait_position(0, tx_mark_len + 2);
    status_collect = 1'b1;
    for (int n = 1; n <= pairs; n++) begin
      push_packet(2, write_header(AddrFreq, 1), 32'(n), 0);
      push_packet(1, read_header(AddrFreq), 0, 0);
      push_packet(1, read_header(AddrLaneSts), 0, 0);
    end
    tx_pause = '{0, 80, 80, 80};
    while (packets.size() > 0)
      wait_cycles(8);
    wait_cycles(200);
    status_collect = 1'b0;

    // a tracking lane's status carries its peak sum in the upper half, so it never reads as a written value
    last_in = -1;
    first_out = -1;
    back = -1;
    overflow_shown = 1'b0;
    foreach (status_log[m]) begin
      value = status_log[m];
      if (value <= 32'hFFFF) begin
        written.push_back(value);
        continue;
      end
      if (value[3])
        overflow_shown = 1'b1;
      if (first_out < 0) begin
        if (value[2])
          last_in = status_log_cycle[m];
        else
          first_out = status_log_cycle[m];
      end else if (back < 0 && value[2:0] == 3'b110)
        back = status_log_cycle[m];
    end
    results = written.size();
    note($sformatf("%0d of %0d reads returned, last %0d", results, pairs, (results > 0) ? written[results-1] : -1));
    if (verbose)
      foreach (status_log[m])
        note($sformatf("result %0d at cycle %0d: 0x%08h", m, status_log_cycle[m], status_log[m]));
    for (int m = 0; m < results; m++) begin
      if (written[m] > 32'(pairs))
        fail($sformatf("read %0d returns %0d, which was never written", m, written[m]));
      if (m > 0 && written[m] < written[m-1])
        fail($sformatf("read %0d returns %0d after %0d, so an older word was read late", m, written[m],
                       written[m-1]));
    end
    // these pairs leave the lane before the group stops, well ahead of the overflow
    for (int m = 0; m < 5; m++)
      if (m >= results || written[m] != 32'(m + 1))
        fail($sformatf("pair %0d, sent before the overflow, is not committed in order", m + 1));

    // the overflow is recorded, and packets after it are committed
    write_register(AddrFreq, 32'h0000_1000);
    expect_register(AddrFreq);
    wait_packets();
    read_value(AddrErrors, errors);
    if (errors[23:16] == 0 || errors[7:0] == 0)
      fail($sformatf("ERRORS reads 0x%08h after the overflow", errors));
    read_value(AddrLaneSts, status);
    if (!status[3] && !overflow_shown)
      fail($sformatf("LANE_STS_0 never shows the overflow (last 0x%08h)", status));

    // the polls bracket the realignment, so the time between the last one in the group and the first one
    // back can only overstate the rejoin
    if (last_in < 0 || first_out < 0)
      fail($sformatf("the polls do not show lane 0 leave the aligned group (first out %0d)", first_out));
    rejoin_limit = 2 * (2 * tx_frame_len + 8 + 2) + 16;
    start = cycle;
    while (back < 0) begin
      if (cycle - start > 8 * rejoin_limit)
        fail($sformatf("lane 0 does not rejoin the aligned group (LANE_STS_0 0x%08h)", status));
      read_value(AddrLaneSts, status);
      if (status[2:0] == 3'b110)
        back = cycle;
    end
    note($sformatf("lane 0 leaves the aligned group after cycle %0d, is seen out at %0d and back at %0d", last_in,
                   first_out, back));
    if (back - last_in > rejoin_limit)
      fail($sformatf("lane 0 rejoins the aligned group %0d cycles after it left, limit %0d", back - last_in,
                     rejoin_limit));
    else
      note($sformatf("lane 0 rejoins within %0d cycles, limit %0d", back - last_in, rejoin_limit));
    wait_tracking(4'b1111, 20000);
    check_tracking_status(4'b1111);
  endtask

  // fill from a frame marker's latency

  function automatic int request_read(input int address);
    read_t entry;
    push_packet(1, read_header(address), 0, 0);
    entry.address = address;
    entry.expected = 0;
    entry.mask = 0;
    entry.tag = next_tag++;
    reads.push_back(entry);
    return entry.tag;
  endfunction

  task automatic read_group(output logic [31:0] status [4], output logic [31:0] errors, output longint at [4]);
    int tags [5];
    for (int k = 0; k < 4; k++)
      tags[k] = request_read(AddrLaneSts + k);
    tags[4] = request_read(AddrErrors);
    wait_packets();
    for (int k = 0; k < 4; k++) begin
      status[k] = read_results[tags[k]];
      at[k] = read_cycles[tags[k]];
    end
    errors = read_results[tags[4]];
  endtask

  // LANE_STS_K [15:4] gives the local frame slot s in which the lane's last marker was taken. With the
  // frame tick driven after core edge t, the take is recorded at edge t + 3 + 2s, or one edge later on
  // the other slot phase, so the middle is used. A marker driven at edge d is written at d + 3, one lane
  // half period into the input register and one lane period into the buffer. It is in the fill register
  // from the third core edge after that (two synchronizer stages, then the register), and its take is
  // recorded two edges after the fill that decided it. Each later word adds an entry two core cycles
  // after the one before, so a marker taken L cycles after it was driven had floor((L - 7) / 2) + 1
  // entries at and behind it. The status is sampled 2 to 4 cycles before its result leaves at `at`.
  function automatic int marker_entries(input int k, input logic [31:0] status, input longint at);
    real taken;
    real latency;
    taken = real'(tick_cycle) + 3.5 + 2.0 * real'(status[13:4]);
    while (taken > real'(at - 4))
      taken -= 2.0 * real'(tx_frame_len);
    latency = -1.0;
    for (int m = marker_sent[k].size() - 1; m >= 0 && latency < 0.0; m--)
      if (marker_sent[k][m] < taken - 7.0)
        latency = taken - marker_sent[k][m];
    if (latency < 0.0 || latency > 2.0 * real'(tx_frame_len))
      fail($sformatf("no frame marker sent on lane %0d explains LANE_STS 0x%08h", k, status));
    return $rtoi($floor((latency - 7.0) / 2.0)) + 1;
  endfunction

  // lane k sends a skip in place of chassis word `index`
  task automatic drop_word(input int k, input longint index);
    while (tx_next[k] != index)
      @(negedge rclk[k]);
    tx_pause[k] = 1;
  endtask

  int rejoin_stall_position = 40;
  int rejoin_stall_words = 12;
  int skew_stall_words = 11;

  function automatic bit in_band(input int entries);
    return entries >= 14 && entries <= 18;
  endfunction

  // the earliest of four skewed lanes overflows, and the realignment must bring the latest lane back to
  // the fill band with no further overflow

  task automatic test_overflow_skew();
    logic [31:0] status [4];
    logic [31:0] errors;
    logic [31:0] errors_before;
    logic [31:0] errors_back;
    longint at [4];
    longint last_in;
    longint first_out;
    longint back;
    longint band_cycle;
    int latest_before;
    int earliest_before;
    int back_entries;
    int band_entries;
    int entries;
    int outside;
    int overflows_before [4];
    int overflows_after [4];
    int rejoin_limit;
    int rounds;
    int lane;
    int last_entries;
    logic [31:0] value;
    bit left_again;
    bit errors_known;

    // lane 1 is earliest and fastest, lane 3 latest and slowest
    lane_ppm = '{-60.0, 200.0, 90.0, -200.0};
    chassis_ppm = -300.0;
    tx_skew = '{7, 0, 8, 8};
    tx_lag = '{55, 165, 275, 385};
    bring_up(64, 16, 24, 1'b0, 0, 15);
    wait_tracking(4'b1111, 20000);

    // aligned fills
    read_group(status, errors_before, at);
    latest_before = marker_entries(3, status[3], at[3]);
    earliest_before = marker_entries(1, status[1], at[1]);
    note($sformatf("aligned, lane 3 holds %0d entries and lane 1 %0d at their frame markers", latest_before,
                   earliest_before));
    if (!in_band(latest_before))
      fail($sformatf("lane 3 holds %0d entries at its marker while aligned, outside 14 to 18", latest_before));
    if (earliest_before - latest_before < 6 || earliest_before - latest_before > 10)
      fail($sformatf("lanes 1 and 3 hold %0d and %0d entries, not 8 words of skew apart", earliest_before,
                     latest_before));
    if (errors_before[23:16] != 0 || status[0][3] || status[1][3] || status[2][3] || status[3][3])
      fail($sformatf("a lane overflows before the test (ERRORS 0x%08h)", errors_before));

    // about ten frames of polls, every lane's status and the errors in turn
    rounds = 2 * (tx_frame_len - tx_mark_len - 1);
    wait_position(0, tx_mark_len + 1);
    status_log.delete();
    status_log_cycle.delete();
    status_collect = 1'b1;
    for (int n = 0; n < rounds; n++) begin
      for (int k = 0; k < 4; k++)
        push_packet(1, read_header(AddrLaneSts + k), 0, 0);
      push_packet(1, read_header(AddrErrors), 0, 0);
    end

    // lane 3 pauses long enough for lane 1 to overflow and short of the room of lanes 0 and 2
    wait_position(3, tx_mark_len + 4);
    tx_pause[3] = skew_stall_words;
    while (packets.size() > 0)
      wait_cycles(8);
    wait_cycles(200);
    status_collect = 1'b0;
    if (status_log.size() != 5 * rounds)
      fail($sformatf("%0d of %0d polls returned", status_log.size(), 5 * rounds));

    // membership is the group's, so every status read is a poll of it
    last_in = -1;
    first_out = -1;
    back = -1;
    band_cycle = -1;
    back_entries = -1;
    band_entries = -1;
    outside = -1;
    left_again = 1'b0;
    errors_known = 1'b0;
    overflows_before = '{0, 0, 0, 0};
    overflows_after = '{0, 0, 0, 0};
    foreach (status_log[m]) begin
      lane = m % 5;
      value = status_log[m];
      if (lane == 4) begin
        errors = value;
        if (back >= 0 && !errors_known) begin
          errors_back = value;
          errors_known = 1'b1;
        end else if (errors_known && errors[31:16] != errors_back[31:16])
          left_again = 1'b1;
        continue;
      end
      if (value[3]) begin
        if (back < 0)
          overflows_before[lane]++;
        else
          overflows_after[lane]++;
      end
      if (first_out < 0) begin
        if (value[2])
          last_in = status_log_cycle[m];
        else
          first_out = status_log_cycle[m];
      end else if (back < 0) begin
        if (value[2])
          back = status_log_cycle[m];
      end else if (!value[2])
        left_again = 1'b1;
      if (lane == 3 && back >= 0) begin
        entries = marker_entries(3, value, status_log_cycle[m]);
        if (verbose)
          note($sformatf("poll at %0d: lane 3 holds %0d entries at its marker", status_log_cycle[m], entries));
        if (back_entries < 0)
          back_entries = entries;
        else if (band_cycle < 0 && in_band(entries)) begin
          band_cycle = status_log_cycle[m];
          band_entries = entries;
        end else if (band_cycle >= 0 && !in_band(entries) && outside < 0)
          outside = entries;
        last_entries = entries;
      end
    end
    status_log.delete();
    status_log_cycle.delete();

    rejoin_limit = 2 * (2 * tx_frame_len + 8 + 2) + 16;
    note({$sformatf("overflow with skew: overflows %0d %0d %0d %0d, after rejoin %0d %0d %0d %0d; ",
                    overflows_before[0], overflows_before[1], overflows_before[2], overflows_before[3],
                    overflows_after[0], overflows_after[1], overflows_after[2], overflows_after[3]),
          $sformatf("gaps %0d, realignments %0d; rejoin %0d cycles, limit %0d; ", errors[23:16], errors[31:24],
                    (back >= 0) ? back - last_in : -1, rejoin_limit),
          $sformatf("lane 3 holds %0d entries at the realigning marker and %0d, %0d cycles after the rejoin",
                    back_entries, band_entries, (band_cycle >= 0) ? band_cycle - back : -1)});
    if (overflows_before[1] == 0 || errors[23:16] == 0)
      fail("lane 1 does not overflow");
    if (overflows_before[0] != 0 || overflows_before[2] != 0 || overflows_before[3] != 0)
      fail("a lane other than lane 1 overflows during the pause");
    if (last_in < 0 || first_out < 0 || back < 0)
      fail($sformatf("the group does not realign and come back within ten frames (first out %0d)", first_out));
    if (overflows_after[0] + overflows_after[1] + overflows_after[2] + overflows_after[3] != 0 ||
        !errors_known || errors[23:16] != errors_back[23:16])
      fail($sformatf("a lane overflows again after the rejoin (overflows %0d %0d %0d %0d, ERRORS 0x%08h, then 0x%08h)",
                     overflows_after[0], overflows_after[1], overflows_after[2], overflows_after[3], errors_back,
                     errors));
    if (left_again)
      fail($sformatf("the group leaves alignment again after the rejoin (ERRORS 0x%08h, then 0x%08h)", errors_back,
                     errors));
    if (back - last_in > rejoin_limit)
      fail($sformatf("the group rejoins %0d cycles after it left, limit %0d", back - last_in, rejoin_limit));
    if (band_cycle < 0 || band_cycle - back > 4 * tx_frame_len)
      fail($sformatf("lane 3 holds %0d entries at its marker two frames after the rejoin, outside 14 to 18",
                     last_entries));
    if (outside >= 0)
      fail($sformatf("lane 3 leaves the fill band after the rejoin, with %0d entries", outside));
  endtask

  // a full lane alone receives the next frame marker and drops it at the early level, so the group
  // realigns only on the marker after it

  task automatic test_rejoin_worst();
    logic [31:0] status [4];
    logic [31:0] errors;
    logic [31:0] value;
    longint at [4];
    longint marker;
    longint last_in;
    longint first_out;
    longint back;
    int polls;
    int results;
    int rejoin_limit;
    lane_ppm = '{-60.0, 200.0, 90.0, -200.0};
    chassis_ppm = -300.0;
    tx_skew = '{7, 0, 8, 8};
    tx_lag = '{45, 175, 265, 395};
    bring_up(64, 16, 24, 1'b0, 0, 15);
    wait_tracking(4'b1111, 20000);
    read_group(status, errors, at);
    if (errors[23:16] != 0 || status[1][3])
      fail($sformatf("lane 1 overflows before the test (ERRORS 0x%08h)", errors));

    // lane 1 is polled from here on, one read in every free word of lane 0
    polls = 4 * (tx_frame_len - tx_mark_len - 1);
    wait_position(1, 1);
    marker = tx_next[1] - 1 + tx_frame_len;
    status_log.delete();
    status_log_cycle.delete();
    status_collect = 1'b1;
    for (int n = 0; n < polls; n++)
      push_packet(1, read_header(AddrLaneSts + 1), 0, 0);

    // lane 3 pauses until lane 1 overflows, and the other lanes then lose marker `marker`, which reaches
    // lane 1's head while it is still full
    wait_position(3, rejoin_stall_position);
    tx_pause[3] = rejoin_stall_words;
    fork
      drop_word(0, marker);
      drop_word(2, marker);
      drop_word(3, marker);
    join
    while (packets.size() > 0)
      wait_cycles(8);
    wait_cycles(200);
    status_collect = 1'b0;

    last_in = -1;
    first_out = -1;
    back = -1;
    foreach (status_log[m]) begin
      value = status_log[m];
      if (first_out < 0) begin
        if (value[2])
          last_in = status_log_cycle[m];
        else
          first_out = status_log_cycle[m];
      end else if (back < 0 && value[2])
        back = status_log_cycle[m];
    end
    results = status_log.size();
    status_log.delete();
    status_log_cycle.delete();
    read_group(status, errors, at);
    if (results != polls)
      fail($sformatf("%0d of %0d polls returned", results, polls));
    rejoin_limit = 2 * (2 * tx_frame_len + 8 + 2) + 16;
    note({$sformatf("rejoin worst case: %0d polls, lane 1 leaves after cycle %0d, is seen out at %0d and back at %0d; ",
                    results, last_in, first_out, back),
          $sformatf("rejoin %0d cycles, limit %0d; gaps %0d, realignments %0d", back - last_in, rejoin_limit,
                    errors[23:16], errors[31:24])});
    if (errors[23:16] == 0)
      fail("lane 1 does not overflow");
    if (status[0][3] || status[2][3] || status[3][3])
      fail("a lane other than lane 1 overflows");
    if (last_in < 0 || first_out < 0 || back < 0)
      fail($sformatf("the polls do not show lane 1 leave the group and come back (out %0d, back %0d)", first_out,
                     back));
    if (back - last_in > rejoin_limit)
      fail($sformatf("lane 1 rejoins the aligned group %0d cycles after it left, limit %0d", back - last_in,
                     rejoin_limit));
    wait_tracking(4'b1111, 20000);
  endtask

  // acquisition from the window captured while the first one is replayed

  task automatic test_history();
    longint first;
    int span;
    tx_lag = '{60, 170, 250, 350};
    bring_up(64, 16, 24, 1'b1, 0, 15);
    wait_tracking(4'b1111, 20000);
    wait_fixed_point(40000);
    check_lags(4'b1111);

    // every lane restarts mid-frame, and only the second frame after it carries a true marker sequence
    // two replays of a 16-word window take about 18 frames, so the true window is the only one for 28 frames
    span = 28;
    wait_position(0, 28);
    first = tx_frames[0];
    for (int k = 0; k < 4; k++)
      for (longint f = first; f < first + span; f++)
        if (f != first + 1)
          tx_inverted[k][f] = 1'b1;
    // lane 2 peaks on the 14th candidate of an acquisition pass
    tx_lag = '{75, 190, 209, 330};
    tx_late = '{4, 0, 14, 2};
    fork
      pulse_lane_reset(0, 10);
      pulse_lane_reset(1, 10);
      pulse_lane_reset(2, 10);
      pulse_lane_reset(3, 10);
    join
    while (tx_frames[0] < first + span - 2)
      wait_cycles(8);
    check_lags(4'b1111);
    for (int k = 0; k < 4; k++)
      tx_inverted[k].delete();
    wait_tracking(4'b1111, 20000);
    wait_fixed_point(40000);
    check_lags(4'b1111);
    check_delays();
  endtask

  // loop steps added to the NCO phase

  // the phase steps land at no stated sample, so bank 2 is judged again only once it is at rest
  function automatic int rest_of(input int bank, input int estimate, inout loop_state_t state);
    int total;
    logic [31:0] setting;
    loop_state_t next;
    total = 0;
    setting = regs.read(AddrBank + bank);
    for (int h = 0; h < 64; h++) begin
      next = loop_update(state, estimate, regs.kp(), regs.ki());
      total += loop_step(state, estimate, regs.kp(), regs.ki()) <<< setting[7:4];
      if (same_state(next, state))
        return total;
      state = next;
    end
    fail($sformatf("bank %0d does not come to rest in the model", bank));
    return 0;
  endfunction

  task automatic check_phase_steps(input int anchor_before);
    loop_state_t state;
    int phase;
    int expected;
    state.correction = 0;
    state.integrator = 0;
    phase = rest_of(2, lane_last[2].estimate, state);
    tx_lag[2] = tx_lag[2] - 100;
    wait_frames(4);
    wait_tracking(4'b0100, 20000);
    wait_frames(4);
    phase += rest_of(2, lane_last[2].estimate, state);
    set_bank_state(2, state);
    bank_locked[2] = 1'b0;
    lock_count[2] = 0;
    lock_tries[2] = 0;
    bank_unchecked[2] = 1'b0;
    wait_cycles(40);
    if (!bank_locked[2])
      fail("bank 2 does not lock after its phase steps");
    expected = (anchor_before + ((phase >> 25) & 127)) % TableEntries;
    if (bank_anchor[2] != expected)
      fail($sformatf("bank 2 phase moved %0d table entries, expected %0d", (bank_anchor[2] - anchor_before + 128) % 128,
                     (phase >> 25) & 127));
    note($sformatf("bank 2 phase moved by its loop steps, %0d table entries", (phase >> 25) & 127));
    wait_fixed_point(20000);
    check_delays();
  endtask

  // NCO phase restarted by the frame tick

  function automatic bit word_holds(input int bank, input int updates);
    loop_state_t state;
    int lane;
    lane = regs.lane_sel(bank);
    state = bank_state[bank];
    for (int h = 0; h < updates; h++) begin
      state = loop_update(state, lane_last[lane].estimate, regs.kp(), regs.ki());
      if (delay_word(state) != delay_word(bank_state[bank]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // the banks must keep their delay words while they lock again
  task automatic check_nco_sync();
    int offset;
    int expected;
    int shift_seen [4];
    bit holding;
    do begin
      wait_cycles(64);
      holding = 1'b1;
      for (int b = 0; b < 4; b++)
        if (!word_holds(b, 8))
          holding = 1'b0;
    end while (!holding);
    sample_check = 1'b0;
    write_register(AddrCtrl, 32'h000001FF);
    wait_packets();
    wait_cycles(4 * tx_frame_len);
    for (int b = 0; b < 4; b++) begin
      bank_locked[b] = 1'b0;
      lock_count[b] = 0;
      lock_tries[b] = 0;
    end
    @(negedge clk_core);
    sample_check = 1'b1;
    wait_cycles(40);
    for (int b = 0; b < 4; b++) begin
      if (!bank_locked[b])
        fail($sformatf("bank %0d does not lock after NCO_SYNC", b));
      expected = entries_per_cycle(b) * int'(-7 - tick_cycle - 1);
      offset = ((bank_anchor[b] - expected) % TableEntries + TableEntries) % TableEntries;
      for (int shift = -2; shift <= 2; shift++)
        if (((entries_per_cycle(b) * shift) % TableEntries + TableEntries) % TableEntries == offset) begin
          note($sformatf("bank %0d restarts its phase %0d cycles from the frame tick's nominal point", b, shift));
          shift_seen[b] = shift;
          offset = -1;
        end
      if (offset >= 0)
        fail($sformatf("bank %0d phase after the frame tick is %0d entries away from zero", b, offset));
      // every NCO restarts in the same cycle, and every bank has the same latency from phase to output
      if (shift_seen[b] != shift_seen[0])
        fail($sformatf("bank %0d restarts its phase %0d cycles from bank 0", b, shift_seen[b] - shift_seen[0]));
    end
  endtask

  // run control

  task automatic run_delay_poll(input int bank);
    logic [31:0] value;
    logic [31:0] lag;
    wait (sample_check);
    forever begin
      read_value(AddrDelay + bank, value);
      read_value(AddrLag + regs.lane_sel(bank), lag);
      note($sformatf("poll bank %0d D %0d I %0d lag 0x%08h, scoreboard word %0d", bank, value[12:0],
                     $signed(value[31:14]), lag, delay_word(bank_state[bank])));
    end
  endtask

  task automatic run_watchdog();
    wait (cycle > watchdog_cycles);
    fail("watchdog");
  endtask

  longint tick_cycle = -1;

  task automatic run_frame_tick();
    forever begin
      wait_cycles(2 * tx_frame_len - 1);
      @(negedge clk_core);
      frame_tick = 1'b1;
      tick_cycle = cycle;
      @(negedge clk_core);
      frame_tick = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_bank=%d", trace_bank));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("skipped_words_allowed=%d", skipped_words_allowed));
    void'($value$plusargs("rejoin_stall_position=%d", rejoin_stall_position));
    void'($value$plusargs("rejoin_stall_words=%d", rejoin_stall_words));
    void'($value$plusargs("skew_stall_words=%d", skew_stall_words));
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = '0;
      lane_ctl[k] = CtlSkip;
    end
    reset_banks();
    case (test_name)
      "workload": watchdog_cycles = 70000;
      default: watchdog_cycles = 60000;
    endcase
    fork
      run_core_clock();
      run_lane_clock(0);
      run_lane_clock(1);
      run_lane_clock(2);
      run_lane_clock(3);
      run_transmitter(0);
      run_transmitter(1);
      run_transmitter(2);
      run_transmitter(3);
      count_release_edges(0);
      count_release_edges(1);
      count_release_edges(2);
      count_release_edges(3);
      run_frame_tick();
      run_watchdog();
    join_none
    reset_all();
    if ($value$plusargs("poll_bank=%d", trace_bank))
      fork
        run_delay_poll(trace_bank);
      join_none
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "steady_step": test_steady_step();
      "fraction_sweep": test_fraction_sweep();
      "search_ends": test_search_ends();
      "delay_ramp": test_delay_ramp();
      "misread": test_misread();
      "seed_change": test_seed_change();
      "history": test_history();
      "overflow": begin
        test_overflow();
        pulse_core_reset(40);
        wait_cycles(30);
        test_overflow_skew();
        pulse_core_reset(40);
        wait_cycles(30);
        test_rejoin_worst();
      end
      "overflow_skew": test_overflow_skew();
      "rejoin_worst": test_rejoin_worst();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (reads.size() != 0)
      fail("status reads left unanswered");
    if (skipped_words > 0)
      fail($sformatf("%0d delay words never reached the outputs", skipped_words));
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
