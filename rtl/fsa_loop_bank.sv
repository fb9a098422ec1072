module fsa_loop_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        estimate_valid,
  input  logic [15:0] estimate,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic        phase_en,
  input  logic [3:0]  phase_shift,
  output logic        delay_valid,
  output logic [12:0] delay,
  output logic        step_valid,
  output logic [31:0] phase_step,
  output logic [12:0] delay_word,
  output logic [17:0] integrator
);

  // estimate admission
  // The followed lane's estimate is registered first, since the lane select,
  // the difference and the shifts do not fit one cycle. The register holds
  // while its estimate waits for the correction, and an estimate arriving then
  // would be lost. Only a change of the lane select brings estimates in
  // successive cycles, and such changes are at least one packet apart.
  logic        error_valid;
  logic        held_valid;
  logic [15:0] held_estimate;
  logic        waiting;
  logic        hold;
  logic        accept;

  assign hold = held_valid && (error_valid || waiting);
  assign accept = (held_valid || waiting) && !error_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_estimate <= 16'd0;
      waiting <= 1'b0;
    end else begin
      held_valid <= estimate_valid;
      waiting <= hold;
      if (!hold) begin
        held_estimate <= estimate;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(held_valid && waiting))
        else $error("loop bank: an estimate arrived while another waited");
    end
  end

  // error and its shifts
  // C + I is formed from the state beside the error, so the second cycle
  // adds only three terms.
  logic [14:0]        correction;
  logic [14:0]        correction_inverse;
  logic signed [16:0] difference;
  logic signed [16:0] error_integral;
  logic signed [16:0] error_proportional;
  logic               error_round;
  logic signed [19:0] state_sum;
  logic [16:0]        whole_mask;

  assign difference = signed'({1'b0, held_estimate}) + signed'({2'b11, correction_inverse}) + 17'sd1;
  assign whole_mask = 17'h1ffff << ki;

  // A positive error of 3 or more adds at least 1 to the integrator, whatever
  // KI is, so that the loop can rest only 0 to 2 units below the estimate.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
      error_integral <= 17'sd0;
      error_proportional <= 17'sd0;
      error_round <= 1'b0;
      state_sum <= 20'sd0;
    end else begin
      error_valid <= accept;
      error_integral <= difference >>> ki;
      error_proportional <= difference >>> kp;
      error_round <= difference >= 17'sd3 && (difference & whole_mask) == 17'd0;
      state_sum <= signed'({5'd0, correction}) + 20'(signed'(integrator));
    end
  end

  // integrator, step and clamp
  // The saturated and the free integrator are both carried into the step and
  // the correction, and the saturation test selects among them at the end.
  localparam logic signed [19:0] IntegratorMax = 20'sd131071;
  localparam logic signed [19:0] IntegratorMin = -20'sd131072;

  logic signed [18:0] integrator_sum;
  logic               above_range;
  logic               below_range;
  logic signed [19:0] step_next;
  logic signed [19:0] correction_sum;
  logic [14:0]        correction_next;
  logic               filter_valid;
  logic signed [19:0] step;
  logic               clamp_high;
  logic               clamp_low;
  logic signed [19:0] headroom_high;
  logic signed [19:0] headroom_low;

  always_comb begin
    integrator_sum = 19'(signed'(integrator)) + 19'(error_integral) + 19'(error_round);
    above_range = integrator_sum > 19'sd131071;
    below_range = integrator_sum < -19'sd131072;
    if (above_range) begin
      step_next = 20'(error_proportional) + IntegratorMax;
      correction_sum = signed'({5'd0, correction}) + 20'(error_proportional) + IntegratorMax;
    end else if (below_range) begin
      step_next = 20'(error_proportional) + IntegratorMin;
      correction_sum = signed'({5'd0, correction}) + 20'(error_proportional) + IntegratorMin;
    end else begin
      step_next = 20'(error_proportional) + 20'(signed'(integrator)) + 20'(error_integral) + 20'(error_round);
      correction_sum = state_sum + 20'(error_proportional) + 20'(error_integral) + 20'(error_round);
    end
    clamp_low = correction_sum < 20'sd0;
    clamp_high = correction_sum > 20'sd32767;
    if (clamp_low) begin
      correction_next = 15'd0;
    end else if (clamp_high) begin
      correction_next = 15'h7fff;
    end else begin
      correction_next = correction_sum[14:0];
    end
  end

  // anti-windup
  // When the correction clamps, the part of the step that the clamp removed
  // comes off the integrator, which then holds the clamp level minus C and the
  // proportional term. Both values fit 18 bits, so no saturation follows.
  assign headroom_high = 20'sd32767 - signed'({5'd0, correction}) - 20'(error_proportional);
  assign headroom_low = -signed'({5'd0, correction}) - 20'(error_proportional);

  // The difference reads an inverted copy of the correction. The correction
  // also drives the delay word to the transport and the status port, and those
  // wires made it the slowest start of the difference. The copy is inverted so
  // that synthesis does not merge it with the correction.
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_valid <= 1'b0;
      step <= 20'sd0;
      correction <= 15'd0;
      correction_inverse <= 15'h7fff;
      integrator <= 18'd0;
    end else begin
      filter_valid <= error_valid;
      step <= step_next;
      if (error_valid) begin
        correction <= correction_next;
        correction_inverse <= ~correction_next;
        if (clamp_low) begin
          integrator <= headroom_low[17:0];
        end else if (clamp_high) begin
          integrator <= headroom_high[17:0];
        end else if (above_range) begin
          integrator <= 18'h1ffff;
        end else if (below_range) begin
          integrator <= 18'h20000;
        end else begin
          integrator <= integrator_sum[17:0];
        end
      end
    end
  end

  // The delay word is the correction rounded to the nearest code, (C + 2) >> 2,
  // so that a rest 0 to 2 units below the estimate lies within 0.75 codes of
  // it. The two largest corrections would round to 8192, and saturate at 8191.
  logic [15:0] correction_rounded;

  assign correction_rounded = {1'b0, correction} + 16'd2;
  assign delay_word = correction_rounded[15] ? 13'h1fff : correction_rounded[14:2];

  // transport to the bank
  logic [1:0]       transport_valid;
  logic [1:0]       transport_step_valid;
  logic [1:0][12:0] transport_delay;
  logic [1:0][31:0] transport_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 2'b00;
      transport_step_valid <= 2'b00;
      transport_delay <= '0;
      transport_phase <= '0;
    end else begin
      transport_valid <= {transport_valid[0], filter_valid};
      transport_step_valid <= {transport_step_valid[0], filter_valid && phase_en};
      transport_delay <= {transport_delay[0], delay_word};
      transport_phase <= {transport_phase[0], 32'(step) << phase_shift};
    end
  end

  assign delay_valid = transport_valid[1];
  assign step_valid = transport_step_valid[1];
  assign delay = transport_delay[1];
  assign phase_step = transport_phase[1];

endmodule
