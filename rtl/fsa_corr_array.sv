module fsa_corr_array (
  input  logic             clk,
  input  logic [31:0]      word,
  input  logic [46:0]      local_bits,
  output logic [15:0][5:0] counts
);

  // full adder: carry and sum of three bits
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a && b) || (a && c) || (b && c), a ^ b ^ c};
  endfunction

  // xnor and two levels of full adders
  // Lag base + k compares word bit i with local bit 15 - k + i. The first cycle also carries the
  // history read data and the feed's select, so it ends after two levels of full adders, which
  // leave 4 bits of weight one, 8 of weight two and 3 of weight four, whose weighted sum is the
  // lag's count; the second cycle adds them up.
  logic [15:0][31:0] agree;
  logic [15:0][3:0]  ones;
  logic [15:0][7:0]  twos;
  logic [15:0][2:0]  fours;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      agree[k] = ~(word ^ local_bits[15 - k +: 32]);
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_compress
    logic [11:0] first_ones;
    logic [9:0]  first_twos;

    // first level: ten adders of three agreements, two agreements left
    for (genvar j = 0; j < 10; j++) begin : g_first
      assign {first_twos[j], first_ones[j]} = full_add(agree[k][3*j], agree[k][3*j + 1], agree[k][3*j + 2]);
    end
    assign first_ones[11:10] = agree[k][31:30];

    // second level: four adders of the twelve ones, three of the ten twos, one two left
    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++) begin
        {twos[k][j], ones[k][j]} <= full_add(first_ones[3*j], first_ones[3*j + 1], first_ones[3*j + 2]);
      end
      for (int j = 0; j < 3; j++) begin
        {fours[k][j], twos[k][4 + j]} <= full_add(first_twos[3*j], first_twos[3*j + 1], first_twos[3*j + 2]);
      end
      twos[k][7] <= first_twos[9];
    end

    // lag count
    logic [5:0] lag_sum;

    always_comb begin
      lag_sum = '0;
      for (int j = 0; j < 4; j++) begin
        lag_sum += {5'd0, ones[k][j]};
      end
      for (int j = 0; j < 8; j++) begin
        lag_sum += {4'd0, twos[k][j], 1'b0};
      end
      for (int j = 0; j < 3; j++) begin
        lag_sum += {3'd0, fours[k][j], 2'b00};
      end
    end

    always_ff @(posedge clk) begin
      counts[k] <= lag_sum;
    end
  end

endmodule
