module fsa_corr_peak (
  input  logic              clk,
  input  logic [15:0][13:0] sums,
  input  logic              last_pass,
  output logic [3:0]        peak_index,
  output logic [13:0]       peak_sum,
  output logic [13:0]       high,
  output logic [13:0]       low,
  output logic              positive
);

  // Lowest index wins a tie. Exactly one of the four flags is set. A value
  // marked as zero loses to every lower index, which is exact while the marks
  // cover only the upper values.
  function automatic logic [3:0] select4(input logic [3:0][13:0] value, input logic [3:0] zero);
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;
    ge01 = value[0] >= value[1] || zero[1];
    ge02 = value[0] >= value[2] || zero[2];
    ge03 = value[0] >= value[3] || zero[3];
    ge12 = value[1] >= value[2] || zero[2];
    ge13 = value[1] >= value[3] || zero[3];
    ge23 = value[2] >= value[3] || zero[3];
    return {!ge03 && !ge13 && !ge23,
            !ge02 && !ge12 && ge23,
            !ge01 && ge12 && ge13,
            ge01 && ge02 && ge03};
  endfunction

  // candidates
  // Candidates are indices 1 to 14. Slots 15 and 16 of the last group hold
  // zero, which never wins against a lower index. The last acquisition pass
  // starts at lag 504, and its indices above 6 (lags above 510) are masked to
  // zero for the same reason. The compares take the sums unmasked and the
  // mask decides them afterwards, so it stays off the comparator inputs.
  logic [16:1][13:0] candidate;
  logic [16:1][13:0] compared;
  logic [16:1]       masked;
  logic [17:0][13:0] neighbour;
  logic [3:0][3:0]   win;

  assign neighbour = {28'd0, sums};

  always_comb begin
    candidate = '0;
    compared = '0;
    masked = '0;
    for (int k = 1; k < 15; k++) begin
      compared[k] = sums[k];
      masked[k] = last_pass && k > 6;
      if (!masked[k]) begin
        candidate[k] = sums[k];
      end
    end
    for (int g = 0; g < 4; g++) begin
      win[g] = select4({compared[4*g + 4], compared[4*g + 3], compared[4*g + 2], compared[4*g + 1]},
                       masked[4*g + 4 -: 4]);
    end
  end

  // group winners with their neighbours
  logic [3:0][3:0]  group_index;
  logic [3:0][13:0] group_sum;
  logic [3:0][13:0] group_before;
  logic [3:0][13:0] group_after;

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge clk) begin
      group_index[g] <= 4'(4*g + 1);
      group_sum[g] <= candidate[4*g + 1];
      group_before[g] <= neighbour[4*g];
      group_after[g] <= neighbour[4*g + 2];
      for (int m = 1; m < 4; m++) begin
        if (win[g][m]) begin
          group_index[g] <= 4'(4*g + 1 + m);
          group_sum[g] <= candidate[4*g + 1 + m];
          group_before[g] <= neighbour[4*g + m];
          group_after[g] <= neighbour[4*g + 2 + m];
        end
      end
    end
  end

  // final compare
  logic [3:0]       group_rising;
  logic [3:0][13:0] group_high;
  logic [3:0][13:0] group_low;
  logic [3:0]       final_win;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_rising[g] = group_after[g] > group_before[g];
      group_high[g] = group_rising[g] ? group_after[g] : group_before[g];
      group_low[g] = group_rising[g] ? group_before[g] : group_after[g];
    end
    final_win = select4(group_sum, 4'b0000);
  end

  always_ff @(posedge clk) begin
    peak_index <= group_index[0];
    peak_sum <= group_sum[0];
    high <= group_high[0];
    low <= group_low[0];
    positive <= group_rising[0];
    for (int g = 1; g < 4; g++) begin
      if (final_win[g]) begin
        peak_index <= group_index[g];
        peak_sum <= group_sum[g];
        high <= group_high[g];
        low <= group_low[g];
        positive <= group_rising[g];
      end
    end
  end

endmodule
