`timescale 1ns / 1ps

package fsa_model_pkg;

  localparam int Lags = 512;
  localparam int Taps = 3;
  localparam int TableEntries = 128;
  localparam int Phases = 256;

  // lane control codes
  localparam logic [3:0] CtlData = 4'd0;
  localparam logic [3:0] CtlFrame = 4'd1;
  localparam logic [3:0] CtlMark = 4'd2;
  localparam logic [3:0] CtlSkip = 4'd3;
  localparam logic [3:0] CtlCfg = 4'd4;

  // register addresses
  localparam int AddrId = 'h00;
  localparam int AddrCtrl = 'h01;
  localparam int AddrFrame = 'h02;
  localparam int AddrSeed = 'h03;
  localparam int AddrLoop = 'h04;
  localparam int AddrBank = 'h08;
  localparam int AddrFreq = 'h0C;
  localparam int AddrLaneSts = 'h10;
  localparam int AddrLag = 'h14;
  localparam int AddrDelay = 'h18;
  localparam int AddrErrors = 'h1C;

  typedef struct {
    bit valid;
    int peak;
    int estimate;
    int peak_sum;
  } estimate_t;

  typedef struct {
    int correction;
    int integrator;
  } loop_state_t;

  // marker sequence

  // s[n] is bit n % 32 of word n / 32
  function automatic void marker_sequence(input logic [30:0] seed, input int length, ref logic [31:0] s[]);
    bit bits[];
    bits = new[length];
    s = new[(length + 31) / 32 + 1];
    foreach (s[k])
      s[k] = '0;
    for (int n = 0; n < length; n++) begin
      if (n < 31)
        bits[n] = seed[n];
      else
        bits[n] = bits[n-28] ^ bits[n-31];
      s[n / 32][n % 32] = bits[n];
    end
  endfunction

  function automatic int sequence_length(input int mark_len);
    return 32 * mark_len + 576;
  endfunction

  function automatic logic [31:0] marker_word(ref logic [31:0] s[], input int j, input int lag);
    int offset = 32*j + 544 - lag;
    logic [63:0] pair = {s[offset/32 + 1], s[offset/32]};
    return pair[offset % 32 +: 32];
  endfunction

  // word j of a frame is sent at lag+1 for `late` of the mark_len words, spread evenly
  function automatic bit word_is_late(input int j, input int late, input int mark_len);
    return ((j + 1) * late) / mark_len != (j * late) / mark_len;
  endfunction

  function automatic void frame_words(ref logic [31:0] s[], input int lag, input int late, input int mark_len,
                                      ref logic [31:0] words[]);
    words = new[mark_len];
    for (int j = 0; j < mark_len; j++)
      words[j] = marker_word(s, j, word_is_late(j, late, mark_len) ? lag + 1 : lag);
  endfunction

  // window sums and lag estimate

  function automatic int window_sum(ref logic [31:0] s[], ref logic [31:0] words[], input int lag);
    int sum = 0;
    for (int j = 0; j < words.size(); j++)
      sum += $countones(~(words[j] ^ marker_word(s, j, lag)));
    return sum;
  endfunction

  function automatic estimate_t fraction(input int p, input int a, input int c, input int b);
    estimate_t result;
    int e;
    int d;
    int magnitude;
    int q;
    e = c - ((a < b) ? a : b);
    d = b - a;
    magnitude = (d < 0) ? -d : d;
    q = (e + magnitude == 0) ? 0 : (64 * magnitude) / (e + magnitude);
    result.peak = p;
    result.peak_sum = c;
    result.estimate = (d > 0) ? 64 * p + q : 64 * p - q;
    result.valid = 1'b0;
    return result;
  endfunction

  function automatic estimate_t acquire(ref logic [31:0] s[], ref logic [31:0] words[], input int thresh);
    int sums[Lags];
    int best = 1;
    estimate_t result;
    for (int l = 0; l < Lags; l++)
      sums[l] = window_sum(s, words, l);
    for (int l = 2; l <= Lags - 2; l++)
      if (sums[l] > sums[best])
        best = l;
    result = fraction(best, sums[best-1], sums[best], sums[best+1]);
    result.valid = sums[best] >= thresh * words.size();
    return result;
  endfunction

  function automatic estimate_t track(ref logic [31:0] s[], ref logic [31:0] words[], input int thresh,
                                     input int previous_peak);
    int base;
    int sums[16];
    int best;
    estimate_t result;
    base = previous_peak - 8;
    if (base < 0)
      base = 0;
    if (base > 496)
      base = 496;
    for (int l = 0; l < 16; l++)
      sums[l] = window_sum(s, words, base + l);
    best = 1;
    for (int l = 2; l <= 14; l++)
      if (sums[l] > sums[best])
        best = l;
    result = fraction(base + best, sums[best-1], sums[best], sums[best+1]);
    result.valid = sums[best] >= thresh * words.size();
    return result;
  endfunction

  // loop filter

  function automatic int arith_shift(input int value, input int shift);
    return value >>> shift;
  endfunction

  // the integral term: a positive error of 3 or more adds at least 1
  function automatic int integral_term(input int err, input int ki);
    return (err >= 3 && (err >>> ki) == 0) ? 1 : (err >>> ki);
  endfunction

  function automatic int saturate(input int value, input int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic loop_state_t loop_update(input loop_state_t state, input int estimate,
                                              input int kp, input int ki);
    loop_state_t next;
    int err;
    int step;
    int correction;
    err = estimate - state.correction;
    next.integrator = saturate(state.integrator + integral_term(err, ki), 18);
    step = arith_shift(err, kp) + next.integrator;
    correction = state.correction + step;
    // what the clamp removes from the step comes off the integrator
    if (correction < 0) begin
      next.integrator -= correction;
      correction = 0;
    end
    if (correction > 32767) begin
      next.integrator -= correction - 32767;
      correction = 32767;
    end
    next.correction = correction;
    return next;
  endfunction

  // the step that the NCO adds to its phase when PHASE_EN is set
  function automatic int loop_step(input loop_state_t state, input int estimate, input int kp, input int ki);
    int err;
    int integrator;
    err = estimate - state.correction;
    integrator = saturate(state.integrator + integral_term(err, ki), 18);
    return arith_shift(err, kp) + integrator;
  endfunction

  // the correction rounded to the nearest code, saturated at the largest word
  function automatic int delay_word(input loop_state_t state);
    return (state.correction + 2) >> 2 > 8191 ? 8191 : (state.correction + 2) >> 2;
  endfunction

  // interpolator

  function automatic logic signed [13:0] sample_i(input logic [63:0] entry);
    return entry[13:0];
  endfunction

  function automatic logic signed [13:0] sample_q(input logic [63:0] entry);
    return entry[29:16];
  endfunction

  function automatic logic signed [7:0] tap(input logic [63:0] entry, input int n);
    return entry[8*n +: 8];
  endfunction

  // x[n] holds the table entry for x(t - 7 - W - n)
  function automatic logic [27:0] interpolate(input logic [63:0] coefficients, input logic [63:0] x[Taps]);
    int sum_i = 0;
    int sum_q = 0;
    logic [13:0] out_i;
    logic [13:0] out_q;
    for (int n = 0; n < Taps; n++) begin
      sum_i += int'(tap(coefficients, n)) * int'(sample_i(x[n]));
      sum_q += int'(tap(coefficients, n)) * int'(sample_q(x[n]));
    end
    out_i = 14'(saturate((sum_i + 64) >>> 7, 14));
    out_q = 14'(saturate((sum_q + 64) >>> 7, 14));
    return {out_q, out_i};
  endfunction

  // register file

  class fsa_registers;
    logic [31:0] value[int];

    function new();
      reset();
    endfunction

    function void reset();
      value.delete();
      value[AddrId] = 32'h46534101;
      value[AddrCtrl] = 32'h000000FF;
      value[AddrFrame] = 32'h00200080;
      value[AddrSeed] = 32'h2AC3E5F1;
      value[AddrLoop] = 32'h00001441;
      for (int k = 0; k < 4; k++) begin
        value[AddrBank + k] = k;
        value[AddrFreq + k] = 0;
      end
    endfunction

    static function logic [31:0] write_mask(input int address);
      case (address)
        AddrCtrl: return 32'h000001FF;
        AddrFrame: return 32'h01FF03FF;
        AddrSeed: return 32'h7FFFFFFF;
        AddrLoop: return 32'h00003FFF;
        AddrBank, AddrBank + 1, AddrBank + 2, AddrBank + 3: return 32'h000000F7;
        AddrFreq, AddrFreq + 1, AddrFreq + 2, AddrFreq + 3: return 32'hFFFFFFFF;
        default: return 32'h0;
      endcase
    endfunction

    static function bit is_status(input int address);
      return address >= AddrLaneSts && address <= AddrErrors;
    endfunction

    function void write(input int address, input logic [31:0] data);
      logic [31:0] mask = write_mask(address);
      if (mask != 0)
        value[address] = data & mask;
    endfunction

    function logic [31:0] read(input int address);
      if (value.exists(address))
        return value[address];
      return 32'h0;
    endfunction

    function int frame_len();
      return int'(value[AddrFrame][9:0]);
    endfunction

    function int mark_len();
      return int'(value[AddrFrame][24:16]);
    endfunction

    function logic [30:0] seed();
      return value[AddrSeed][30:0];
    endfunction

    function int kp();
      return int'(value[AddrLoop][3:0]);
    endfunction

    function int ki();
      return int'(value[AddrLoop][7:4]);
    endfunction

    function int thresh();
      return int'(value[AddrLoop][13:8]);
    endfunction

    function int lane_sel(input int bank);
      return int'(value[AddrBank + bank][1:0]);
    endfunction

    function bit bank_en(input int bank);
      return value[AddrCtrl][4 + bank];
    endfunction
  endclass

  // packet words

  function automatic logic [31:0] write_header(input int address, input int length);
    return {4'd1, 4'(length), 8'h00, 16'(address)};
  endfunction

  function automatic logic [31:0] read_header(input int address);
    return {4'd2, 4'd0, 8'h00, 16'(address)};
  endfunction

  function automatic int table_address(input int bank, input int entry);
    return 'h1000 | (bank << 9) | (entry << 1);
  endfunction

  function automatic int coefficient_address(input int bank, input int phase);
    return 'h2000 | (bank << 9) | (phase << 1);
  endfunction

endpackage
