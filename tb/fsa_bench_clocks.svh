  // the bench declares period_ns, lane_ppm, lane_offset_ns, watchdog_cycles, cycle and fail before this file

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_lane_clock(input int k);
    real edge_ns;
    edge_ns = $realtime + lane_offset_ns[k];
    forever begin
      edge_ns += period_ns / (1.0 + lane_ppm[k] * 1.0e-6);
      #(edge_ns - $realtime);
      rclk[k] = ~rclk[k];
    end
  endtask

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic run_watchdog();
    wait (cycle > watchdog_cycles);
    fail("watchdog");
  endtask
