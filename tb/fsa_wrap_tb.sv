`timescale 1ns / 1ps

module fsa_wrap_tb;
  import fsa_model_pkg::*;

  // run settings

  localparam int FrameLen = 64;
  localparam int MarkLen = 32;
  localparam int Thresh = 24;
  localparam int Kp = 0;
  localparam int Ki = 15;
  localparam int ToneAmplitude = 6000;
  localparam logic [30:0] Seed = 31'h2AC3E5F1;

  string test_name = "code_wrap";
  int tone_steps [4] = '{1, 3, 5, 7};

  // every lane runs faster than the chassis word rate, so each sends a skip when no word is due
  real lane_ppm [4] = '{60.0, -40.0, 110.0, 10.0};
  real chassis_ppm = -120.0;
  localparam real LaneOffsetNs = 0.13;
  localparam real LaneStaggerNs = 0.31;
  int tx_skew [4] = '{0, 3, 1, 5};

`include "tb/fsa_top_harness.svh"

  // frame tick

  task automatic run_frame_tick();
    forever begin
      wait_cycles(2 * FrameLen - 1);
      @(negedge clk_core);
      frame_tick = 1'b1;
      @(negedge clk_core);
      frame_tick = 1'b0;
    end
  endtask

  // lane steps

  int tx_lag [4] = '{0, 0, 0, 0};
  int tx_late [4] = '{0, 0, 0, 0};

  function automatic void new_frame(input int k);
    logic [31:0] words [];
    if (tx_lag[k] != frame_lag[k] || tx_late[k] != frame_late[k]) begin
      frame_lag[k] = tx_lag[k];
      frame_late[k] = tx_late[k];
      frame_words(sequence_bits, frame_lag[k], frame_late[k], MarkLen, words);
      for (int j = 0; j < MarkLen; j++)
        frame_marks[k][j] = words[j];
    end
    tx_frames[k]++;
  endfunction

  task automatic wait_frames(input int count);
    longint target;
    target = tx_frames[0] + count;
    while (tx_frames[0] < target)
      wait_cycles(8);
  endtask

  // tables

  logic [63:0] nco_table [TableEntries];
  logic [63:0] coefficient_table [Phases];

  function automatic void write_entry(input int address, input logic [63:0] data);
    push_packet(3, write_header(address, 2), data[31:0], data[63:32]);
  endfunction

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

  function automatic void load_tables();
    logic [63:0] entry;
    real angle;
    for (int e = 0; e < TableEntries; e++) begin
      angle = 2.0 * 3.14159265358979 * real'(e) / real'(TableEntries);
      entry = '0;
      entry[13:0] = 14'(round_real(real'(ToneAmplitude) * $cos(angle)));
      entry[29:16] = 14'(round_real(real'(ToneAmplitude) * $sin(angle)));
      nco_table[e] = entry;
      write_entry(table_address(4, e), entry);
    end
    for (int c = 0; c < Phases; c++) begin
      entry = '0;
      for (int n = 0; n < Taps; n++)
        entry[8*n +: 8] = 8'(round_real(127.0 * windowed_sinc(real'(n) - 1.0 - real'(c) / 256.0)));
      coefficient_table[c] = entry;
      write_entry(coefficient_address(4, c), entry);
    end
  endfunction

  // wrap plan

  typedef struct {
    int lag;
    int late;
    int peak;
    int estimate;
    loop_state_t rest;
  } step_t;

  localparam int Steps = 3;
  step_t plan [4][Steps];
  int plan_word [4][Steps + 1];

  function automatic bit same_state(input loop_state_t a, input loop_state_t b);
    return a.correction == b.correction && a.integrator == b.integrator;
  endfunction

  // the bank stays on `target` and comes to rest within two more updates, as the step waits two frames
  function automatic bit rests_on(input loop_state_t state, input int estimate, input int target,
                                  output loop_state_t rest);
    loop_state_t next;
    for (int h = 0; h <= 2; h++) begin
      next = loop_update(state, estimate, Kp, Ki);
      if (delay_word(next) != target)
        return 1'b0;
      if (same_state(next, state)) begin
        rest = state;
        return 1'b1;
      end
      state = next;
    end
    return 1'b0;
  endfunction

  // a lag and fraction whose estimate moves the bank from `from` to `target` in one update and holds it there
  function automatic bit find_step(input loop_state_t from, input int previous_peak, input bit acquiring,
                                   input int target, output step_t found);
    logic [31:0] words [];
    estimate_t result;
    estimate_t again;
    loop_state_t state;
    loop_state_t rest;
    for (int lag = target / 16 - 1; lag <= target / 16 + 2; lag++) begin
      for (int late = 0; late < MarkLen; late++) begin
        frame_words(sequence_bits, lag, late, MarkLen, words);
        result = track(sequence_bits, words, Thresh, acquiring ? lag : previous_peak);
        if (!result.valid)
          continue;
        again = track(sequence_bits, words, Thresh, result.peak);
        state = loop_update(from, result.estimate, Kp, Ki);
        if (again.estimate != result.estimate || delay_word(state) != target)
          continue;
        if (!rests_on(state, result.estimate, target, rest))
          continue;
        if (acquiring && acquire(sequence_bits, words, Thresh).estimate != result.estimate)
          continue;
        found.lag = lag;
        found.late = late;
        found.peak = result.peak;
        found.estimate = result.estimate;
        found.rest = rest;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // each bank settles one code below a whole-sample boundary, steps up across it and back down
  function automatic void make_plan();
    loop_state_t start;
    bit found;
    int boundary;
    start.correction = 0;
    start.integrator = 0;
    for (int b = 0; b < 4; b++) begin
      found = 1'b0;
      for (int offset = 0; offset < 28 && !found; offset++) begin
        boundary = 1 + (7 * b + offset) % 28;
        plan_word[b] = '{0, 256 * boundary - 1, 256 * boundary, 256 * boundary - 1};
        found = find_step(start, 0, 1'b1, plan_word[b][1], plan[b][0]) &&
                find_step(plan[b][0].rest, plan[b][0].peak, 1'b0, plan_word[b][2], plan[b][1]) &&
                find_step(plan[b][1].rest, plan[b][1].peak, 1'b0, plan_word[b][3], plan[b][2]);
      end
      if (!found)
        fail($sformatf("no lag takes bank %0d across a code wrap in single codes", b));
      for (int s = 0; s < Steps; s++)
        note($sformatf("bank %0d step %0d: lag %0d with %0d of %0d words late, estimate %0d, delay word %0d -> %0d",
                       b, s, plan[b][s].lag, plan[b][s].late, MarkLen, plan[b][s].estimate, plan_word[b][s],
                       plan_word[b][s + 1]));
    end
  endfunction

  // scoreboard

  bit sample_check = 1'b0;
  int bank_anchor [4];
  int bank_word [4];
  int bank_next [4];
  bit bank_moving [4];
  longint compared [4] = '{0, 0, 0, 0};
  longint switch_seen [4];
  int step_now = -1;

  // a wrong sample is reported once for each bank and step, and the run goes on so that every step is judged
  longint mismatches [4] = '{0, 0, 0, 0};
  int mismatches_in_step [4] = '{0, 0, 0, 0};

  function automatic logic [27:0] expected_sample(input int bank, input longint t, input int anchor,
                                                  input int word);
    logic [63:0] x [Taps];
    int index;
    for (int n = 0; n < Taps; n++) begin
      index = (anchor + tone_steps[bank] * (int'(t) - (word >> 8) - n)) % TableEntries;
      if (index < 0)
        index += TableEntries;
      x[n] = nco_table[index];
    end
    return interpolate(coefficient_table[word & 255], x);
  endfunction

  // while a step is under way the old and the new word are both accepted, the old one only until the new one shows
  function automatic void check_sample(input int bank, input logic [27:0] observed);
    logic [27:0] old_sample;
    logic [27:0] new_sample;
    old_sample = expected_sample(bank, cycle, bank_anchor[bank], bank_word[bank]);
    compared[bank]++;
    if (bank_moving[bank]) begin
      new_sample = expected_sample(bank, cycle, bank_anchor[bank], bank_next[bank]);
      if (observed === new_sample) begin
        if (new_sample !== old_sample) begin
          bank_word[bank] = bank_next[bank];
          bank_moving[bank] = 1'b0;
          switch_seen[bank] = cycle;
        end
        return;
      end
    end
    if (observed === old_sample)
      return;
    mismatches[bank]++;
    if (mismatches_in_step[bank]++ == 0)
      $display("BENCH FAIL bank %0d sample i %0d q %0d, expected i %0d q %0d for delay word %0d%s (step %0d, cycle %0d)",
               bank, $signed(observed[13:0]), $signed(observed[27:14]), $signed(old_sample[13:0]),
               $signed(old_sample[27:14]), bank_word[bank],
               bank_moving[bank] ? $sformatf(" or i %0d q %0d for %0d", $signed(new_sample[13:0]),
                                             $signed(new_sample[27:14]), bank_next[bank]) : "",
               step_now, cycle);
  endfunction

  always @(negedge clk_core) begin
    if (sample_check)
      for (int b = 0; b < 4; b++) begin
        if (smp_valid[b] !== 1'b1)
          fail($sformatf("smp_valid[%0d] falls while the delay words move", b));
        check_sample(b, {smp_q[b], smp_i[b]});
      end
    check_status();
  end

  // the anchor is the table entry of x(-7), found from eight samples at delay word 0
  task automatic lock_banks();
    logic [27:0] samples [4][8];
    longint at [8];
    int found;
    for (int m = 0; m < 8; m++) begin
      @(negedge clk_core);
      at[m] = cycle;
      for (int b = 0; b < 4; b++)
        samples[b][m] = {smp_q[b], smp_i[b]};
    end
    for (int b = 0; b < 4; b++) begin
      found = 0;
      for (int a = 0; a < TableEntries; a++) begin
        bit fits;
        fits = 1'b1;
        for (int m = 0; m < 8; m++)
          if (expected_sample(b, at[m], a, 0) !== samples[b][m])
            fits = 1'b0;
        if (fits) begin
          found++;
          bank_anchor[b] = a;
        end
      end
      if (found != 1)
        fail($sformatf("%0d NCO phases explain the samples of bank %0d at delay word 0", found, b));
      bank_word[b] = 0;
      bank_moving[b] = 1'b0;
    end
  endtask

  function automatic logic [31:0] delay_register(input loop_state_t state);
    return {18'(state.integrator), 1'b0, 13'(delay_word(state))};
  endfunction

  // the step goes out at the next frame of every lane, and the delay registers show when it has landed
  // with these coefficients one code across the boundary gives the same samples, so only a sample that takes one
  // word's window and the other word's coefficients differs from both
  task automatic take_step(input int s);
    logic [31:0] value;
    bit landed;
    longint start;
    step_now = s;
    for (int b = 0; b < 4; b++) begin
      mismatches_in_step[b] = 0;
      tx_lag[b] = plan[b][s].lag;
      tx_late[b] = plan[b][s].late;
      bank_next[b] = plan_word[b][s + 1];
      bank_moving[b] = 1'b1;
      switch_seen[b] = -1;
    end
    start = cycle;
    do begin
      wait_frames(1);
      landed = 1'b1;
      for (int b = 0; b < 4; b++) begin
        read_value(AddrDelay + b, value);
        if (value[12:0] != 13'(plan_word[b][s + 1]))
          landed = 1'b0;
      end
      if (cycle - start > 12000)
        fail($sformatf("delay words do not reach step %0d", s));
    end while (!landed);
    wait_frames(2);
    for (int b = 0; b < 4; b++)
      expect_read(AddrDelay + b, $sformatf("read of 0x%0h returned", AddrDelay + b),
                  delay_register(plan[b][s].rest), 32'hFFFFDFFF);
    wait_packets();
    for (int b = 0; b < 4; b++) begin
      if (bank_moving[b])
        note($sformatf("bank %0d delay word %0d -> %0d gives equal samples, confirmed by DELAY_%0d", b,
                       bank_word[b], bank_next[b], b));
      else
        note($sformatf("bank %0d delay word %0d -> %0d at the outputs in cycle %0d", b,
                       plan_word[b][s], bank_next[b], switch_seen[b]));
      bank_word[b] = bank_next[b];
      bank_moving[b] = 1'b0;
    end
  endtask

  initial begin
    start_run();
    make_plan();
    start_clocks_and_lanes();
    fork
      run_frame_tick();
    join_none

    reset_dut();

    // settings and tables
    write_settings();
    for (int b = 0; b < 4; b++)
      write_register(AddrFreq + b, 32'(tone_steps[b]) << 25);
    load_tables();
    wait_packets();
    wait_cycles(60);
    if (smp_valid !== 4'b1111)
      fail($sformatf("smp_valid is %b after the tables are written", smp_valid));
    lock_banks();
    sample_check = 1'b1;

    // settle below the boundary, then cross it up and down
    start_frames();
    for (int s = 0; s < Steps; s++)
      take_step(s);
    wait_frames(2);
    sample_check = 1'b0;

    for (int b = 0; b < 4; b++) begin
      note($sformatf("bank %0d: %0d samples compared, %0d wrong", b, compared[b], mismatches[b]));
      if (mismatches[b] > 0)
        failed = 1'b1;
    end
    end_run();
  end

endmodule
