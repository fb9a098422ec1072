--- a/tb/fsa_tb.sv
+++ b/tb/fsa_tb.sv
@@ -159,6 +159,7 @@
   int tx_pause [4] = '{0, 0, 0, 0};
   longint tx_frames [4] = '{0, 0, 0, 0};
   int edges_since_release [4] = '{0, 0, 0, 0};
+  real marker_sent [4][$];
 
   function automatic real chassis_word_ns();
     return 2.0 * period_ns / (1.0 + chassis_ppm * 1.0e-6);
@@ -310,6 +311,13 @@
     end
   endfunction
 
+  // send times in core edges, edge n being the one that makes cycle n
+  function automatic void log_marker(input int k);
+    marker_sent[k].push_back($realtime / period_ns + 0.5);
+    while (marker_sent[k].size() > 64)
+      void'(marker_sent[k].pop_front());
+  endfunction
+
   function automatic void drive_lane_word(input int k);
     logic [3:0] ctl;
     logic [31:0] data;
@@ -348,6 +356,8 @@
       tx_since_skip[k] = 0;
     else
       tx_since_skip[k]++;
+    if (tx_framing && ctl == CtlFrame)
+      log_marker(k);
     // the restart handshake drops these words, so a frame marker among them must leave no trace
     if (tx_restart_frames && edges_since_release[k] < 12)
       ctl = CtlFrame;
@@ -758,6 +768,7 @@
 
   read_t reads [$];
   logic [31:0] read_results [int];
+  longint read_cycles [int];
   int next_tag = 1;
   bit status_collect = 1'b0;
   logic [31:0] status_log [$];
@@ -775,8 +786,10 @@
     entry = reads.pop_front();
     if ($isunknown(sts_data))
       fail($sformatf("unknown status data for address 0x%0h", entry.address));
-    if (entry.tag != 0)
+    if (entry.tag != 0) begin
       read_results[entry.tag] = sts_data;
+      read_cycles[entry.tag] = cycle;
+    end
     else if ((sts_data & entry.mask) !== (entry.expected & entry.mask))
       fail($sformatf("read of 0x%0h returned 0x%08h, expected 0x%08h under mask 0x%08h", entry.address,
                      sts_data, entry.expected, entry.mask));
@@ -1699,7 +1712,7 @@
     // back can only overstate the rejoin
     if (last_in < 0 || first_out < 0)
       fail($sformatf("the polls do not show lane 0 leave the aligned group (first out %0d)", first_out));
-    rejoin_limit = 2 * (tx_frame_len + 8 + 2) + 16;
+    rejoin_limit = 2 * (2 * tx_frame_len + 8 + 2) + 16;
     start = cycle;
     while (back < 0) begin
       if (cycle - start > 8 * rejoin_limit)
@@ -1719,6 +1732,317 @@
     check_tracking_status(4'b1111);
   endtask
 
+  // fill from a frame marker's latency
+
+  function automatic int request_read(input int address);
+    read_t entry;
+    push_packet(1, read_header(address), 0, 0);
+    entry.address = address;
+    entry.expected = 0;
+    entry.mask = 0;
+    entry.tag = next_tag++;
+    reads.push_back(entry);
+    return entry.tag;
+  endfunction
+
+  task automatic read_group(output logic [31:0] status [4], output logic [31:0] errors, output longint at [4]);
+    int tags [5];
+    for (int k = 0; k < 4; k++)
+      tags[k] = request_read(AddrLaneSts + k);
+    tags[4] = request_read(AddrErrors);
+    wait_packets();
+    for (int k = 0; k < 4; k++) begin
+      status[k] = read_results[tags[k]];
+      at[k] = read_cycles[tags[k]];
+    end
+    errors = read_results[tags[4]];
+  endtask
+
+  // LANE_STS_K [15:4] gives the local frame slot s in which the lane's last marker was taken. With the
+  // frame tick driven after core edge t, the take is recorded at edge t + 3 + 2s, or one edge later on
+  // the other slot phase, so the middle is used. A marker driven at edge d is written at d + 3, one lane
+  // half period into the input register and one lane period into the buffer. It is in the fill register
+  // from the third core edge after that (two synchronizer stages, then the register), and its take is
+  // recorded two edges after the fill that decided it. Each later word adds an entry two core cycles
+  // after the one before, so a marker taken L cycles after it was driven had floor((L - 7) / 2) + 1
+  // entries at and behind it. The status is sampled 2 to 4 cycles before its result leaves at `at`.
+  function automatic int marker_entries(input int k, input logic [31:0] status, input longint at);
+    real taken;
+    real latency;
+    taken = real'(tick_cycle) + 3.5 + 2.0 * real'(status[13:4]);
+    while (taken > real'(at - 4))
+      taken -= 2.0 * real'(tx_frame_len);
+    latency = -1.0;
+    for (int m = marker_sent[k].size() - 1; m >= 0 && latency < 0.0; m--)
+      if (marker_sent[k][m] < taken - 7.0)
+        latency = taken - marker_sent[k][m];
+    if (latency < 0.0 || latency > 2.0 * real'(tx_frame_len))
+      fail($sformatf("no frame marker sent on lane %0d explains LANE_STS 0x%08h", k, status));
+    return $rtoi($floor((latency - 7.0) / 2.0)) + 1;
+  endfunction
+
+  // lane k sends a skip in place of chassis word `index`
+  task automatic drop_word(input int k, input longint index);
+    while (tx_next[k] != index)
+      @(negedge rclk[k]);
+    tx_pause[k] = 1;
+  endtask
+
+  int rejoin_stall_position = 40;
+  int rejoin_stall_words = 12;
+  int skew_stall_words = 11;
+
+  function automatic bit in_band(input int entries);
+    return entries >= 14 && entries <= 18;
+  endfunction
+
+  // the earliest of four skewed lanes overflows, and the realignment must bring the latest lane back to
+  // the fill band with no further overflow
+
+  task automatic test_overflow_skew();
+    logic [31:0] status [4];
+    logic [31:0] errors;
+    logic [31:0] errors_before;
+    logic [31:0] errors_back;
+    longint at [4];
+    longint last_in;
+    longint first_out;
+    longint back;
+    longint band_cycle;
+    int latest_before;
+    int earliest_before;
+    int back_entries;
+    int band_entries;
+    int entries;
+    int outside;
+    int overflows_before [4];
+    int overflows_after [4];
+    int rejoin_limit;
+    int rounds;
+    int lane;
+    int last_entries;
+    logic [31:0] value;
+    bit left_again;
+    bit errors_known;
+
+    // lane 1 is earliest and fastest, lane 3 latest and slowest
+    lane_ppm = '{-60.0, 200.0, 90.0, -200.0};
+    chassis_ppm = -300.0;
+    tx_skew = '{7, 0, 8, 8};
+    tx_lag = '{55, 165, 275, 385};
+    bring_up(64, 16, 24, 1'b0, 0, 15);
+    wait_tracking(4'b1111, 20000);
+
+    // aligned fills
+    read_group(status, errors_before, at);
+    latest_before = marker_entries(3, status[3], at[3]);
+    earliest_before = marker_entries(1, status[1], at[1]);
+    note($sformatf("aligned, lane 3 holds %0d entries and lane 1 %0d at their frame markers", latest_before,
+                   earliest_before));
+    if (!in_band(latest_before))
+      fail($sformatf("lane 3 holds %0d entries at its marker while aligned, outside 14 to 18", latest_before));
+    if (earliest_before - latest_before < 6 || earliest_before - latest_before > 10)
+      fail($sformatf("lanes 1 and 3 hold %0d and %0d entries, not 8 words of skew apart", earliest_before,
+                     latest_before));
+    if (errors_before[23:16] != 0 || status[0][3] || status[1][3] || status[2][3] || status[3][3])
+      fail($sformatf("a lane overflows before the test (ERRORS 0x%08h)", errors_before));
+
+    // about ten frames of polls, every lane's status and the errors in turn
+    rounds = 2 * (tx_frame_len - tx_mark_len - 1);
+    wait_position(0, tx_mark_len + 1);
+    status_log.delete();
+    status_log_cycle.delete();
+    status_collect = 1'b1;
+    for (int n = 0; n < rounds; n++) begin
+      for (int k = 0; k < 4; k++)
+        push_packet(1, read_header(AddrLaneSts + k), 0, 0);
+      push_packet(1, read_header(AddrErrors), 0, 0);
+    end
+
+    // lane 3 pauses long enough for lane 1 to overflow and short of the room of lanes 0 and 2
+    wait_position(3, tx_mark_len + 4);
+    tx_pause[3] = skew_stall_words;
+    while (packets.size() > 0)
+      wait_cycles(8);
+    wait_cycles(200);
+    status_collect = 1'b0;
+    if (status_log.size() != 5 * rounds)
+      fail($sformatf("%0d of %0d polls returned", status_log.size(), 5 * rounds));
+
+    // membership is the group's, so every status read is a poll of it
+    last_in = -1;
+    first_out = -1;
+    back = -1;
+    band_cycle = -1;
+    back_entries = -1;
+    band_entries = -1;
+    outside = -1;
+    left_again = 1'b0;
+    errors_known = 1'b0;
+    overflows_before = '{0, 0, 0, 0};
+    overflows_after = '{0, 0, 0, 0};
+    foreach (status_log[m]) begin
+      lane = m % 5;
+      value = status_log[m];
+      if (lane == 4) begin
+        errors = value;
+        if (back >= 0 && !errors_known) begin
+          errors_back = value;
+          errors_known = 1'b1;
+        end else if (errors_known && errors[31:16] != errors_back[31:16])
+          left_again = 1'b1;
+        continue;
+      end
+      if (value[3]) begin
+        if (back < 0)
+          overflows_before[lane]++;
+        else
+          overflows_after[lane]++;
+      end
+      if (first_out < 0) begin
+        if (value[2])
+          last_in = status_log_cycle[m];
+        else
+          first_out = status_log_cycle[m];
+      end else if (back < 0) begin
+        if (value[2])
+          back = status_log_cycle[m];
+      end else if (!value[2])
+        left_again = 1'b1;
+      if (lane == 3 && back >= 0) begin
+        entries = marker_entries(3, value, status_log_cycle[m]);
+        if (verbose)
+          note($sformatf("poll at %0d: lane 3 holds %0d entries at its marker", status_log_cycle[m], entries));
+        if (back_entries < 0)
+          back_entries = entries;
+        else if (band_cycle < 0 && in_band(entries)) begin
+          band_cycle = status_log_cycle[m];
+          band_entries = entries;
+        end else if (band_cycle >= 0 && !in_band(entries) && outside < 0)
+          outside = entries;
+        last_entries = entries;
+      end
+    end
+    status_log.delete();
+    status_log_cycle.delete();
+
+    rejoin_limit = 2 * (2 * tx_frame_len + 8 + 2) + 16;
+    note({$sformatf("overflow with skew: overflows %0d %0d %0d %0d, after rejoin %0d %0d %0d %0d; ",
+                    overflows_before[0], overflows_before[1], overflows_before[2], overflows_before[3],
+                    overflows_after[0], overflows_after[1], overflows_after[2], overflows_after[3]),
+          $sformatf("gaps %0d, realignments %0d; rejoin %0d cycles, limit %0d; ", errors[23:16], errors[31:24],
+                    (back >= 0) ? back - last_in : -1, rejoin_limit),
+          $sformatf("lane 3 holds %0d entries at the realigning marker and %0d, %0d cycles after the rejoin",
+                    back_entries, band_entries, (band_cycle >= 0) ? band_cycle - back : -1)});
+    if (overflows_before[1] == 0 || errors[23:16] == 0)
+      fail("lane 1 does not overflow");
+    if (overflows_before[0] != 0 || overflows_before[2] != 0 || overflows_before[3] != 0)
+      fail("a lane other than lane 1 overflows during the pause");
+    if (last_in < 0 || first_out < 0 || back < 0)
+      fail($sformatf("the group does not realign and come back within ten frames (first out %0d)", first_out));
+    if (overflows_after[0] + overflows_after[1] + overflows_after[2] + overflows_after[3] != 0 ||
+        !errors_known || errors[23:16] != errors_back[23:16])
+      fail($sformatf("a lane overflows again after the rejoin (overflows %0d %0d %0d %0d, ERRORS 0x%08h, then 0x%08h)",
+                     overflows_after[0], overflows_after[1], overflows_after[2], overflows_after[3], errors_back,
+                     errors));
+    if (left_again)
+      fail($sformatf("the group leaves alignment again after the rejoin (ERRORS 0x%08h, then 0x%08h)", errors_back,
+                     errors));
+    if (back - last_in > rejoin_limit)
+      fail($sformatf("the group rejoins %0d cycles after it left, limit %0d", back - last_in, rejoin_limit));
+    if (band_cycle < 0 || band_cycle - back > 4 * tx_frame_len)
+      fail($sformatf("lane 3 holds %0d entries at its marker two frames after the rejoin, outside 14 to 18",
+                     last_entries));
+    if (outside >= 0)
+      fail($sformatf("lane 3 leaves the fill band after the rejoin, with %0d entries", outside));
+  endtask
+
+  // a full lane alone receives the next frame marker and drops it at the early level, so the group
+  // realigns only on the marker after it
+
+  task automatic test_rejoin_worst();
+    logic [31:0] status [4];
+    logic [31:0] errors;
+    logic [31:0] value;
+    longint at [4];
+    longint marker;
+    longint last_in;
+    longint first_out;
+    longint back;
+    int polls;
+    int results;
+    int rejoin_limit;
+    lane_ppm = '{-60.0, 200.0, 90.0, -200.0};
+    chassis_ppm = -300.0;
+    tx_skew = '{7, 0, 8, 8};
+    tx_lag = '{45, 175, 265, 395};
+    bring_up(64, 16, 24, 1'b0, 0, 15);
+    wait_tracking(4'b1111, 20000);
+    read_group(status, errors, at);
+    if (errors[23:16] != 0 || status[1][3])
+      fail($sformatf("lane 1 overflows before the test (ERRORS 0x%08h)", errors));
+
+    // lane 1 is polled from here on, one read in every free word of lane 0
+    polls = 4 * (tx_frame_len - tx_mark_len - 1);
+    wait_position(1, 1);
+    marker = tx_next[1] - 1 + tx_frame_len;
+    status_log.delete();
+    status_log_cycle.delete();
+    status_collect = 1'b1;
+    for (int n = 0; n < polls; n++)
+      push_packet(1, read_header(AddrLaneSts + 1), 0, 0);
+
+    // lane 3 pauses until lane 1 overflows, and the other lanes then lose marker `marker`, which reaches
+    // lane 1's head while it is still full
+    wait_position(3, rejoin_stall_position);
+    tx_pause[3] = rejoin_stall_words;
+    fork
+      drop_word(0, marker);
+      drop_word(2, marker);
+      drop_word(3, marker);
+    join
+    while (packets.size() > 0)
+      wait_cycles(8);
+    wait_cycles(200);
+    status_collect = 1'b0;
+
+    last_in = -1;
+    first_out = -1;
+    back = -1;
+    foreach (status_log[m]) begin
+      value = status_log[m];
+      if (first_out < 0) begin
+        if (value[2])
+          last_in = status_log_cycle[m];
+        else
+          first_out = status_log_cycle[m];
+      end else if (back < 0 && value[2])
+        back = status_log_cycle[m];
+    end
+    results = status_log.size();
+    status_log.delete();
+    status_log_cycle.delete();
+    read_group(status, errors, at);
+    if (results != polls)
+      fail($sformatf("%0d of %0d polls returned", results, polls));
+    rejoin_limit = 2 * (2 * tx_frame_len + 8 + 2) + 16;
+    note({$sformatf("rejoin worst case: %0d polls, lane 1 leaves after cycle %0d, is seen out at %0d and back at %0d; ",
+                    results, last_in, first_out, back),
+          $sformatf("rejoin %0d cycles, limit %0d; gaps %0d, realignments %0d", back - last_in, rejoin_limit,
+                    errors[23:16], errors[31:24])});
+    if (errors[23:16] == 0)
+      fail("lane 1 does not overflow");
+    if (status[0][3] || status[2][3] || status[3][3])
+      fail("a lane other than lane 1 overflows");
+    if (last_in < 0 || first_out < 0 || back < 0)
+      fail($sformatf("the polls do not show lane 1 leave the group and come back (out %0d, back %0d)", first_out,
+                     back));
+    if (back - last_in > rejoin_limit)
+      fail($sformatf("lane 1 rejoins the aligned group %0d cycles after it left, limit %0d", back - last_in,
+                     rejoin_limit));
+    wait_tracking(4'b1111, 20000);
+  endtask
+
   // acquisition from the window captured while the first one is replayed
 
   task automatic test_history();
@@ -1906,6 +2230,9 @@
     void'($value$plusargs("trace_bank=%d", trace_bank));
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("skipped_words_allowed=%d", skipped_words_allowed));
+    void'($value$plusargs("rejoin_stall_position=%d", rejoin_stall_position));
+    void'($value$plusargs("rejoin_stall_words=%d", rejoin_stall_words));
+    void'($value$plusargs("skew_stall_words=%d", skew_stall_words));
     for (int k = 0; k < 4; k++) begin
       lane_data[k] = '0;
       lane_ctl[k] = CtlSkip;
@@ -1949,7 +2276,17 @@
       "misread": test_misread();
       "seed_change": test_seed_change();
       "history": test_history();
-      "overflow": test_overflow();
+      "overflow": begin
+        test_overflow();
+        pulse_core_reset(40);
+        wait_cycles(30);
+        test_overflow_skew();
+        pulse_core_reset(40);
+        wait_cycles(30);
+        test_rejoin_worst();
+      end
+      "overflow_skew": test_overflow_skew();
+      "rejoin_worst": test_rejoin_worst();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
