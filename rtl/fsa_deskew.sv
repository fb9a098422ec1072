module fsa_deskew (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot,
  input  logic [3:0]  lane_en,
  input  logic [3:0]  running,
  input  logic [3:0]  head_valid,
  input  logic [15:0] head_ctl,
  input  logic [3:0]  head_stray,
  input  logic [23:0] fill,
  input  logic [3:0]  gap_event,
  output logic [3:0]  pop,
  output logic [3:0]  hunt,
  output logic [3:0]  take,
  output logic [3:0]  member,
  output logic        aligned,
  output logic        realign_event
);

  localparam logic [3:0] CTL_FRAME = 4'd1;
  localparam logic [5:0] FILL_LOW = 6'd14;
  localparam logic [5:0] FILL_RESUME = 6'd16;
  localparam logic [5:0] FILL_EARLY = 6'd30;
  localparam logic [6:0] FILL_SPREAD = 7'd13;

  logic [3:0] group;
  logic [3:0] group_last;
  logic [3:0] frame_head;
  logic [3:0] phase_head;
  logic [3:0] early;
  logic [3:0] stale;
  logic [5:0] group_fill [4];
  logic [5:0] min_low;
  logic [5:0] min_high;
  logic [5:0] min_fill;
  logic       stopped;
  logic       all_frame;
  logic       all_phase;
  logic       any_frame;
  logic       all_valid;
  logic       ready;
  logic       group_changed;
  logic       overflow;
  logic [3:0] pop_next;
  logic [3:0] take_next;
  logic       aligned_next;
  logic       stopped_next;
  logic       realign_next;

  assign group = lane_en & running;

  // lane heads
  // The decision reads the registered group, which differs from the group only in
  // the cycle of a change, when the change itself decides. The lanes' running
  // flags come from the far ends of the block.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      frame_head[k] = head_valid[k] && head_ctl[4 * k +: 4] == CTL_FRAME;
      phase_head[k] = frame_head[k] && !head_stray[k];
      early[k] = fill[6 * k +: 6] >= FILL_EARLY;
      group_fill[k] = group_last[k] ? fill[6 * k +: 6] : 6'd63;
    end
  end

  assign all_frame = (group_last != 4'd0) && ((frame_head | ~group_last) == 4'hf);
  assign any_frame = (frame_head & group_last) != 4'd0;
  assign all_phase = (group_last != 4'd0) && ((phase_head | ~group_last) == 4'hf);
  assign all_valid = (head_valid | ~group_last) == 4'hf;

  // smallest fill in the group
  assign min_low = group_fill[0] < group_fill[1] ? group_fill[0] : group_fill[1];
  assign min_high = group_fill[2] < group_fill[3] ? group_fill[2] : group_fill[3];
  assign min_fill = min_low < min_high ? min_low : min_high;
  assign ready = all_valid && min_fill >= (stopped ? FILL_RESUME : FILL_LOW);

  // A lane that holds its marker more than 13 entries above the smallest fill
  // holds an older marker than the others: 8 words of skew, 4 of wander and one
  // of pointer synchronization make 13. Each lane is compared with every other
  // lane of the group rather than with the smallest fill, which is too slow.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stale[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j != k && group_last[j] && {1'b0, fill[6 * k +: 6]} > {1'b0, fill[6 * j +: 6]} + FILL_SPREAD) begin
          stale[k] = group_last[k];
        end
      end
    end
  end

  assign group_changed = group != group_last;
  assign overflow = (gap_event & group_last) != 4'd0;

  // slot decision
  always_comb begin
    pop_next = '0;
    take_next = '0;
    aligned_next = aligned;
    stopped_next = stopped;
    realign_next = 1'b0;
    if (group_changed) begin
      aligned_next = 1'b0;
    end else if (aligned && overflow) begin
      aligned_next = 1'b0;
      realign_next = 1'b1;
    end else if (slot) begin
      pop_next = head_valid & ~group_last;
      if (!aligned) begin
        if (all_phase) begin
          stopped_next = 1'b1;
          // markers met above the resume level are dropped, so that the group starts from
          // drained buffers at the next marker and keeps its margin for skew and wander
          if (min_fill > FILL_RESUME) begin
            pop_next = pop_next | group_last;
          end else if (stale != 4'd0) begin
            pop_next = pop_next | stale;
          end else begin
            pop_next = pop_next | group_last;
            take_next = group_last;
            aligned_next = 1'b1;
          end
        end else begin
          pop_next = pop_next | (group_last & phase_head & early);
        end
      end else if (ready && any_frame && !all_frame) begin
        aligned_next = 1'b0;
        realign_next = 1'b1;
      end else if (ready) begin
        pop_next = pop_next | group_last;
        take_next = group_last;
        stopped_next = 1'b0;
      end else begin
        stopped_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_last <= '0;
      aligned <= 1'b0;
      stopped <= 1'b1;
      pop <= '0;
      take <= '0;
      realign_event <= 1'b0;
    end else begin
      group_last <= group;
      aligned <= aligned_next;
      stopped <= stopped_next;
      pop <= pop_next;
      take <= take_next;
      realign_event <= realign_next;
    end
  end

  assign member = aligned ? group_last : 4'd0;
  assign hunt = aligned ? 4'd0 : group;

endmodule
