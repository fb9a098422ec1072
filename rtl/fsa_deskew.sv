module fsa_deskew (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot,
  input  logic [3:0]  lane_en,
  input  logic [3:0]  running,
  input  logic [3:0]  head_valid,
  input  logic [15:0] head_ctl,
  input  logic [23:0] fill,
  input  logic [3:0]  gap_event,
  output logic [3:0]  pop,
  output logic [3:0]  take,
  output logic [3:0]  member,
  output logic        aligned,
  output logic        realign_event
);

  localparam logic [3:0] CTL_FRAME = 4'd1;
  localparam logic [5:0] FILL_LOW = 6'd14;
  localparam logic [5:0] FILL_RESUME = 6'd16;
  localparam logic [5:0] FILL_EARLY = 6'd30;

  logic [3:0] group;
  logic [3:0] group_last;
  logic [3:0] frame_head;
  logic [3:0] other_head;
  logic [3:0] early;
  logic [5:0] group_fill [4];
  logic [5:0] min_low;
  logic [5:0] min_high;
  logic [5:0] min_fill;
  logic       stopped;
  logic       all_frame;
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
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      frame_head[k] = head_valid[k] && head_ctl[4 * k +: 4] == CTL_FRAME;
      other_head[k] = head_valid[k] && head_ctl[4 * k +: 4] != CTL_FRAME;
      early[k] = fill[6 * k +: 6] >= FILL_EARLY;
      group_fill[k] = group[k] ? fill[6 * k +: 6] : 6'd63;
    end
  end

  assign all_frame = (group != 4'd0) && ((frame_head | ~group) == 4'hf);
  assign any_frame = (frame_head & group) != 4'd0;
  assign all_valid = (head_valid | ~group) == 4'hf;

  // smallest fill in the group
  assign min_low = group_fill[0] < group_fill[1] ? group_fill[0] : group_fill[1];
  assign min_high = group_fill[2] < group_fill[3] ? group_fill[2] : group_fill[3];
  assign min_fill = min_low < min_high ? min_low : min_high;
  assign ready = all_valid && min_fill >= (stopped ? FILL_RESUME : FILL_LOW);

  assign group_changed = group != group_last;
  assign overflow = (gap_event & group) != 4'd0;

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
      pop_next = head_valid & ~group;
      if (!aligned) begin
        if (all_frame) begin
          pop_next = pop_next | group;
          take_next = group;
          aligned_next = 1'b1;
          stopped_next = 1'b1;
        end else begin
          pop_next = pop_next | (group & (other_head | (frame_head & early)));
        end
      end else if (ready && any_frame && !all_frame) begin
        aligned_next = 1'b0;
        realign_next = 1'b1;
      end else if (ready) begin
        pop_next = pop_next | group;
        take_next = group;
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

endmodule
