module fsa_corr_array (
  input  logic             clk,
  input  logic [31:0]      word,
  input  logic [46:0]      local_bits,
  output logic [15:0][5:0] counts
);

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i + 1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // xnor and byte counts
  // Lag base + k compares word bit i with local bit 15 - k + i.
  logic [15:0][31:0]     agree;
  logic [15:0][3:0][3:0] partial;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      agree[k] = ~(word ^ local_bits[15 - k +: 32]);
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_byte_count
    always_ff @(posedge clk) begin
      for (int m = 0; m < 4; m++) begin
        partial[k][m] <= ones8(agree[k][8*m +: 8]);
      end
    end
  end

  // word counts
  for (genvar k = 0; k < 16; k++) begin : g_word_count
    always_ff @(posedge clk) begin
      counts[k] <= {2'b00, partial[k][0]} + {2'b00, partial[k][1]} + {2'b00, partial[k][2]} + {2'b00, partial[k][3]};
    end
  end

endmodule
