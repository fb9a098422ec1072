`timescale 1ns / 1ps

module fsa_scan_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int MIN_OVERLAP = 64;

  logic        clk_scan = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  // shift mode, functional clocks stopped and resets released
  fsa_top u_dut (
    .clk_core    (1'b0),
    .rst_n       (1'b1),
    .rclk0       (1'b0),
    .rclk1       (1'b0),
    .rclk2       (1'b0),
    .rclk3       (1'b0),
    .lane0_rst_n (1'b1),
    .lane1_rst_n (1'b1),
    .lane2_rst_n (1'b1),
    .lane3_rst_n (1'b1),
    .lane0_data  (32'd0),
    .lane0_ctl   (4'd0),
    .lane1_data  (32'd0),
    .lane1_ctl   (4'd0),
    .lane2_data  (32'd0),
    .lane2_ctl   (4'd0),
    .lane3_data  (32'd0),
    .lane3_ctl   (4'd0),
    .frame_tick  (1'b0),
    .smp0_i      (),
    .smp0_q      (),
    .smp1_i      (),
    .smp1_q      (),
    .smp2_i      (),
    .smp2_q      (),
    .smp3_i      (),
    .smp3_q      (),
    .smp_valid   (),
    .sts_data    (),
    .sts_valid   (),
    .clk_scan    (clk_scan),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(SCAN_PERIOD / 2) clk_scan = !clk_scan;

  int          length [CHAINS];
  int          cycles;
  logic [15:0] sent [];
  logic [15:0] seen [];
  logic [63:0] pattern = 64'h9e37_79b9_7f4a_7c15;
  int          failures = 0;

  // a chain's output after capture edge `cycle` is its input of `stages - 1` edges before
  function automatic logic output_bit(int chain, int cycle);
    logic [15:0] word;
    word = seen[cycle];
    return word[chain];
  endfunction

  function automatic logic input_bit(int chain, int cycle);
    logic [15:0] word;
    word = sent[cycle];
    return word[chain];
  endfunction

  function automatic logic follows(int chain, int stages, logic invert);
    for (int cycle = stages - 1; cycle < cycles; cycle++) begin
      if (output_bit(chain, cycle) !== (input_bit(chain, cycle - stages + 1) ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int given;
      name = $sformatf("length%0d=%%d", chain);
      given = 0;
      if (!$value$plusargs(name, given) || given < 1) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] + EXTRA_CYCLES > cycles) begin
        cycles = length[chain] + EXTRA_CYCLES;
      end
    end
    sent = new[cycles];
    seen = new[cycles];

    // new bits after each falling edge, outputs read before the next one
    @(negedge clk_scan);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
      scan_in = pattern[47:32];
      sent[cycle] = scan_in;
      @(negedge clk_scan);
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int stages;
      int wrong;
      int unknown;
      int first_wrong;
      stages = length[chain];
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (int cycle = stages - 1; cycle < cycles; cycle++) begin
        logic value;
        // Icarus takes every function result as unknown in $isunknown, so the bit is copied first
        value = output_bit(chain, cycle);
        if ($isunknown(value)) begin
          unknown++;
        end
        if (value !== (input_bit(chain, cycle - stages + 1) ^ stages[0])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d length %0d bits %0d pass", chain, stages, cycles - stages + 1);
      end else begin
        string found;
        found = "no shorter or longer length matches";
        // the delay and polarity at which the output does follow the input
        for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (follows(chain, delay, invert[0])) begin
              found = $sformatf("output follows the input after %0d stages, %s", delay,
                                invert[0] ? "inverted" : "not inverted");
            end
          end
        end
        $display("SCAN chain %0d length %0d bits %0d FAIL %0d wrong, %0d unknown, first at cycle %0d, %s",
                 chain, stages, cycles - stages + 1, wrong, unknown, first_wrong, found);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
