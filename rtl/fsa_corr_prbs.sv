module fsa_corr_prbs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [30:0] seed,
  input  logic [8:0]  base,
  input  logic        restart,
  input  logic        step,
  output logic [46:0] local_bits,
  output logic        seeking,
  output logic        current,
  output logic        ready
);

  // restart position
  // The window for marker word j starts at sequence bit 32*j + 529 - base.
  // Its bit offset inside a word is loaded through the barrel shift below,
  // and the whole words ahead of it are stepped out one per cycle.
  logic [9:0] start;

  assign start = 10'd529 - {1'b0, base};

  // sequence head from the seed
  logic [77:0] head;

  always_comb begin
    head = {47'd0, seed};
    for (int n = 31; n < 78; n++) begin
      head[n] = head[n - 28] ^ head[n - 31];
    end
  end

  // next word
  logic [78:0] extended;

  always_comb begin
    extended = {32'd0, local_bits};
    for (int n = 47; n < 79; n++) begin
      extended[n] = extended[n - 28] ^ extended[n - 31];
    end
  end

  // generator state
  logic        gclk;
  logic        advance;
  logic [4:0]  remaining;
  logic        fresh;
  logic [30:0] seed_used;
  logic [8:0]  base_used;

  assign seeking = remaining != 5'd0;
  assign advance = seeking || step;

  fsa_clkgate u_gate (
    .clk         (clk),
    .enable      (restart || advance || rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      remaining <= 5'd0;
      fresh <= 1'b0;
    end else if (restart) begin
      remaining <= start[9:5];
      fresh <= 1'b1;
    end else begin
      if (seeking) begin
        remaining <= remaining - 5'd1;
      end
      if (step) begin
        fresh <= 1'b0;
      end
    end
  end

  // seed_used and base_used are compared only while fresh is set, and the
  // restart that sets it loads them.
  always_ff @(posedge gclk) begin
    if (restart) begin
      local_bits <= head[{2'b00, start[4:0]} +: 47];
      seed_used <= seed;
      base_used <= base;
    end else begin
      local_bits <= extended[78:32];
    end
  end

  assign current = fresh && seed_used == seed && base_used == base;
  assign ready = current && !seeking;

endmodule
