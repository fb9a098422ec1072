`timescale 1ns / 1ps

module fsa_recovery_tb;
  import fsa_model_pkg::*;

  `include "tb/fsa_top_ports.svh"

  // run settings

  string test_name = "marker_error";
  real period_ns = 0.888;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clocks

  // the chassis word rate lies below the slowest lane, so every lane sends skips of its own
  real lane_ppm [4] = '{200.0, -200.0, 80.0, -130.0};
  real chassis_ppm = -230.0;
  real lane_offset_ns [4] = '{0.17, 0.46, 0.79, 1.12};
  int tx_skew [4] = '{0, 8, 3, 5};

  `include "tb/fsa_bench_clocks.svh"

  // the local frame restarts well before its slot count saturates at 1023
  longint ticks [$];

  task automatic run_frame_tick();
    forever begin
      @(negedge clk_core);
      frame_tick = 1'b1;
      ticks.push_back(cycle);
      @(negedge clk_core);
      frame_tick = 1'b0;
      wait_cycles(1800);
    end
  endtask

  // frame formats

  // a format holds from chassis word `start` on, and a frame length of zero sends no frames
  typedef struct {
    longint start;
    longint first_frame;
    int frame_len;
    int mark_len;
  } format_t;

  format_t formats [$];

  function automatic format_t format_at(input longint index);
    format_t found;
    found = formats[0];
    foreach (formats[m])
      if (formats[m].start <= index)
        found = formats[m];
    return found;
  endfunction

  // lane changes and seed changes take effect from a frame number on

  typedef struct {
    longint from;
    int value;
  } change_t;

  change_t lag_changes [4][$];
  change_t late_changes [4][$];
  change_t seed_changes [$];

  // the queues are read in place, since a queue of structures passed by reference breaks Verilator's coverage build
  function automatic int lag_at(input int k, input longint frame);
    int value;
    value = lag_changes[k][0].value;
    foreach (lag_changes[k][m])
      if (lag_changes[k][m].from <= frame)
        value = lag_changes[k][m].value;
    return value;
  endfunction

  // marker words sent at lag + 1, none unless set
  function automatic int late_at(input int k, input longint frame);
    int value;
    value = 0;
    foreach (late_changes[k][m])
      if (late_changes[k][m].from <= frame)
        value = late_changes[k][m].value;
    return value;
  endfunction

  function automatic int seed_at(input longint frame);
    int value;
    value = seed_changes[0].value;
    foreach (seed_changes[m])
      if (seed_changes[m].from <= frame)
        value = seed_changes[m].value;
    return value;
  endfunction

  function automatic change_t change_at(input longint from, input int value);
    change_t change;
    change.from = from;
    change.value = value;
    return change;
  endfunction

  function automatic void set_lag(input int k, input longint from, input int lag);
    lag_changes[k].push_back(change_at(from, lag));
  endfunction

  function automatic void set_late(input int k, input longint from, input int late);
    late_changes[k].push_back(change_at(from, late));
  endfunction

  // lane transmitters

  longint tx_next [4] = '{0, 0, 0, 0};
  longint lane_frame [4] = '{-1, -1, -1, -1};
  longint skips_sent [4] = '{0, 0, 0, 0};
  longint marker_sent [4][longint];
  int noise_every = 0;
  longint noise_frames [4] = '{0, 0, 0, 0};
  logic [31:0] frame_marks [4][256];
  bit marks_known [4] = '{0, 0, 0, 0};
  int marks_lag [4];
  int marks_late [4];
  int marks_len [4];
  logic [30:0] marks_seed [4];

  // the late words of a window are one run, which starts at a lane's own word for each count
  int late_start [4][int];

  function automatic void late_words(ref logic [31:0] bits[], input int lag, input int late, input int start,
                                     input int mark_len, ref logic [31:0] words[]);
    words = new[mark_len];
    for (int j = 0; j < mark_len; j++)
      words[j] = marker_word(bits, j, (j - start + mark_len) % mark_len < late ? lag + 1 : lag);
  endfunction

  // skips sent after a given word, on top of those that the lane clock needs
  typedef struct {
    int lane;
    longint frame;
    int position;
    int count;
  } skip_event_t;

  skip_event_t skip_events [$];
  int skips_held [4] = '{0, 0, 0, 0};

  // one misplaced FRAME: an extra one on a data word, or the frame's own marker moved to a later word
  int error_lane = -1;
  longint error_frame = -1;
  int error_position = 0;
  bit error_moved = 1'b0;

  // frames just before the misplaced marker whose own FRAME word is sent as data, none unless set, and the
  // frames of normal markers between the last of them and the misplaced one
  int lost_markers = 0;
  int lost_lead = 0;
  longint error_sent_at = -1;
  longint error_skips [4];

  // an event that unlocks the lane, `event_lead` frames before the misplaced marker, none unless set
  string window_event = "";
  int event_lead = 0;

  function automatic real chassis_word_ns();
    return 2.0 * period_ns / (1.0 + chassis_ppm * 1.0e-6);
  endfunction

  // a change of the chassis rate keeps the word count where it stands
  real chassis_from_ns = 0.0;
  longint chassis_from_word = 0;

  function automatic longint chassis_due(input int k);
    return chassis_from_word + longint'($floor(($realtime - chassis_from_ns) / chassis_word_ns())) - tx_skew[k];
  endfunction

  function automatic void set_chassis_ppm(input real ppm);
    chassis_from_word = chassis_due(0) + tx_skew[0];
    chassis_from_ns = $realtime;
    chassis_ppm = ppm;
  endfunction

  function automatic void prepare_frame(input int k, input longint frame, input int mark_len);
    logic [31:0] bits [];
    logic [31:0] words [];
    logic [30:0] seed;
    int lag;
    int late;
    int start;
    lane_frame[k] = frame;
    if (noise_every > 0 && $urandom_range(0, noise_every - 1) == 0) begin
      for (int j = 0; j < mark_len; j++)
        frame_marks[k][j] = $urandom;
      marks_known[k] = 1'b0;
      noise_frames[k]++;
      return;
    end
    seed = 31'(seed_at(frame));
    lag = lag_at(k, frame);
    late = late_at(k, frame);
    if (marks_known[k] && seed == marks_seed[k] && lag == marks_lag[k] && late == marks_late[k] &&
        mark_len == marks_len[k])
      return;
    start = late_start[k].exists(late) ? late_start[k][late] : 0;
    marker_sequence(seed, sequence_length(mark_len), bits);
    late_words(bits, lag, late, start, mark_len, words);
    for (int j = 0; j < mark_len; j++)
      frame_marks[k][j] = words[j];
    marks_known[k] = 1'b1;
    marks_seed[k] = seed;
    marks_lag[k] = lag;
    marks_late[k] = late;
    marks_len[k] = mark_len;
  endfunction

  // packets on lane 0

  typedef struct {
    int length;
    logic [31:0] data [3];
    int read_id;
    bit new_seed;
  } packet_t;

  typedef struct {
    logic [31:0] value;
    longint at;
    longint skips [4];
  } result_t;

  packet_t packets [$];
  int packet_position = 0;
  int reads [$];
  result_t results [int];
  longint read_sent [int];
  int next_read_id = 0;

  // a write ends 8 words ahead of the next marker, so that it is committed before that marker reaches the core
  function automatic bit packet_fits(input longint index, input format_t format, input int position,
                                     input longint frame);
    int length;
    int margin;
    if (packets.size() == 0)
      return 1'b0;
    if (packet_position > 0)
      return 1'b1;
    length = packets[0].length;
    margin = (packets[0].read_id < 0) ? 8 : 0;
    if (format.frame_len == 0)
      return format_at(index + length + margin).start == format.start;
    if (position <= format.mark_len || position + length + margin > format.frame_len)
      return 1'b0;
    if (error_lane == 0 && frame == error_frame && error_position >= position &&
        error_position < position + length)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_packet_word(input longint next_frame, output logic [3:0] ctl,
                                           output logic [31:0] data);
    change_t change;
    ctl = CtlCfg;
    data = packets[0].data[packet_position];
    packet_position++;
    if (packet_position < packets[0].length)
      return;
    if (packets[0].read_id >= 0)
      read_sent[packets[0].read_id] = cycle;
    if (packets[0].new_seed) begin
      change.from = next_frame;
      change.value = int'(packets[0].data[1][30:0]);
      seed_changes.push_back(change);
    end
    void'(packets.pop_front());
    packet_position = 0;
  endfunction

  function automatic void chassis_word(input int k, input longint index, output logic [3:0] ctl,
                                       output logic [31:0] data);
    format_t format;
    int position;
    longint frame;
    format = format_at(index);
    ctl = CtlData;
    data = $urandom;
    if (format.frame_len == 0) begin
      if (k == 0 && packet_fits(index, format, 0, -1))
        take_packet_word(format.first_frame, ctl, data);
      return;
    end
    position = int'((index - format.start) % format.frame_len);
    frame = format.first_frame + (index - format.start) / format.frame_len;
    if (position == 0) begin
      prepare_frame(k, frame, format.mark_len);
      ctl = CtlFrame;
      marker_sent[k][frame] = cycle;
    end else if (position <= format.mark_len) begin
      ctl = CtlMark;
      data = frame_marks[k][position - 1];
    end else if (k == 0 && packet_fits(index, format, position, frame)) begin
      take_packet_word(frame + 1, ctl, data);
    end
    if (k == error_lane && frame == error_frame) begin
      if (position == error_position) begin
        ctl = CtlFrame;
        error_sent_at = cycle;
        error_skips = skips_sent;
      end else if (position == 0 && error_moved) begin
        ctl = CtlData;
      end
    end else if (k == error_lane && position == 0 && frame < error_frame - lost_lead &&
                 frame >= error_frame - lost_lead - lost_markers) begin
      ctl = CtlData;
    end

    // the skips delay the lane's later words, so its skew grows by as many words
    foreach (skip_events[m])
      if (skip_events[m].lane == k && skip_events[m].frame == frame && skip_events[m].position == position) begin
        skips_held[k] += skip_events[m].count;
        tx_skew[k] += skip_events[m].count;
      end
  endfunction

  task automatic run_transmitter(input int k);
    logic [3:0] ctl;
    logic [31:0] data;
    forever begin
      @(negedge rclk[k]);
      ctl = CtlSkip;
      data = $urandom;
      if (skips_held[k] > 0) begin
        skips_held[k]--;
      end else if (tx_next[k] <= chassis_due(k)) begin
        chassis_word(k, tx_next[k], ctl, data);
        tx_next[k]++;
      end
      if (ctl == CtlSkip)
        skips_sent[k]++;
      lane_ctl[k] = ctl;
      lane_data[k] = data;
    end
  endtask

  // a new format starts at the first frame boundary that no lane has reached
  function automatic void change_format(input int frame_len, input int mark_len);
    format_t last;
    format_t next;
    longint ahead;
    longint frames;
    last = formats[formats.size() - 1];
    ahead = tx_next[0];
    for (int k = 1; k < 4; k++)
      if (tx_next[k] > ahead)
        ahead = tx_next[k];
    ahead += 8;
    next.start = ahead;
    next.first_frame = last.first_frame;
    if (last.frame_len > 0) begin
      frames = (ahead - last.start + last.frame_len - 1) / last.frame_len;
      next.start = last.start + frames * last.frame_len;
      next.first_frame = last.first_frame + frames;
    end
    next.frame_len = frame_len;
    next.mark_len = mark_len;
    formats.push_back(next);
  endfunction

  // status reads

  function automatic int request_read(input int address);
    packet_t packet;
    packet.length = 1;
    packet.data[0] = read_header(address);
    packet.read_id = next_read_id;
    packet.new_seed = 1'b0;
    packets.push_back(packet);
    reads.push_back(next_read_id);
    return next_read_id++;
  endfunction

  function automatic void write_register(input int address, input logic [31:0] data);
    packet_t packet;
    packet.length = 2;
    packet.data[0] = write_header(address, 1);
    packet.data[1] = data;
    packet.read_id = -1;
    packet.new_seed = address == AddrSeed;
    packets.push_back(packet);
  endfunction

  always @(negedge clk_core) begin
    result_t result;
    if (sts_valid === 1'b1) begin
      if (reads.size() == 0)
        fail($sformatf("status result 0x%08h with no read outstanding", sts_data));
      else begin
        result.value = sts_data;
        result.at = cycle;
        result.skips = skips_sent;
        results[reads.pop_front()] = result;
      end
    end
  end

  task automatic wait_result(input int id);
    longint start;
    start = cycle;
    while (!results.exists(id)) begin
      wait_cycles(2);
      if (read_sent.exists(id) && cycle - read_sent[id] > 400)
        fail($sformatf("a status read sent on lane 0 in cycle %0d gets no result", read_sent[id]));
      if (cycle - start > 20000)
        fail("status reads stall");
    end
  endtask

  task automatic read_value(input int address, output logic [31:0] value);
    int id;
    id = request_read(address);
    wait_result(id);
    value = results[id].value;
  endtask

  task automatic wait_packets();
    longint start;
    start = cycle;
    while (packets.size() > 0 || reads.size() > 0) begin
      wait_cycles(4);
      if (cycle - start > 20000)
        fail("packets or reads stall");
    end
  endtask

  task automatic wait_frame(input longint frame);
    while (lane_frame[0] < frame)
      wait_cycles(4);
  endtask

  // run steps

  task automatic start_run();
    format_t idle;
    change_t seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = '0;
      lane_ctl[k] = CtlSkip;
    end
    idle.start = 0;
    idle.first_frame = 0;
    idle.frame_len = 0;
    idle.mark_len = 0;
    formats.push_back(idle);
    seed.from = 0;
    seed.value = int'(31'h2AC3E5F1);
    seed_changes.push_back(seed);
  endtask

  task automatic start_clocks_and_lanes();
    fork
      run_core_clock();
      run_lane_clock(0);
      run_lane_clock(1);
      run_lane_clock(2);
      run_lane_clock(3);
      run_transmitter(0);
      run_transmitter(1);
      run_transmitter(2);
      run_transmitter(3);
      run_watchdog();
    join_none
  endtask

  task automatic reset_dut();
    wait_cycles(24);
    lane_rst_n = 4'b1111;
    wait_cycles(3);
    @(negedge clk_core);
    rst_n = 1'b1;
    wait_cycles(30);
  endtask

  function automatic logic [31:0] frame_register(input int frame_len, input int mark_len);
    return {7'b0, 9'(mark_len), 6'b0, 10'(frame_len)};
  endfunction

  task automatic wait_group(input longint limit, input bit tracking);
    logic [31:0] status;
    bit ready;
    longint start;
    start = cycle;
    do begin
      ready = 1'b1;
      for (int k = 0; k < 4; k++) begin
        read_value(AddrLaneSts + k, status);
        if (!status[2] || (tracking && status[1:0] != 2'd2))
          ready = 1'b0;
      end
      if (cycle - start > limit)
        fail($sformatf("the lanes are not %s within %0d cycles", tracking ? "tracking in the group" : "aligned",
                       limit));
      if (!ready)
        wait_cycles(64);
    end while (!ready);
  endtask

  function automatic int code_distance(input logic [31:0] delay, input int lag);
    int distance;
    distance = int'(delay[12:0]) - 16 * lag;
    return (distance < 0) ? -distance : distance;
  endfunction

  // misplaced markers

  // skips on the other lanes in the frame after a misplaced marker, none unless set
  int skip_after = -1;
  int skip_count = 4;

  // the true marker after the misplaced one at which the group must be taken again, unchecked if 0
  int take_due = 0;
  bit out_until_due = 1'b0;
  int realign_due = -1;

  int rejoin_worst = 0;
  int leave_worst = 0;
  int rejoin_limit_at_worst = 0;
  int errors_unseen = 0;
  int takes_unmatched = 0;

  // an unlocked lane may pass two misplaced markers and take the third, one frame more than a locked lane
  function automatic int rejoin_limit(input int frame_len, input longint skips);
    return 2 * (3 * frame_len + 8 + int'(skips)) + 16;
  endfunction

  // the first or last cycle in which a frame's word 0 was sent over the lanes
  function automatic longint word0_sent(input longint frame, input bit latest);
    longint found;
    found = -1;
    for (int k = 0; k < 4; k++) begin
      if (!marker_sent[k].exists(frame))
        return -1;
      if (found < 0 || (latest ? marker_sent[k][frame] > found : marker_sent[k][frame] < found))
        found = marker_sent[k][frame];
    end
    return found;
  endfunction

  // A lane that is still locked takes the first true marker after a misplaced one by its frame position,
  // and an unlocked lane the one after that. No lane holds a whole frame, so the take of marker n falls
  // after marker n was sent on every lane and before marker n + 1 was sent on any. The bounds below use
  // the other extreme over the lanes for margin. When the group is taken once between a lost marker and
  // the misplaced one, the polls can miss the short stretch out that follows, so with `out_until_due`
  // clear the lower bound is the marker before.
  function automatic void check_take(input int k, input longint take, input string what);
    longint due;
    longint lower;
    longint upper;
    due = error_frame + take_due;
    lower = word0_sent(out_until_due ? due : due - 1, 1'b0);
    upper = word0_sent(due + 1, 1'b1);
    if (lower < 0 || upper < 0)
      fail($sformatf("no send time for the markers of frames %0d and %0d", due, due + 1));
    else if (take <= lower || take >= upper)
      fail($sformatf("lane %0d is taken again in cycle %0d, not at the marker of frame %0d (cycles %0d to %0d), after the %s",
                     k, take, due, lower, upper, what));
  endfunction

  // LANE_STS_K gives the local frame slot s of the lane's last FRAME take. The slot count starts two or three
  // cycles after the tick, so the take lies between tick + 2s + 2 and tick + 2s + 4, and the latest is used.
  function automatic longint take_cycle(input logic [31:0] status, input longint at);
    longint slot;
    longint found;
    slot = longint'(status[13:4]);
    found = -1;
    foreach (ticks[m])
      if (ticks[m] + 2 * slot + 2 <= at)
        found = ticks[m] + 2 * slot + 4;
    return found;
  endfunction

  // count skips on every lane at a word of a frame, and on lane k at a word of its own
  function automatic void queue_skips(input int k, input int count, input longint frame, input int position,
                                      input longint own_frame, input int own_position);
    skip_event_t skip;
    skip.count = count;
    for (int j = 0; j < 4; j++) begin
      skip.lane = j;
      skip.frame = (j == k) ? own_frame : frame;
      skip.position = (j == k) ? own_position : position;
      skip_events.push_back(skip);
    end
  endfunction

  // the misplaced marker goes into `frame` of lane k, and the skips into the frame after it
  function automatic string aim_marker(input int k, input longint frame, input int frame_len);
    string what;
    error_frame = frame;
    error_lane = k;
    what = $sformatf("%s at word %0d of frame %0d on lane %0d (FRAME_LEN %0d)",
                     error_moved ? "marker moved" : "extra marker", error_position, frame, k, frame_len);
    if (lost_markers > 0)
      what = {what, $sformatf(" after %0d lost marker(s)", lost_markers)};
    if (lost_lead > 0)
      what = {what, $sformatf(" and %0d frame(s) with their marker", lost_lead)};
    if (event_lead > 0)
      what = {what, $sformatf(", frame %0d after a %s", event_lead, window_event)};

    // the other lanes' skips start 5 words before the misplaced marker, and lane k sends its own right after
    if (stale_gap) begin
      queue_skips(k, GapSkips, frame, error_position - 5, frame + (error_position - 5 + GapSkips) / frame_len,
                  (error_position - 5 + GapSkips) % frame_len);
      what = {what, $sformatf(", %0d skips after word %0d on the other lanes", GapSkips, error_position - 5)};
    end

    // the lane with the misplaced marker sends its own skips three frames later, which restores the skew
    if (skip_after >= 0) begin
      queue_skips(k, skip_count, frame + 1, skip_after, frame + 3, frame_len / 2);
      what = {what, $sformatf(", %0d skips after word %0d of frame %0d on the other lanes", skip_count, skip_after,
                              frame + 1)};
    end
    return what;
  endfunction

  function automatic int lane_position(input int k);
    format_t format;
    format = format_at(tx_next[k]);
    return int'((tx_next[k] - format.start) % format.frame_len);
  endfunction

  // the overflow that a sequence gap needs is allowed once, on this lane, before the misplaced marker
  localparam int GapSkips = 32;
  int overflow_lane = -1;

  // the overflow of a stale gap comes after the misplaced marker, so it is allowed in the whole episode
  bit stale_gap = 1'b0;
  int gaps_due = 0;

  // Packets are held from the end of the frame before the event until the lane restarts, because the
  // words that lane 0 drops in that time are lost by design. The skips of a gap stop the group for long
  // enough that lane k overflows, and lane k then sends as many skips itself to restore the skew. They
  // start behind the lane that is furthest ahead.
  task automatic run_window_event(input int k, inout int frame_len, inout logic [31:0] errors_before);
    int start;
    longint gap_frame;
    wait_packets();
    case (window_event)
      "lane reset": begin
        lane_rst_n[k] = 1'b0;
        wait_cycles(27);
        lane_rst_n[k] = 1'b1;
      end
      "core reset": begin
        @(negedge clk_core);
        rst_n = 1'b0;
        wait_cycles(27);
        @(negedge clk_core);
        rst_n = 1'b1;
        errors_before = '0;

        // the slot count no longer follows the ticks, so takes are placed by the polls until the next tick
        ticks.delete();
      end
      "FRAME_LEN change": begin
        start = (frame_len == 128) ? 136 : 128;
        error_position += start - frame_len;
        frame_len = start;
        write_register(AddrFrame, frame_register(frame_len, 32));
        wait_packets();
        change_format(frame_len, 32);
      end
      "sequence gap": begin
        start = lane_position(k) + 4 + tx_skew[k] - tx_skew.min()[0];
        if (start + 2 * GapSkips + 8 > frame_len)
          fail($sformatf("the skips of the gap on lane %0d start at word %0d, too late in the frame", k, start));
        gap_frame = lane_frame[k];
        queue_skips(k, GapSkips, gap_frame, start, gap_frame, start + GapSkips);
        while ((lane_frame[k] == gap_frame && lane_position(k) <= start + GapSkips) || skips_held[k] > 0)
          wait_cycles(2);
        errors_before[23:16] += 8'd1;
        overflow_lane = k;
      end
      default: fail($sformatf("unknown event %s", window_event));
    endcase
    wait_cycles(32);
  endtask

  task automatic misplace_marker(input int k, input bit moved, input int position, input int frame_len);
    int polls [$];
    int poll_lane [$];
    int lane;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    string what;
    longint frame;
    int episode_worst;
    int episode_limit;
    bit holding;
    bit quiet;

    holding = 1'b0;
    error_moved = moved;
    error_position = position;
    error_sent_at = -1;
    read_value(AddrErrors, errors_before);
    frame = lane_frame[k] + 2 + lost_markers + lost_lead + event_lead;
    if (event_lead == 0)
      what = aim_marker(k, frame, frame_len);

    // every lane's status is polled in turn until five frames after the error
    lane = 0;
    while (lane_frame[0] < frame + 5) begin
      holding = holding || (event_lead > 0 && error_lane < 0 && lane_frame[k] >= frame - event_lead - 1 &&
                            (lane_frame[k] >= frame - event_lead || lane_position(k) >= frame_len - 40));
      if (holding && lane_frame[k] >= frame - event_lead) begin
        run_window_event(k, frame_len, errors_before);
        if (window_event == "FRAME_LEN change")
          frame = formats[formats.size() - 1].first_frame + event_lead - 1;
        what = aim_marker(k, frame, frame_len);
        holding = 1'b0;
      end
      // lane 0 drops the packet words that it receives while its buffer is full, by design
      quiet = stale_gap && k == 0 && ((lane_frame[0] == frame && lane_position(0) >= frame_len - 24) ||
                                      (lane_frame[0] == frame + 1 && (lane_position(0) <= 24 || skips_held[0] > 0)));
      if (packets.size() < 2 && !holding && !quiet) begin
        polls.push_back(request_read(AddrLaneSts + lane));
        poll_lane.push_back(lane);
        lane = (lane + 1) % 4;
      end
      wait_cycles(2);
    end
    error_lane = -1;

    // a read whose header was dropped on lane 0 leaves the later results unmatched
    wait_cycles(400);
    if (reads.size() > 0) begin
      int lost;
      lost = reads.size();
      reads.delete();
      read_value(AddrErrors, errors_after);
      fail($sformatf("%0d status reads get no result after the %s, ERRORS 0x%08h -> 0x%08h", lost, what,
                     errors_before, errors_after));
    end

    // Each lane is timed from the last poll that shows it in the group before it leaves to the take that
    // starts its final stretch back. A status is sampled 2 to 4 cycles before its result, and n is taken as
    // the most skips that any lane sent in that time.
    episode_worst = -1;
    episode_limit = 0;
    for (int j = 0; j < 4; j++) begin
      result_t left;
      result_t back;
      result_t r;
      int back_index;
      bit have_left;
      bit out_seen;
      longint take;
      longint skips;
      longint from;
      longint from_skips [4];
      int limit;
      int rejoin;
      have_left = 1'b0;
      out_seen = 1'b0;
      back_index = -1;
      foreach (polls[m]) begin
        if (poll_lane[m] != j)
          continue;
        r = results[polls[m]];
        if (r.value[3] && (j != overflow_lane || (r.at > error_sent_at && !stale_gap)))
          fail($sformatf("LANE_STS_%0d reads 0x%08h, an overflow, after the %s", j, r.value, what));
        if (r.value[2]) begin
          if (!out_seen) begin
            left = r;
            have_left = 1'b1;
          end else if (back_index < 0) begin
            back = r;
            back_index = m;
          end
        end else begin
          out_seen = 1'b1;
          back_index = -1;
        end
      end
      if (!have_left)
        fail($sformatf("lane %0d is not in the group before the %s", j, what));
      if (!out_seen && take_due > 0)
        fail($sformatf("lane %0d is never seen out of the group after the %s", j, what));
      if (!out_seen)
        continue;
      if (back_index < 0)
        fail($sformatf("lane %0d is not back in the group five frames after the %s", j, what));

      // the frame slot can follow the membership by a cycle, so a later poll of the stretch may carry it
      take = -1;
      for (int m = back_index; m < polls.size() && take < 0; m++) begin
        if (poll_lane[m] != j)
          continue;
        r = results[polls[m]];
        take = take_cycle(r.value, r.at - 2);
        if (take < left.at - 4)
          take = -1;
      end
      if (take < 0) begin
        take = back.at - 2;
        takes_unmatched++;
      end else if (take > back.at)
        take = back.at;
      if (take_due > 0)
        check_take(j, take, what);

      // a lane that an unlocking event or two missed markers have already taken out is timed from the misplaced marker
      from = left.at - 4;
      from_skips = left.skips;
      if ((window_event != "" || take_due > 1) && error_sent_at > from) begin
        from = error_sent_at;
        from_skips = error_skips;
      end
      if (window_event != "" && take - (left.at - 4) > leave_worst)
        leave_worst = int'(take - (left.at - 4));
      skips = 0;
      for (int i = 0; i < 4; i++)
        if (back.skips[i] - from_skips[i] > skips)
          skips = back.skips[i] - from_skips[i];
      limit = rejoin_limit(frame_len, skips);
      rejoin = int'(take - from);
      if (rejoin > limit)
        fail($sformatf("lane %0d is back in the group %0d cycles after it left, limit %0d, after the %s", j,
                       rejoin, limit, what));
      if (rejoin > episode_worst) begin
        episode_worst = rejoin;
        episode_limit = limit;
      end
    end
    overflow_lane = -1;
    if (episode_worst < 0)
      errors_unseen++;
    if (episode_worst > rejoin_worst) begin
      rejoin_worst = episode_worst;
      rejoin_limit_at_worst = episode_limit;
    end

    read_value(AddrErrors, errors_after);
    if (errors_after[15:8] != errors_before[15:8] || errors_after[23:16] != 8'(errors_before[23:16] + gaps_due))
      fail($sformatf("ERRORS reads 0x%08h after the %s, 0x%08h before it", errors_after, what, errors_before));
    if (realign_due >= 0 && 8'(errors_after[31:24] - errors_before[31:24]) != 8'(realign_due))
      fail($sformatf("ERRORS reads 0x%08h after the %s, 0x%08h before it, and not %0d realignment(s) more",
                     errors_after, what, errors_before, realign_due));
    note($sformatf("%s: back within %0d cycles (limit %0d), ERRORS 0x%08h -> 0x%08h", what, episode_worst,
                   episode_limit, errors_before, errors_after));
  endtask

  // every lane at its own fixed lag, the local frame running, after a core reset
  task automatic start_marker_lanes();
    for (int k = 0; k < 4; k++)
      set_lag(k, 0, 60 + 97 * k);
    start_clocks_and_lanes();
    fork
      run_frame_tick();
    join_none
    reset_dut();
  endtask

  // new frame format and a settled group
  task automatic set_format(input int frame_len, input int mark_len);
    logic [31:0] status;
    write_register(AddrFrame, frame_register(frame_len, mark_len));
    wait_packets();
    change_format(frame_len, mark_len);
    wait_group(20000, 1'b1);
    for (int k = 0; k < 4; k++) begin
      read_value(AddrLaneSts + k, status);
      if (status[3])
        fail($sformatf("LANE_STS_%0d reads 0x%08h, an overflow, before any marker error", k, status));
    end
    rejoin_worst = 0;
    errors_unseen = 0;
    takes_unmatched = 0;
  endtask

  task automatic run_marker_errors(input int frame_len, input int mark_len, input int count);
    bit moved;
    int position;
    set_format(frame_len, mark_len);
    for (int e = 0; e < count; e++) begin
      moved = (e / 4) % 2 == 1;
      position = moved ? $urandom_range(1, frame_len - 1) : $urandom_range(mark_len + 1, frame_len - 1);
      misplace_marker(e % 4, moved, position, frame_len);
    end
    note($sformatf("FRAME_LEN %0d: %0d marker errors, %0d not seen by a poll, %0d takes without a slot, worst rejoin %0d cycles (limit %0d)",
                   frame_len, count, errors_unseen, takes_unmatched, rejoin_worst, rejoin_limit_at_worst));
  endtask

  // early markers, one ordered lane pair at a time; the phase rule reads them past, so the
  // spread rule is not reached here (stale_overflow reaches it)

  // A lane can send no faster than its own clock, within 430 ppm of the chassis word rate, so the skew is
  // only ever raised, by skips, while the lanes are out of the group.
  task automatic set_late_lane(input int late);
    logic [31:0] value;
    int base;
    write_register(AddrCtrl, 32'h000000F0);
    read_value(AddrCtrl, value);
    base = tx_skew.max()[0];
    for (int k = 0; k < 4; k++)
      tx_skew[k] = (k == late) ? base + 8 : base;
    wait_cycles(64);
    write_register(AddrCtrl, 32'h000000FF);
    read_value(AddrCtrl, value);
    wait_group(20000, 1'b0);
  endtask

  // Lane j trails by 8 words, and a FRAME on lane k just ahead of the next frame leaves lane k 14 to 17
  // entries above lane j and within 13 of the others, so that only the comparison of k with j finds the
  // marker stale. An extra marker lies one word nearer the frame than a moved one, because lane k then
  // starts from the aligned fill and would otherwise reach 30 entries and drop the marker as early.
  task automatic run_stale_pairs(input int frame_len);
    int k;
    rejoin_worst = 0;
    errors_unseen = 0;
    takes_unmatched = 0;
    for (int j = 0; j < 4; j++) begin
      set_late_lane(j);
      for (int n = 1; n < 4; n++) begin
        k = (j + n) % 4;
        misplace_marker(k, 1'b0, frame_len - 7, frame_len);
        misplace_marker(k, 1'b1, frame_len - 8, frame_len);
      end
    end
    note($sformatf("FRAME_LEN %0d: early markers on every ordered lane pair, %0d not seen by a poll, %0d takes without a slot, worst rejoin %0d cycles (limit %0d)",
                   frame_len, errors_unseen, takes_unmatched, rejoin_worst, rejoin_limit_at_worst));
  endtask

  task automatic test_marker_error();
    int low;
    int high;
    watchdog_cycles = 200000;
    for (int k = 0; k < 4; k++)
      tx_skew[k] = $urandom_range(0, 8);
    // the skew spans the full 8 words between two lanes drawn at random
    low = $urandom_range(0, 3);
    high = (low + $urandom_range(1, 3)) % 4;
    tx_skew[low] = 0;
    tx_skew[high] = 8;
    note($sformatf("skew %0d %0d %0d %0d words", tx_skew[0], tx_skew[1], tx_skew[2], tx_skew[3]));
    start_marker_lanes();
    run_marker_errors(128, 8, 24);
    run_marker_errors(48, 8, 32);
    run_stale_pairs(48);
  endtask

  // misplaced markers followed by the most skips that the interface allows

  int skip_cases = 0;

  function automatic void note_seed();
    int seed;
    if ($value$plusargs("verilator+seed+%d", seed))
      note($sformatf("seed %0d", seed));
  endfunction

  // Each lane in turn gets a moved marker and then an extra one, `early` words before the next true marker.
  // The skips come while the group may still read that lane ahead of its true marker. A phase with
  // `opening` set starts with lane 0's marker moved 12 words early and the skips after word 6.
  task automatic run_marker_skips(input int frame_len, input int mark_len, input int rounds, input bit opening);
    int lane;
    bit moved;
    int early;
    set_format(frame_len, mark_len);
    for (int n = opening ? -1 : 0; n < 8 * rounds && !failed; n++) begin
      lane = (n < 0) ? 0 : (n / 2) % 4;
      moved = n <= 0 || n % 2 == 0;
      early = (n < 0) ? 12 : $urandom_range(8, 13);
      skip_after = (n < 0) ? 6 : $urandom_range(0, early);
      misplace_marker(lane, moved, frame_len - early, frame_len);
      skip_after = -1;
      skip_cases++;
    end
    note($sformatf("FRAME_LEN %0d: skips after %0d marker errors, %0d not seen by a poll, %0d takes without a slot, worst rejoin %0d cycles (limit %0d)",
                   frame_len, 8 * rounds + opening, errors_unseen, takes_unmatched, rejoin_worst,
                   rejoin_limit_at_worst));
  endtask

  // the lanes leave the group while their clocks and skew change, and skew is only ever added
  task automatic retime_lanes(input real ppm [4], input real chassis, input int skew [4]);
    logic [31:0] value;
    int base;
    write_register(AddrCtrl, 32'h000000F0);
    read_value(AddrCtrl, value);
    base = tx_skew.max()[0];
    set_chassis_ppm(chassis);
    for (int k = 0; k < 4; k++) begin
      lane_ppm[k] = ppm[k];
      tx_skew[k] = base + skew[k];
    end
    wait_cycles(64);
    write_register(AddrCtrl, 32'h000000FF);
    read_value(AddrCtrl, value);
  endtask

  // every lane clock exactly half of clk_core and no skew, the lanes' own rates kept for later
  task automatic start_exact(output real ppm [4]);
    ppm = lane_ppm;
    lane_ppm = '{0.0, 0.0, 0.0, 0.0};
    chassis_ppm = 0.0;
    tx_skew = '{0, 0, 0, 0};
    start_marker_lanes();
  endtask

  // skew spanning 8 words between two random lanes, the lanes at their own rates
  task automatic retime_skewed(input real ppm [4]);
    int skew [4];
    int low;
    int high;
    for (int k = 0; k < 4; k++)
      skew[k] = $urandom_range(0, 8);
    low = $urandom_range(0, 3);
    high = (low + $urandom_range(1, 3)) % 4;
    skew[low] = 0;
    skew[high] = 8;
    note($sformatf("skew %0d %0d %0d %0d words, lanes at %0.0f %0.0f %0.0f %0.0f ppm", skew[0], skew[1], skew[2],
                   skew[3], ppm[0], ppm[1], ppm[2], ppm[3]));
    retime_lanes(ppm, -230.0, skew);
  endtask

  task automatic test_marker_skips();
    localparam int FrameLen [3] = '{128, 128, 48};
    localparam int MarkLen [3] = '{32, 32, 8};
    localparam int Rounds [3] = '{1, 2, 2};
    real ppm [4];
    watchdog_cycles = 300000;
    note_seed();

    start_exact(ppm);

    for (int phase = 0; phase < 3 && !failed; phase++) begin
      // then random skew spanning 8 words, with the lanes at their own rates
      if (phase == 1)
        retime_skewed(ppm);

      run_marker_skips(FrameLen[phase], MarkLen[phase], Rounds[phase], phase == 0);
    end
    note($sformatf("%0d cases", skip_cases));
  endtask

  // stale marker on an unlocked lane

  // Two lost markers in a row unlock lane k, and the FRAME that the second of those frames carries 8 words
  // before the next frame does not come FRAME_LEN words after the previous one, so lane k reads past it.
  // Lane j trails by 8 words, as for the locked pairs. The stale comparison is no longer reached here.
  task automatic test_stale_unlocked();
    localparam int FrameLen = 48;
    int k;
    start_marker_lanes();
    set_format(FrameLen, 8);

    lost_markers = 1;
    for (int j = 0; j < 4 && !failed; j++) begin
      set_late_lane(j);
      for (int n = 1; n < 4 && !failed; n++) begin
        k = (j + n) % 4;
        misplace_marker(k, 1'b1, FrameLen - 8, FrameLen);
      end
    end
    lost_markers = 0;
    note($sformatf("FRAME_LEN %0d: moved markers on unlocked lanes over every ordered lane pair, %0d not seen by a poll, %0d takes without a slot, worst rejoin %0d cycles (limit %0d)",
                   FrameLen, errors_unseen, takes_unmatched, rejoin_worst, rejoin_limit_at_worst));
  endtask

  // lost markers

  // Each lane in turn gets one of four cases, and over four rounds every lane gets every case:
  // 0  a lost marker, then an extra FRAME 11 to 13 words before the next true marker
  // 1  the frame's own marker moved 8 to 13 words before the next true marker
  // 2  a lost marker, then a moved marker as in case 1
  // 3  two lost markers, then an extra FRAME 8 to 13 words early
  // One missed marker leaves the lane locked, so cases 0 and 1 take the group again at the first true marker
  // after the stray one, and case 0 realigns twice because the group aligns once in between. Two missed
  // markers unlock the lane, so cases 2 and 3 wait one frame more. The skips on the other lanes follow as in
  // marker_skips, and an extra FRAME taken as a marker would leave its lane that far ahead of them.
  task automatic run_lost_markers(input int frame_len, input int mark_len, input int first_round, input int rounds);
    int lane;
    int kind;
    int early;
    bit moved;
    set_format(frame_len, mark_len);
    for (int n = 0; n < 4 * rounds && !failed; n++) begin
      lane = n % 4;
      kind = (lane + first_round + n / 4) % 4;
      lost_markers = (kind == 0 || kind == 2) ? 1 : (kind == 3) ? 2 : 0;
      moved = kind == 1 || kind == 2;
      early = (kind == 0) ? $urandom_range(11, 13) : $urandom_range(8, 13);
      take_due = (kind < 2) ? 1 : 2;
      out_until_due = kind != 0;
      realign_due = (kind == 0) ? 2 : 1;
      skip_after = $urandom_range(0, early);
      misplace_marker(lane, moved, frame_len - early, frame_len);
    end
    skip_after = -1;
    lost_markers = 0;
    take_due = 0;
    realign_due = -1;
    note($sformatf("FRAME_LEN %0d: %0d lost or moved markers, each taken again at the due frame, %0d not seen by a poll, %0d takes without a slot, worst rejoin %0d cycles (limit %0d)",
                   frame_len, 4 * rounds, errors_unseen, takes_unmatched, rejoin_worst, rejoin_limit_at_worst));
  endtask

  task automatic test_lost_marker();
    real ppm [4];
    note_seed();

    start_exact(ppm);
    run_lost_markers(128, 32, 0, 1);

    // then skew spanning 8 words between two random lanes, with the lanes at their own rates
    retime_skewed(ppm);
    run_lost_markers(128, 32, 1, 1);
    run_lost_markers(48, 8, 2, 2);
  endtask

  // stale marker after an overflow

  // The other lanes send 32 skips 12 words before the end of a frame, so the group stops and lane k
  // overflows with the next frame's marker still in its buffer, and lane k then sends as many skips to
  // restore the skew. An extra FRAME on lane k 5 words after the start of the skips fails the marker check
  // once the group resumes. Lane j trails the others by 8 words, as for the unlocked pairs, and lane k fills
  // to the top of its buffer either way. Its marker in phase then lies 15 entries above lane j but only 6 to
  // 9 above the other lanes, which lost no words behind theirs, so only the comparison of k with j finds it
  // stale. Lane k must drop it, so that the overflow is read while the group hunts and neither realigns the
  // group again nor repeats. Status polls pause around an overflow of lane 0.
  task automatic test_stale_overflow();
    localparam int FrameLen = 48;
    real ppm [4];
    int k;
    note_seed();

    start_exact(ppm);
    set_format(FrameLen, 8);
    stale_gap = 1'b1;
    realign_due = 1;
    gaps_due = 1;
    for (int j = 0; j < 4 && !failed; j++) begin
      set_late_lane(j);
      for (int n = 1; n < 4 && !failed; n++) begin
        k = (j + n) % 4;
        overflow_lane = k;
        misplace_marker(k, 1'b0, FrameLen - 7, FrameLen);
      end
    end
    stale_gap = 1'b0;
    realign_due = -1;
    gaps_due = 0;
    note($sformatf("FRAME_LEN %0d: stale markers after an overflow on every ordered lane pair, %0d not seen by a poll, %0d takes without a slot, worst rejoin %0d cycles (limit %0d)",
                   FrameLen, errors_unseen, takes_unmatched, rejoin_worst, rejoin_limit_at_worst));
  endtask

  // markers misplaced while the lane is unlocked

  // Lane k is unlocked by an event in the frame before the misplaced marker or in the one before that, and
  // must then pass the misplaced marker and the true one after it. With `window` set to "missed", the
  // lane's true marker goes missing instead, once in the frame of a moved marker or twice ahead of it, and
  // without a true marker in between the group is taken again two frames after the misplaced one.
  // The cases are fixed: every lane gets a moved and an extra marker, the event comes in the first and
  // the second frame before it, and the marker lies 8 to 13 words early. Four cases follow with skew and
  // ppm, one on each lane.
  task automatic run_unlocked_windows(input string window, input int cases);
    real ppm [4];
    int lane;
    int early;
    bit moved;
    int frame_len;
    watchdog_cycles = 300000;
    note_seed();

    start_exact(ppm);
    set_format(128, 32);
    leave_worst = 0;
    for (int n = 0; n < cases + 4 && !failed; n++) begin
      if (n == cases) begin
        retime_skewed(ppm);
        wait_group(20000, 1'b1);
      end
      lane = n % 4;
      early = 8 + n % 6;
      skip_after = $urandom_range(0, early);
      moved = (n + n / 4) % 2 == 0;
      window_event = window;
      if (window == "missed") begin
        lost_markers = (n / 4) % 3 == 0 ? 1 : 2;
        lost_lead = (n / 4) % 3 == 2 ? 1 : 0;
        moved = moved || lost_markers == 1;
        take_due = (lost_lead == 0) ? 2 : 0;
        out_until_due = 1'b1;
        realign_due = (lost_lead == 0) ? 1 : -1;
      end else begin
        event_lead = 1 + (n / 4) % 2;
      end
      frame_len = formats[formats.size() - 1].frame_len;
      misplace_marker(lane, moved, frame_len - early, frame_len);
    end
    skip_after = -1;
    lost_markers = 0;
    lost_lead = 0;
    window_event = "";
    event_lead = 0;
    take_due = 0;
    realign_due = -1;
    note($sformatf("%s: %0d misplaced markers on unlocked lanes, %0d not seen by a poll, %0d takes without a slot, worst rejoin %0d cycles (limit %0d), worst %0d cycles from leaving the group",
                   window, cases + 4, errors_unseen, takes_unmatched, rejoin_worst, rejoin_limit_at_worst, leave_worst));
  endtask

  // the loop's rest against the true lag

  // 4D - L in 1/64 lag, where one code is 4 units
  function automatic int rest_offset(input logic [31:0] delay, input int truth);
    return 4 * int'(delay[12:0]) - truth;
  endfunction

  // the late words of each count are placed so that the window's estimate equals the true lag
  function automatic void place_late(input int k, input int lag, input int late, input int mark_len);
    logic [31:0] bits [];
    logic [31:0] words [];
    estimate_t result;
    bit found;
    marker_sequence(31'(seed_at(0)), sequence_length(mark_len), bits);
    found = 1'b0;
    for (int start = 0; start < mark_len && !found; start++) begin
      late_words(bits, lag, late, start, mark_len, words);
      result = track(bits, words, 20, lag);
      if (result.valid && result.estimate == 64 * lag + late) begin
        late_start[k][late] = start;
        found = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("no placement of %0d late words at lag %0d gives an estimate of %0d", late, lag, 64 * lag + late));
  endfunction

  function automatic longint last_first_valid(input longint first_valid [4]);
    longint last;
    last = first_valid[0];
    for (int k = 1; k < 4; k++)
      if (first_valid[k] > last)
        last = first_valid[k];
    note($sformatf("first valid estimates by cycles %0d %0d %0d %0d", first_valid[0], first_valid[1],
                   first_valid[2], first_valid[3]));
    return last;
  endfunction

  // LAG_K and DELAY_K of every lane, with the first valid estimate placed at the last poll that shows none
  task automatic poll_banks(output logic [31:0] lag_values [4], output logic [31:0] delay_values [4],
                            output longint delay_at [4], ref longint first_valid [4], output bit all_valid);
    int lag_polls [4];
    int delay_polls [4];
    for (int k = 0; k < 4; k++) begin
      lag_polls[k] = request_read(AddrLag + k);
      delay_polls[k] = request_read(AddrDelay + k);
    end
    all_valid = 1'b1;
    for (int k = 0; k < 4; k++) begin
      wait_result(lag_polls[k]);
      wait_result(delay_polls[k]);
      lag_values[k] = results[lag_polls[k]].value;
      delay_values[k] = results[delay_polls[k]].value;
      delay_at[k] = results[delay_polls[k]].at;
      if (!lag_values[k][31]) begin
        first_valid[k] = results[lag_polls[k]].at - 4;
        all_valid = 1'b0;
      end
    end
  endtask

  task automatic test_rest_band();
    localparam int Lags [4] = '{328, 232, 356, 114};
    localparam int Late [4] = '{33, 17, 57, 13};
    localparam longint Bound = 50000;
    localparam longint Hold = 20000;
    localparam longint SwingCycles = 30000;
    int truth [4];
    longint first_valid [4];
    longint settled_from [4];
    int low [2][4];
    int high [2][4];
    logic [31:0] lag_values [4];
    logic [31:0] delay_values [4];
    longint delay_at [4];
    logic [31:0] lag_value;
    logic [31:0] delay_value;
    longint swing_at;
    longint swing_frame;
    longint end_at;
    bit all_valid;
    int offset;
    int phase;
    int swing_seen [4][2];

    watchdog_cycles = 160000;
    tx_skew = '{0, 8, 3, 6};
    for (int k = 0; k < 4; k++) begin
      truth[k] = 64 * Lags[k] + Late[k];
      set_lag(k, 0, Lags[k]);
      set_late(k, 0, Late[k]);
      for (int d = -1; d <= 1; d++)
        place_late(k, Lags[k], Late[k] + d, 64);
      first_valid[k] = -1;
      settled_from[k] = -1;
      swing_seen[k] = '{0, 0};
      for (int p = 0; p < 2; p++) begin
        low[p][k] = 32767;
        high[p][k] = -32767;
      end
    end
    start_clocks_and_lanes();
    reset_dut();
    write_register(AddrFrame, frame_register(128, 64));
    wait_packets();
    change_format(128, 64);

    // LAG_K and DELAY_K once a frame
    swing_at = -1;
    swing_frame = -1;
    end_at = -1;
    while (end_at < 0 || cycle < end_at) begin
      wait_frame(lane_frame[0] + 1);
      phase = (swing_frame >= 0 && lane_frame[0] > swing_frame) ? 1 : 0;
      poll_banks(lag_values, delay_values, delay_at, first_valid, all_valid);
      for (int k = 0; k < 4; k++) begin
        lag_value = lag_values[k];
        delay_value = delay_values[k];
        if (!lag_value[31])
          continue;
        if ((swing_frame < 0 && int'(lag_value[15:0]) != truth[k]) ||
            (int'(lag_value[15:0]) - truth[k] > 1 || truth[k] - int'(lag_value[15:0]) > 1))
          fail($sformatf("LAG_%0d reads %0d, lane %0d sends true lag %0d", k, lag_value[15:0], k, truth[k]));
        if (phase == 1 && int'(lag_value[15:0]) != truth[k])
          swing_seen[k][int'(lag_value[15:0]) > truth[k]]++;
        offset = rest_offset(delay_value, truth[k]);
        if (offset >= -4 && offset <= 4) begin
          if (settled_from[k] < 0)
            settled_from[k] = delay_at[k];
        end else begin
          if (settled_from[k] >= 0)
            note($sformatf("DELAY_%0d leaves the band: %0d", k, delay_value[12:0]));
          settled_from[k] = -1;
        end
        if (cycle > first_valid[k] + Bound) begin
          if (settled_from[k] < 0)
            fail($sformatf("DELAY_%0d reads %0d (integrator %0d), %0.2f codes from L/4 = %0.2f, %0d cycles after the first valid estimate of lane %0d at true lag %0d",
                           k, delay_value[12:0], $signed(delay_value[31:14]), real'(offset) / 4.0,
                           real'(truth[k]) / 4.0, delay_at[k] - first_valid[k], k, truth[k]));
          if (offset < low[phase][k])
            low[phase][k] = offset;
          if (offset > high[phase][k])
            high[phase][k] = offset;
        end
      end

      // then the estimates alternate one unit below and above the true lag, window by window
      if (all_valid && swing_at < 0) begin
        swing_at = last_first_valid(first_valid) + Bound + Hold;
      end
      if (swing_at >= 0 && cycle >= swing_at && swing_frame < 0) begin
        swing_frame = lane_frame[0] + 2;
        for (int f = 0; f < SwingCycles / 256 + 8; f++)
          for (int k = 0; k < 4; k++)
            set_late(k, swing_frame + f, Late[k] + ((f % 2 == 0) ? -1 : 1));
        end_at = cycle + SwingCycles;
        note($sformatf("estimates alternate around the true lag from frame %0d", swing_frame));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (swing_seen[k][0] == 0 || swing_seen[k][1] == 0)
        fail($sformatf("LAG_%0d reads %0d estimates below and %0d above the true lag %0d while they should alternate",
                       k, swing_seen[k][0], swing_seen[k][1], truth[k]));
      if (settled_from[k] < 0 || settled_from[k] > first_valid[k] + Bound)
        fail($sformatf("bank %0d is not settled within %0d cycles of its lane's first valid estimate", k, Bound));
      note($sformatf("bank %0d at true lag %0d settled %0d cycles after the first valid estimate, 4D - L from %0d to %0d while steady and from %0d to %0d while alternating, with %0d estimates read below and %0d above",
                     k, truth[k], settled_from[k] - first_valid[k], low[0][k], high[0][k], low[1][k], high[1][k],
                     swing_seen[k][0], swing_seen[k][1]));
    end
  endtask

  // SEED rewritten while acquisitions replay their windows

  task automatic test_replay_seed();
    localparam int Lags [4] = '{37, 160, 293, 455};
    logic [30:0] seeds [$];
    int expected [4][$];
    logic [31:0] bits [];
    logic [31:0] words [];
    estimate_t result;
    int polls [$];
    longint next_write;
    int writes;
    int valid_reads;
    logic [31:0] value;
    bit known;

    watchdog_cycles = 160000;
    tx_skew = '{2, 0, 7, 4};
    for (int k = 0; k < 4; k++)
      set_lag(k, 0, Lags[k]);

    // every seed of the run, and what each lane's window gives under it
    seeds.push_back(31'h2AC3E5F1);
    for (int n = 0; n < 80; n++)
      seeds.push_back(31'($urandom_range(1, 32'h7FFFFFFF)));
    foreach (seeds[n]) begin
      marker_sequence(seeds[n], sequence_length(200), bits);
      for (int k = 0; k < 4; k++) begin
        frame_words(bits, Lags[k], 0, 200, words);
        result = track(bits, words, 17, Lags[k]);
        if (!result.valid || result.peak != Lags[k])
          fail($sformatf("the model finds peak %0d for lag %0d under seed 0x%08h", result.peak, Lags[k], seeds[n]));
        known = 1'b0;
        foreach (expected[k][m])
          if (expected[k][m] == result.estimate)
            known = 1'b1;
        if (!known)
          expected[k].push_back(result.estimate);
      end
    end
    for (int k = 0; k < 4; k++)
      note($sformatf("lane %0d at lag %0d: %0d estimate(s) over %0d seeds, first %0d", k, Lags[k],
                     expected[k].size(), seeds.size(), expected[k][0]));

    start_clocks_and_lanes();
    reset_dut();
    write_register(AddrFrame, frame_register(300, 200));
    write_register(AddrLoop, 32'h000011F0);
    wait_packets();
    noise_every = 9;
    change_format(300, 200);

    // LAG_K of every lane once a frame, and SEED rewritten every 1,200 to 3,600 cycles after cycle 16,000
    next_write = 16000;
    writes = 0;
    valid_reads = 0;
    while (cycle < 150000) begin
      wait_frame(lane_frame[0] + 1);
      foreach (polls[m]) begin
        wait_result(polls[m]);
        value = results[polls[m]].value;
        if (value[31]) begin
          int k;
          k = m;
          valid_reads++;
          known = 1'b0;
          foreach (expected[k][i])
            if (int'(value[15:0]) == expected[k][i])
              known = 1'b1;
          if (!known)
            fail($sformatf("LAG_%0d reads 0x%08h (estimate %0d, lag %0.2f), lane %0d sends lag %0d (estimate %0d)",
                           k, value, value[15:0], real'(value[15:0]) / 64.0, k, Lags[k], expected[k][0]));
        end
      end
      polls.delete();
      for (int k = 0; k < 4; k++)
        polls.push_back(request_read(AddrLag + k));
      if (cycle >= next_write) begin
        writes++;
        write_register(AddrSeed, {1'b0, seeds[writes % seeds.size()]});
        next_write = cycle + $urandom_range(1200, 3600);
      end
    end
    note($sformatf("%0d SEED writes, %0d valid LAG reads, noise windows %0d %0d %0d %0d", writes, valid_reads,
                   noise_frames[0], noise_frames[1], noise_frames[2], noise_frames[3]));
  endtask

  // settling at the top of the lag range from reset

  task automatic test_settle_far();
    localparam int Lags [4] = '{510, 509, 508, 510};
    localparam longint Bound = 50000;
    longint first_valid [4];
    longint settled_from [4];
    longint end_at;
    logic [31:0] lag_values [4];
    logic [31:0] delay_values [4];
    longint delay_at [4];
    logic [31:0] lag_value;
    logic [31:0] delay_value;
    bit all_valid;

    watchdog_cycles = 120000;
    tx_skew = '{0, 8, 3, 6};
    for (int k = 0; k < 4; k++) begin
      set_lag(k, 0, Lags[k]);
      first_valid[k] = -1;
      settled_from[k] = -1;
    end
    start_clocks_and_lanes();
    reset_dut();
    change_format(128, 32);

    // LAG_K and DELAY_K once a frame
    end_at = -1;
    while (end_at < 0 || cycle < end_at) begin
      wait_frame(lane_frame[0] + 1);
      poll_banks(lag_values, delay_values, delay_at, first_valid, all_valid);
      for (int k = 0; k < 4; k++) begin
        lag_value = lag_values[k];
        delay_value = delay_values[k];
        if (!lag_value[31])
          continue;
        if (code_distance(delay_value, Lags[k]) <= 1) begin
          if (settled_from[k] < 0)
            settled_from[k] = delay_at[k];
        end else begin
          if (settled_from[k] >= 0)
            note($sformatf("DELAY_%0d leaves the band: 0x%08h", k, delay_value));
          settled_from[k] = -1;
        end
        if (cycle > first_valid[k] + Bound && settled_from[k] < 0)
          fail($sformatf("DELAY_%0d reads %0d (integrator %0d), %0d codes from %0d, %0d cycles after the first valid estimate of lane %0d at lag %0d",
                         k, delay_value[12:0], $signed(delay_value[31:14]), code_distance(delay_value, Lags[k]),
                         16 * Lags[k], delay_at[k] - first_valid[k], k, Lags[k]));
      end
      if (all_valid && end_at < 0) begin
        end_at = last_first_valid(first_valid) + Bound + 6000;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (settled_from[k] < 0 || settled_from[k] > first_valid[k] + Bound)
        fail($sformatf("bank %0d is not settled within %0d cycles of its lane's first valid estimate", k, Bound));
      note($sformatf("bank %0d at lag %0d settled %0d cycles after the first valid estimate", k, Lags[k],
                     settled_from[k] - first_valid[k]));
    end
  endtask

  // lag steps from a settled loop

  localparam int Rounds = 3;
  localparam int StepWindows = 60;
  localparam int WatchWindows = 85;

  task automatic settle_at(input int round, input int lags [4]);
    int polls [4];
    int stable;
    longint frame;
    logic [31:0] value;
    bit all_in;
    frame = lane_frame[0] + 2;
    for (int k = 0; k < 4; k++)
      if (lag_at(k, frame) != lags[k])
        set_lag(k, frame, lags[k]);
    stable = 0;
    while (stable < 8) begin
      wait_frame(lane_frame[0] + 1);
      if (lane_frame[0] > frame + 300)
        fail($sformatf("the banks do not settle at lags %0d %0d %0d %0d before step %0d", lags[0], lags[1],
                       lags[2], lags[3], round));
      for (int k = 0; k < 4; k++)
        polls[k] = request_read(AddrDelay + k);
      all_in = 1'b1;
      for (int k = 0; k < 4; k++) begin
        wait_result(polls[k]);
        value = results[polls[k]].value;
        if (code_distance(value, lags[k]) > 1)
          all_in = 1'b0;
      end
      stable = all_in ? stable + 1 : 0;
    end
  endtask

  task automatic test_lag_step();
    int from [Rounds][4];
    int to [Rounds][4];
    int polls [4];
    longint polls_frame;
    longint step;
    longint settled [4];
    logic [31:0] value;

    from = '{'{404, 134, 374, 88}, '{200, 127, 370, 87}, '{198, 133, 376, 93}};
    to = '{'{400, 127, 370, 87}, '{198, 133, 376, 93}, '{201, 130, 371, 92}};
    watchdog_cycles = 200000;
    tx_skew = '{5, 0, 8, 2};
    for (int k = 0; k < 4; k++)
      set_lag(k, 0, from[0][k]);
    start_clocks_and_lanes();
    reset_dut();
    change_format(128, 32);

    for (int r = 0; r < Rounds; r++) begin
      settle_at(r, from[r]);

      // every lane steps at the same frame, whose window is window 1 of the step
      step = lane_frame[0] + 2;
      for (int k = 0; k < 4; k++) begin
        set_lag(k, step, to[r][k]);
        settled[k] = -1;
      end
      wait_frame(step);
      while (lane_frame[0] < step + WatchWindows) begin
        wait_frame(lane_frame[0] + 1);
        polls_frame = lane_frame[0];
        for (int k = 0; k < 4; k++)
          polls[k] = request_read(AddrDelay + k);
        for (int k = 0; k < 4; k++) begin
          wait_result(polls[k]);
          value = results[polls[k]].value;
          if (code_distance(value, to[r][k]) > 1) begin
            settled[k] = -1;
            if (polls_frame >= step + StepWindows)
              fail($sformatf("DELAY_%0d reads %0d (integrator %0d), %0d codes from %0d, %0d windows after lag %0d steps to %0d",
                             k, value[12:0], $signed(value[31:14]), code_distance(value, to[r][k]), 16 * to[r][k],
                             polls_frame - step, from[r][k], to[r][k]));
          end else if (settled[k] < 0)
            settled[k] = polls_frame - step;
        end
      end
      for (int k = 0; k < 4; k++)
        note($sformatf("step %0d: bank %0d, lag %0d to %0d, within one code from window %0d", r, k, from[r][k],
                       to[r][k], settled[k]));
    end
  endtask

  initial begin
    start_run();
    case (test_name)
      "marker_error": test_marker_error();
      "replay_seed": test_replay_seed();
      "settle_far": test_settle_far();
      "lag_step": test_lag_step();
      "marker_skips": test_marker_skips();
      "rest_band": test_rest_band();
      "stale_unlocked": test_stale_unlocked();
      "lost_marker": test_lost_marker();
      "stale_overflow": test_stale_overflow();
      "unlocked_lane_reset": run_unlocked_windows("lane reset", 8);
      "unlocked_core_reset": run_unlocked_windows("core reset", 8);
      "unlocked_frame_len": run_unlocked_windows("FRAME_LEN change", 8);
      "unlocked_gap": run_unlocked_windows("sequence gap", 12);
      "unlocked_missed": run_unlocked_windows("missed", 8);
      default: fail("unknown test");
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
