module fsa_corr_fraction (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [8:0]  base,
  input  logic [3:0]  peak_index,
  input  logic [13:0] peak_sum,
  input  logic [13:0] high,
  input  logic [13:0] low,
  input  logic        positive,
  input  logic [13:0] threshold,
  output logic        done,
  output logic        above,
  output logic [8:0]  peak,
  output logic [13:0] sum,
  output logic [15:0] estimate
);

  // step control
  logic       busy;
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= 3'd0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 3'd1;
      done <= 1'b0;
    end else if (busy) begin
      count <= count + 3'd1;
      if (count == 3'd5) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  // non-restoring division step
  // The quotient is 64 * (high - low) / divisor with divisor = sum + high - 2 * low.
  // Its first trial, twice the magnitude less the divisor, reduces to high - sum.
  // Negative trials are kept, and the remainder's sign picks whether the next
  // step adds or subtracts the divisor. The quotient bits equal those of the
  // restoring division.
  logic        gclk;
  logic [14:0] remainder;
  logic [14:0] divisor;
  logic [5:0]  quotient;
  logic        excess_zero;
  logic        magnitude_zero;
  logic        sign_positive;
  logic [14:0] trial;
  logic        trial_bit;

  always_comb begin
    if (start) begin
      trial = {1'b0, high} - {1'b0, peak_sum};
    end else if (remainder[14]) begin
      trial = {remainder[13:0], 1'b0} + divisor;
    end else begin
      trial = {remainder[13:0], 1'b0} - divisor;
    end
    trial_bit = !trial[14];
  end

  fsa_clkgate u_gate (
    .clk         (clk),
    .enable      (start || busy || rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum <= 14'd0;
    end else if (start) begin
      sum <= peak_sum;
    end
  end

  // above and peak are read only with done or in tracking, and a start
  // always loads them first.
  always_ff @(posedge gclk) begin
    remainder <= trial;
    quotient <= {quotient[4:0], trial_bit};
    if (start) begin
      divisor <= {1'b0, peak_sum} + {1'b0, high} - {low, 1'b0};
      excess_zero <= peak_sum == low;
      magnitude_zero <= high == low;
      sign_positive <= positive;
      above <= peak_sum >= threshold;
      peak <= base + {5'd0, peak_index};
    end
  end

  // estimate in 1/64 lag
  // With no excess the peak is flat against one neighbour, and the quotient
  // is a full lag (or zero when both neighbours equal the peak).
  logic [6:0] fraction;

  always_comb begin
    if (excess_zero) begin
      fraction = magnitude_zero ? 7'd0 : 7'd64;
    end else begin
      fraction = {1'b0, quotient};
    end
    if (sign_positive) begin
      estimate = {1'b0, peak, 6'd0} + {9'd0, fraction};
    end else begin
      estimate = {1'b0, peak, 6'd0} - {9'd0, fraction};
    end
  end

endmodule
