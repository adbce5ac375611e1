// =============================================================================
// glu_lookup.sv : tag lookup, valid flops and victim choice
// =============================================================================

module glu_lookup
  import glu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear_state,

  // New line request from the coalescer
  input  logic                     new_credit,
  output logic                     new_allow,
  input  logic                     new_valid,
  input  logic [LINE_W-1:0]        new_line,
  input  logic [LANES-1:0]         new_lanes,
  input  logic [LANES*4-1:0]       new_offsets,
  input  logic [SLOT_W-1:0]        new_slot,

  // Replay from the miss queue
  input  logic                     replay_credit,
  input  logic                     replay_valid,
  output logic                     replay_take,
  input  logic [LINE_W-1:0]        replay_line,
  input  logic [LANES-1:0]         replay_lanes,
  input  logic [LANES*4-1:0]       replay_offsets,
  input  logic [SLOT_W-1:0]        replay_slot,
  input  logic [2:0]               replay_entry,

  // Tag write after the last fill beat
  input  logic                     tag_write,
  input  logic [SET_W-1:0]         tag_write_set,
  input  logic [1:0]               tag_write_way,
  input  logic [TAG_W-1:0]         tag_write_tag,

  // Tag macros
  output logic                     tag_rd_en,
  output logic [SET_W-1:0]         tag_rd_addr,
  input  logic [2*46-1:0]          tag_rd_data,
  output logic [1:0]               tag_wr_en,
  output logic [SET_W-1:0]         tag_wr_addr,
  output logic [45:0]              tag_wr_data,
  output logic [2*46-1:0]          tag_wr_mask,

  // Stage occupancy for credits and entry release
  output logic                     lr_valid,
  output logic                     lr_replay,
  output logic [2:0]               lr_entry,
  output logic                     cmp_valid,
  output logic                     cmp_replay,
  output logic [2:0]               cmp_entry,

  // Compare result
  output logic                     cmp_hit,
  output logic [1:0]               cmp_way,
  output logic [LINE_W-1:0]        cmp_line,
  output logic [LANES-1:0]         cmp_lanes,
  output logic [LANES*4-1:0]       cmp_offsets,
  output logic [SLOT_W-1:0]        cmp_slot,

  // Victim choice for a waiting miss
  input  logic                     victim_request,
  input  logic [SET_W-1:0]         victim_set,
  input  logic [WAYS-1:0]          victim_exclude,
  output logic                     victim_grant,
  output logic [1:0]               victim_way
);

  localparam int WAY_BITS = 23;

  logic [WAYS-1:0]     valid [SETS];
  logic [2:0]          plru  [SETS];

  logic [LINE_W-1:0]   lr_line;
  logic [LANES-1:0]    lr_lanes;
  logic [LANES*4-1:0]  lr_offsets;
  logic [SLOT_W-1:0]   lr_slot;
  logic                lr_stall;
  logic                lr_free;
  logic                lr_load;
  logic                lr_advance;

  // Line request register
  assign lr_stall    = lr_valid & tag_write & (lr_line[SET_W-1:0] == tag_write_set);
  assign lr_advance  = lr_valid & ~lr_stall;
  assign lr_free     = ~lr_valid | lr_advance;
  assign replay_take = replay_valid & replay_credit & lr_free;
  assign new_allow   = ~replay_valid & new_credit & lr_free;
  assign lr_load     = replay_take | (new_valid & new_allow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_valid <= 1'b0;
    end else if (lr_load) begin
      lr_valid <= 1'b1;
    end else if (lr_advance) begin
      lr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lr_load) begin
      lr_replay <= replay_take;
      lr_entry  <= replay_entry;
      lr_line    <= replay_take ? replay_line    : new_line;
      lr_lanes   <= replay_take ? replay_lanes   : new_lanes;
      lr_offsets <= replay_take ? replay_offsets : new_offsets;
      lr_slot    <= replay_take ? replay_slot    : new_slot;
    end
  end

  // Tag macro access
  // A lookup of the set being written is held one cycle, because the two-port
  // macro returns an unknown word for a row read and written on the same edge.
  assign tag_rd_en   = lr_advance;
  assign tag_rd_addr = lr_line[SET_W-1:0];
  assign tag_wr_en   = {tag_write & tag_write_way[1], tag_write & ~tag_write_way[1]};
  assign tag_wr_addr = tag_write_set;
  assign tag_wr_data = {2{1'b0, 1'b1, tag_write_tag}};

  always_comb begin
    tag_wr_mask = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (tag_write_way == 2'(w))
        tag_wr_mask[WAY_BITS*w +: WAY_BITS] = {WAY_BITS{1'b1}};
    end
  end

  // Compare stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= lr_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (lr_advance) begin
      cmp_replay  <= lr_replay;
      cmp_entry   <= lr_entry;
      cmp_line    <= lr_line;
      cmp_lanes   <= lr_lanes;
      cmp_offsets <= lr_offsets;
      cmp_slot    <= lr_slot;
    end
  end

  // Tag compare
  logic [SET_W-1:0]  cmp_set;
  logic [WAYS-1:0]   way_hit;

  assign cmp_set = cmp_line[SET_W-1:0];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = valid[cmp_set][w] & (tag_rd_data[46*(w/2) + WAY_BITS*(w%2) +: TAG_W] == cmp_line[LINE_W-1:SET_W]);
    end
  end

  assign cmp_hit = cmp_valid & (way_hit != '0);

  always_comb begin
    cmp_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        cmp_way = 2'(w);
      end
    end
  end

  // Victim choice
  // The set in the compare stage is protected as a whole so that the choice
  // does not wait on the tag macro output.
  logic [WAYS-1:0] eligible;
  logic [WAYS-1:0] eligible_empty;
  logic [1:0]      plru_way;
  logic [2:0]      victim_plru;

  assign eligible       = ~victim_exclude & {WAYS{~(cmp_valid & (cmp_set == victim_set))}};
  assign eligible_empty = eligible & ~valid[victim_set];
  assign victim_plru    = plru[victim_set];
  assign plru_way       = victim_plru[0] ? {1'b1, victim_plru[2]} : {1'b0, victim_plru[1]};
  assign victim_grant   = victim_request & (eligible != '0);

  always_comb begin
    victim_way = plru_way;
    if (eligible_empty != '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (eligible_empty[w]) begin
          victim_way = 2'(w);
        end
      end
    end else if (!eligible[plru_way]) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (eligible[w]) begin
          victim_way = 2'(w);
        end
      end
    end
  end

  // Valid flops and pseudo-LRU
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] next;
    next = bits;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      for (int s = 0; s < SETS; s++) begin
        valid[s] <= '0;
        plru[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        logic [2:0] bits;
        bits = plru[s];
        if (cmp_hit && cmp_set == SET_W'(s)) begin
          bits = plru_touch(bits, cmp_way);
        end
        if (victim_grant && victim_set == SET_W'(s)) begin
          bits = plru_touch(bits, victim_way);
        end
        plru[s] <= bits;
        for (int w = 0; w < WAYS; w++) begin
          if (victim_grant && victim_set == SET_W'(s) && victim_way == 2'(w)) begin
            valid[s][w] <= 1'b0;
          end else if (tag_write && tag_write_set == SET_W'(s) && tag_write_way == 2'(w)) begin
            valid[s][w] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
