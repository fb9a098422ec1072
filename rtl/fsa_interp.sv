module fsa_interp #(
  parameter int INTERP_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bank_en,
  input  logic [13:0] sample_i,
  input  logic [13:0] sample_q,
  input  logic        delay_valid,
  input  logic [12:0] delay,
  input  logic        coef_we,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  input  logic        table_written,
  output logic [13:0] smp_i,
  output logic [13:0] smp_q,
  output logic        smp_valid,
  output logic        applied
);

  localparam int POSITIONS = 31 + INTERP_TAPS;
  localparam int PAIRS = (INTERP_TAPS + 1) / 2;
  localparam int COEF_BITS = 8 * INTERP_TAPS;

  // delay word request
  // A coefficient write takes the SRAM port, so the word waits and is read in
  // the next free cycle. Every write also forces a read of the word in use,
  // because the write may have changed its entry.
  logic [12:0] delay_word;
  logic        reread;
  logic        reread_fresh;
  logic        issue;
  logic        issue_fresh;
  logic [12:0] issue_word;

  assign issue = (delay_valid || reread) && !coef_we;
  assign issue_fresh = issue && (delay_valid || reread_fresh);
  assign issue_word = delay_valid ? delay : delay_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_word <= 13'd0;
      reread <= 1'b1;
      reread_fresh <= 1'b0;
    end else begin
      if (delay_valid) begin
        delay_word <= delay;
      end
      reread <= coef_we;
      reread_fresh <= coef_we && (delay_valid || reread_fresh);
    end
  end

  // coefficient SRAM
  logic [7:0]            coef_port_addr;
  logic [COEF_BITS-1:0]  coef_entry;
  logic [63-COEF_BITS:0] unused_taps;

  assign coef_port_addr = coef_we ? coef_addr : issue_word[7:0];

  fsa_sram_256x64 u_coef (
    .clk   (clk),
    .ce    (coef_we || issue),
    .we    (coef_we),
    .addr  (coef_port_addr),
    .wdata (coef_wdata),
    .rdata ({unused_taps, coef_entry})
  );

  // whole part, one cycle ahead of the coefficients
  // The window register sits between the select and the multipliers, so the
  // whole part moves one cycle before the coefficient register loads and both
  // meet in the same product.
  logic [4:0] whole;
  logic       coef_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      whole <= 5'd0;
      coef_load <= 1'b0;
    end else begin
      if (issue) begin
        whole <= issue_word[12:8];
      end
      coef_load <= issue;
    end
  end

  // coefficient register bank
  // Each 8-bit coefficient is held as its four radix-4 Booth digits, so that
  // the recoding sits on the SRAM's read path and not in the multiply cycle.
  // Digit j of c is c[2j] + c[2j-1] - 2 c[2j+1] (c[-1] = 0), kept as {two,
  // one, neg}: magnitude 2, magnitude 1, negative. The bank loads in the same
  // cycle as before, from the same read.
  localparam int DIGIT_BITS = 12 * INTERP_TAPS;

  logic                  coef_clk;
  logic [DIGIT_BITS-1:0] coef_digits;
  logic [DIGIT_BITS-1:0] coef_bank;

  always_comb begin
    for (int n = 0; n < INTERP_TAPS; n++) begin
      logic [8:0] bits;
      bits = {coef_entry[8*n +: 8], 1'b0};
      for (int j = 0; j < 4; j++) begin
        logic [2:0] group;
        group = bits[2*j +: 3];
        coef_digits[12*n + j] = group[2];
        coef_digits[12*n + 4 + j] = group[1] ^ group[0];
        coef_digits[12*n + 8 + j] = (group == 3'b100) || (group == 3'b011);
      end
    end
  end

  fsa_clkgate u_coef_gate (
    .clk         (clk),
    .enable      (coef_load || rst),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_bank <= coef_digits;
  end

  // delay line
  logic [27:0] history [POSITIONS-1];
  logic [27:0] line [POSITIONS];

  always_comb begin
    line[0] = {sample_q, sample_i};
    for (int k = 1; k < POSITIONS; k++) begin
      line[k] = history[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < POSITIONS - 1; k++) begin
      history[k] <= line[k];
    end
  end

  // window select
  logic [27:0] select16 [INTERP_TAPS + 15];
  logic [27:0] select8 [INTERP_TAPS + 7];
  logic [27:0] select4 [INTERP_TAPS + 3];
  logic [27:0] select2 [INTERP_TAPS + 1];
  logic [27:0] select1 [INTERP_TAPS];

  always_comb begin
    for (int k = 0; k < INTERP_TAPS + 15; k++) begin
      select16[k] = whole[4] ? line[k + 16] : line[k];
    end
    for (int k = 0; k < INTERP_TAPS + 7; k++) begin
      select8[k] = whole[3] ? select16[k + 8] : select16[k];
    end
    for (int k = 0; k < INTERP_TAPS + 3; k++) begin
      select4[k] = whole[2] ? select8[k + 4] : select8[k];
    end
    for (int k = 0; k < INTERP_TAPS + 1; k++) begin
      select2[k] = whole[1] ? select4[k + 2] : select4[k];
    end
    for (int k = 0; k < INTERP_TAPS; k++) begin
      select1[k] = whole[0] ? select2[k + 1] : select2[k];
    end
  end

  // window register
  logic signed [13:0] window_i [INTERP_TAPS];
  logic signed [13:0] window_q [INTERP_TAPS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < INTERP_TAPS; n++) begin
      window_i[n] <= select1[n][13:0];
      window_q[n] <= select1[n][27:14];
    end
  end

  // products
  // The product register holds each product in carry-save form, resolved in
  // 6-bit chunks: the product modulo 2**23 is the chunks plus each chunk's
  // carry at the first bit of the next chunk. The multiply cycle thus ends
  // after the Booth rows, two carry-save levels and a 6-bit carry chain, and
  // the first adder stage adds the carries with the pair's sum. Both take the
  // window register and the coefficient bank as before, so every product
  // still meets the window and the coefficients of one delay word.
  localparam int PW = 23;
  localparam int CHUNK = 6;
  localparam int CARRIES = (PW - 1) / CHUNK;
  localparam int TOP = CARRIES * CHUNK;

  function automatic logic [2*PW-1:0] carry_save(input logic [PW-1:0] a, input logic [PW-1:0] b,
                                                 input logic [PW-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // {carries, chunks} of a 14-bit sample times the coefficient of digits d
  function automatic logic [CARRIES+PW-1:0] multiply(input logic [13:0] w, input logic [11:0] d);
    logic [3:0]         neg;
    logic [3:0]         one;
    logic [3:0]         two;
    logic [14:0]        ws;
    logic [14:0]        x [4];
    logic [PW-1:0]      row [4];
    logic [PW-1:0]      sum1;
    logic [PW-1:0]      carry1;
    logic [PW-1:0]      sum;
    logic [PW-1:0]      carry;
    logic [PW-1:0]      chunks;
    logic [CARRIES-1:0] carries;
    logic [CARRIES:0]   carry_in;
    {two, one, neg} = d;
    // row j is digit j times the sample, as x + neg with x = m ^ neg
    ws = {w[13], w};
    for (int j = 0; j < 4; j++) begin
      x[j] = (({15{one[j]}} & ws) | ({15{two[j]}} & {ws[13:0], 1'b0})) ^ {15{neg[j]}};
    end
    // each row's sign bit is inverted, which adds 2**14 at its weight; the
    // constants -2**14 * (4 + 16 + 64) of rows 1 to 3 and the sign of row 0 fold
    // into bits 14 to 22 of row 0. Digit j's +neg fills the empty bit 2j of
    // row j + 1, and digit 3's enters as the carry of the chunk at bit 6.
    row[0] = {6'b110101, ~x[0][14], x[0][14], x[0]};
    for (int j = 1; j < 4; j++) begin
      row[j] = PW'({~x[j][14], x[j][13:0], 1'b0, neg[j - 1]}) << (2*j - 2);
    end
    {carry1, sum1} = carry_save(row[0], row[1], row[2]);
    {carry, sum} = carry_save(sum1, carry1, row[3]);
    // CHUNK divides 6, so bit 6 starts a chunk
    carry_in = (CARRIES + 1)'(neg[3]) << (6 / CHUNK);
    for (int b = 0; b < CARRIES; b++) begin
      {carries[b], chunks[b*CHUNK +: CHUNK]} = (CHUNK + 1)'(sum[b*CHUNK +: CHUNK]) +
        (CHUNK + 1)'(carry[b*CHUNK +: CHUNK]) + (CHUNK + 1)'(carry_in[b]);
    end
    // the last chunk's carry leaves the 23 bits
    chunks[PW-1:TOP] = sum[PW-1:TOP] + carry[PW-1:TOP] + (PW - TOP)'(carry_in[CARRIES]);
    return {carries, chunks};
  endfunction

  // the carries at their weights
  function automatic logic [PW-1:0] spread(input logic [CARRIES-1:0] carries);
    logic [PW-1:0] value;
    value = '0;
    for (int b = 0; b < CARRIES; b++) begin
      value[(b + 1) * CHUNK] = carries[b];
    end
    return value;
  endfunction

  logic [11:0]        digits [INTERP_TAPS];
  logic [PW-1:0]      chunks_i [INTERP_TAPS];
  logic [PW-1:0]      chunks_q [INTERP_TAPS];
  logic [CARRIES-1:0] carries_i [INTERP_TAPS];
  logic [CARRIES-1:0] carries_q [INTERP_TAPS];

  always_comb begin
    for (int n = 0; n < INTERP_TAPS; n++) begin
      digits[n] = coef_bank[12*n +: 12];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < INTERP_TAPS; n++) begin
      {carries_i[n], chunks_i[n]} <= multiply(window_i[n], digits[n]);
      {carries_q[n], chunks_q[n]} <= multiply(window_q[n], digits[n]);
    end
  end

  // adder tree, first stage
  // A pair's sum fits in 23 bits, so it is exact modulo 2**23; a lone product
  // fits in 22.
  logic signed [22:0] partial_i [PAIRS];
  logic signed [22:0] partial_q [PAIRS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < PAIRS; m++) begin
      if (2*m + 1 < INTERP_TAPS) begin
        partial_i[m] <= chunks_i[2*m] + spread(carries_i[2*m])
          + chunks_i[2*m + 1] + spread(carries_i[2*m + 1]);
        partial_q[m] <= chunks_q[2*m] + spread(carries_q[2*m])
          + chunks_q[2*m + 1] + spread(carries_q[2*m + 1]);
      end else begin
        partial_i[m] <= 23'(signed'(22'(chunks_i[2*m] + spread(carries_i[2*m]))));
        partial_q[m] <= 23'(signed'(22'(chunks_q[2*m] + spread(carries_q[2*m]))));
      end
    end
  end

  // adder tree, second stage with rounding
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  always_comb begin
    sum_i = 25'sd64;
    sum_q = 25'sd64;
    for (int m = 0; m < PAIRS; m++) begin
      sum_i = sum_i + 25'(partial_i[m]);
      sum_q = sum_q + 25'(partial_q[m]);
    end
  end

  always_ff @(posedge clk) begin
    rounded_i <= 18'(sum_i >>> 7);
    rounded_q <= 18'(sum_q >>> 7);
  end

  // saturation and output register
  function automatic logic [13:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      return 14'h1fff;
    end
    if (value < -18'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_i <= 14'd0;
      smp_q <= 14'd0;
    end else if (bank_en) begin
      smp_i <= saturate(rounded_i);
      smp_q <= saturate(rounded_q);
    end else begin
      smp_i <= 14'd0;
      smp_q <= 14'd0;
    end
  end

  // sample valid
  // smp_valid is registered, so it falls in the cycle after a write and then
  // stays low for 48 cycles. The wait also covers the displaced table read,
  // whose sample leaves the window at most 7 + 30 + INTERP_TAPS cycles later.
  logic [5:0] settle_count;
  logic [5:0] settle_next;

  always_comb begin
    if (!bank_en) begin
      settle_next = 6'd48;
    end else if (coef_we || table_written) begin
      settle_next = 6'd48;
    end else if (settle_count != 6'd0) begin
      settle_next = settle_count - 6'd1;
    end else begin
      settle_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 6'd48;
      smp_valid <= 1'b0;
    end else begin
      settle_count <= settle_next;
      smp_valid <= (settle_next == 6'd0);
    end
  end

  // first output of a new delay word
  logic [4:0] applied_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      applied_pipe <= 5'd0;
      applied <= 1'b0;
    end else begin
      applied_pipe <= {applied_pipe[3:0], issue_fresh};
      applied <= applied_pipe[4];
    end
  end

endmodule
