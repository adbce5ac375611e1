// =============================================================================
// glu_miss_queue.sv : partition miss queue, fills and replays
// =============================================================================

module glu_miss_queue
  import glu_pkg::*;
#(
  parameter int WAIT_SLOTS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Compare stage
  input  logic                     cmp_valid,
  input  logic                     cmp_hit,
  input  logic                     cmp_replay,
  input  logic [LINE_W-1:0]        cmp_line,
  input  logic [LANES-1:0]         cmp_lanes,
  input  logic [LANES*4-1:0]       cmp_offsets,
  input  logic [SLOT_W-1:0]        cmp_slot,
  input  logic [2:0]               cmp_entry,

  // Replays still in the line request register
  input  logic                     lr_valid,
  input  logic                     lr_replay,
  input  logic [2:0]               lr_entry,

  // Reservation state
  output logic [3:0]               free_entries,
  output logic [$clog2(WAIT_SLOTS+1)-1:0] free_waits,

  // Victim choice
  output logic                     victim_request,
  output logic [SET_W-1:0]         victim_set,
  output logic [WAYS-1:0]          victim_reserved,
  input  logic                     victim_grant,
  input  logic [1:0]               victim_way,

  // Miss port
  output logic                     miss_valid,
  input  logic                     miss_ready,
  output logic [LINE_W-1:0]        miss_addr,

  // Fill port
  input  logic                     fill_valid,
  input  logic                     fill_beat,
  input  logic [LINE_W-1:0]        fill_addr,
  input  logic [FILL_W-1:0]        fill_data,

  // Bank write of a fill beat
  output logic                     fill_pending,
  output logic                     fill_write,
  output logic                     fill_write_beat,
  output logic [SET_W-1:0]         fill_write_set,
  output logic [1:0]               fill_write_way,
  output logic [FILL_W-1:0]        fill_write_data,
  output logic                     fill_drop,

  // Tag write
  output logic                     tag_write,
  output logic [SET_W-1:0]         tag_write_set,
  output logic [1:0]               tag_write_way,
  output logic [TAG_W-1:0]         tag_write_tag,

  // Replay
  output logic                     replay_valid,
  input  logic                     replay_take,
  output logic [LINE_W-1:0]        replay_line,
  output logic [LANES-1:0]         replay_lanes,
  output logic [LANES*4-1:0]       replay_offsets,
  output logic [SLOT_W-1:0]        replay_slot,
  output logic [2:0]               replay_entry,

  output logic                     empty
);

  localparam int ENTRIES = MQ_ENTRIES;
  localparam int WAIT_W  = $clog2(WAIT_SLOTS);

  typedef enum logic [2:0] {
    ST_FREE     = 3'd0,
    ST_NEED_WAY = 3'd1,
    ST_SEND     = 3'd2,
    ST_BEAT0    = 3'd3,
    ST_BEAT1    = 3'd4,
    ST_TAG      = 3'd5,
    ST_REPLAY   = 3'd6
  } entry_state_t;

  entry_state_t        state [ENTRIES];
  logic [LINE_W-1:0]   line  [ENTRIES];
  logic [1:0]          way   [ENTRIES];

  logic                wait_valid   [WAIT_SLOTS];
  logic [2:0]          wait_entry   [WAIT_SLOTS];
  logic [LANES-1:0]    wait_lanes   [WAIT_SLOTS];
  logic [LANES*4-1:0]  wait_offsets [WAIT_SLOTS];
  logic [SLOT_W-1:0]   wait_slot    [WAIT_SLOTS];

  // ---------------------------------------------------------------------------
  // Merge or allocate
  // ---------------------------------------------------------------------------

  logic                new_miss;
  logic [ENTRIES-1:0]  line_match;
  logic                merge;
  logic [2:0]          merge_entry;
  logic [2:0]          alloc_entry;
  logic [WAIT_W-1:0]   alloc_wait;
  logic [2:0]          target_entry;

  assign new_miss = cmp_valid & ~cmp_hit & ~cmp_replay;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_match[e] = (state[e] != ST_FREE) & (line[e] == cmp_line);
    end
  end

  assign merge = line_match != '0;

  always_comb begin
    merge_entry = '0;
    alloc_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (line_match[e]) begin
        merge_entry = 3'(e);
      end
      if (state[e] == ST_FREE) begin
        alloc_entry = 3'(e);
      end
    end
  end

  always_comb begin
    alloc_wait = '0;
    for (int w = WAIT_SLOTS - 1; w >= 0; w--) begin
      if (!wait_valid[w]) begin
        alloc_wait = WAIT_W'(w);
      end
    end
  end

  assign target_entry = merge ? merge_entry : alloc_entry;

  // Free counts for the coalescer's reservation
  always_comb begin
    free_entries = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_entries = free_entries + 4'(state[e] == ST_FREE);
    end
    free_waits = '0;
    for (int w = 0; w < WAIT_SLOTS; w++) begin
      free_waits = free_waits + ($clog2(WAIT_SLOTS+1))'(~wait_valid[w]);
    end
  end

  // ---------------------------------------------------------------------------
  // Victim request
  // ---------------------------------------------------------------------------

  // The candidate is registered and tried for one cycle, then the next
  // waiting entry in turn is taken, so the way choice starts from flops.
  logic [2:0]       victim_entry;
  logic [2:0]       victim_pointer;
  logic [2:0]       victim_next;
  logic             victim_found;

  always_comb begin
    victim_next  = '0;
    victim_found = 1'b0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      logic [2:0] e;
      e = victim_pointer + 3'(k);
      if (state[e] == ST_NEED_WAY) begin
        victim_next  = e;
        victim_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_request <= 1'b0;
      victim_pointer <= '0;
    end else if (victim_request) begin
      victim_request <= 1'b0;
    end else if (victim_found) begin
      victim_request <= 1'b1;
      victim_pointer <= victim_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!victim_request && victim_found) begin
      victim_entry <= victim_next;
      victim_set   <= line[victim_next][SET_W-1:0];
    end
  end

  always_comb begin
    victim_reserved = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (state[e] > ST_NEED_WAY && line[e][SET_W-1:0] == victim_set && way[e] == 2'(w)) begin
          victim_reserved[w] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Miss port register
  // ---------------------------------------------------------------------------

  logic       miss_valid_q;
  logic [2:0] miss_entry_q;
  logic       miss_taken;
  logic       send_found;
  logic [2:0] send_entry;
  logic       miss_load;

  assign miss_taken = miss_valid_q & miss_ready;

  always_comb begin
    send_entry = '0;
    send_found = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == ST_SEND && !(miss_valid_q && miss_entry_q == 3'(e))) begin
        send_entry = 3'(e);
        send_found = 1'b1;
      end
    end
  end

  assign miss_load = send_found & (~miss_valid_q | miss_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
    end else if (miss_load) begin
      miss_valid_q <= 1'b1;
    end else if (miss_taken) begin
      miss_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_load) begin
      miss_entry_q <= send_entry;
      miss_addr    <= line[send_entry];
    end
  end

  // Valid is gated by the reset input so that nothing is offered while the partition is in reset.
  assign miss_valid = rst_n & miss_valid_q;

  // ---------------------------------------------------------------------------
  // Fill port register and match
  // ---------------------------------------------------------------------------

  logic                fill_valid_q;
  logic                fill_beat_q;
  logic [LINE_W-1:0]   fill_addr_q;
  logic [ENTRIES-1:0]  fill_match;
  logic [2:0]          fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_beat_q     <= fill_beat;
      fill_addr_q     <= fill_addr;
      fill_write_data <= fill_data;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_match[e] = (line[e] == fill_addr_q) &
                      ((state[e] == ST_BEAT0 & ~fill_beat_q) | (state[e] == ST_BEAT1 & fill_beat_q));
    end
  end

  always_comb begin
    fill_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (fill_match[e]) begin
        fill_entry = 3'(e);
      end
    end
  end

  assign fill_pending    = fill_valid_q;
  assign fill_write      = fill_valid_q & (fill_match != '0);
  assign fill_drop       = fill_valid_q & (fill_match == '0);
  assign fill_write_beat = fill_beat_q;
  assign fill_write_set  = fill_addr_q[SET_W-1:0];
  assign fill_write_way  = way[fill_entry];

  // Tag write one cycle after the last beat
  logic [2:0] tag_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= fill_write & fill_beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write && fill_beat_q) begin
      tag_entry     <= fill_entry;
      tag_write_set <= fill_addr_q[SET_W-1:0];
      tag_write_way <= way[fill_entry];
      tag_write_tag <= fill_addr_q[LINE_W-1:SET_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Replay select
  // ---------------------------------------------------------------------------

  // A replay is staged in a register so that the line request register is
  // loaded from flops. The waiting place is freed when the replay is staged.
  logic [WAIT_SLOTS-1:0] wait_replay;
  logic [WAIT_W-1:0]     replay_wait;
  logic                  replay_found;
  logic                  replay_load;

  always_comb begin
    replay_wait  = '0;
    replay_found = 1'b0;
    for (int w = WAIT_SLOTS - 1; w >= 0; w--) begin
      if (wait_replay[w]) begin
        replay_wait  = WAIT_W'(w);
        replay_found = 1'b1;
      end
    end
  end

  // wait_replay[w] equals wait_valid[w] & (state[wait_entry[w]] == ST_REPLAY)
  // in every cycle. It is kept as a flop so that the replay select does not
  // start with an entry state lookup for each of the sixteen places.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_replay <= '0;
    end else begin
      for (int w = 0; w < WAIT_SLOTS; w++) begin
        if (new_miss && alloc_wait == WAIT_W'(w)) begin
          wait_replay[w] <= merge & ((state[merge_entry] == ST_REPLAY) |
                                     (tag_write & (tag_entry == merge_entry)));
        end else if (replay_load && replay_wait == WAIT_W'(w)) begin
          wait_replay[w] <= 1'b0;
        end else if (wait_valid[w] && tag_write && tag_entry == wait_entry[w]) begin
          wait_replay[w] <= 1'b1;
        end
      end
    end
  end

  assign replay_load = replay_found & (~replay_valid | replay_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= 1'b1;
    end else if (replay_take) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_entry   <= wait_entry[replay_wait];
      replay_line    <= line[wait_entry[replay_wait]];
      replay_lanes   <= wait_lanes[replay_wait];
      replay_offsets <= wait_offsets[replay_wait];
      replay_slot    <= wait_slot[replay_wait];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry release
  // ---------------------------------------------------------------------------

  // An entry is kept until its last replay has left the compare stage, so that
  // its way stays reserved and a late miss to its line can still merge.
  logic [ENTRIES-1:0] entry_waiting;
  logic [ENTRIES-1:0] entry_release;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_waiting[e] = 1'b0;
      for (int w = 0; w < WAIT_SLOTS; w++) begin
        if (wait_valid[w] && wait_entry[w] == 3'(e)) begin
          entry_waiting[e] = 1'b1;
        end
      end
      entry_release[e] = (state[e] == ST_REPLAY) & ~entry_waiting[e] &
                         ~(replay_valid & replay_entry == 3'(e)) &
                         ~(lr_valid & lr_replay & lr_entry == 3'(e)) &
                         ~(cmp_valid & cmp_replay & cmp_entry == 3'(e)) &
                         ~(new_miss & merge & merge_entry == 3'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= ST_FREE;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (new_miss && !merge && alloc_entry == 3'(e)) begin
          state[e] <= ST_NEED_WAY;
        end else if (victim_grant && victim_entry == 3'(e)) begin
          state[e] <= ST_SEND;
        end else if (miss_taken && miss_entry_q == 3'(e)) begin
          state[e] <= ST_BEAT0;
        end else if (fill_write && fill_entry == 3'(e) && fill_beat_q) begin
          state[e] <= ST_TAG;
        end else if (fill_write && fill_entry == 3'(e)) begin
          state[e] <= ST_BEAT1;
        end else if (tag_write && tag_entry == 3'(e)) begin
          state[e] <= ST_REPLAY;
        end else if (entry_release[e]) begin
          state[e] <= ST_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_miss && !merge) begin
      line[alloc_entry] <= cmp_line;
    end
    if (victim_grant) begin
      way[victim_entry] <= victim_way;
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting line requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WAIT_SLOTS; w++) begin
        wait_valid[w] <= 1'b0;
      end
    end else begin
      for (int w = 0; w < WAIT_SLOTS; w++) begin
        if (new_miss && alloc_wait == WAIT_W'(w)) begin
          wait_valid[w] <= 1'b1;
        end else if (replay_load && replay_wait == WAIT_W'(w)) begin
          wait_valid[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_miss) begin
      wait_entry[alloc_wait]   <= target_entry;
      wait_lanes[alloc_wait]   <= cmp_lanes;
      wait_offsets[alloc_wait] <= cmp_offsets;
      wait_slot[alloc_wait]    <= cmp_slot;
    end
  end

  always_comb begin
    empty = ~miss_valid_q & ~tag_write & ~replay_valid;
    for (int e = 0; e < ENTRIES; e++) begin
      empty = empty & (state[e] == ST_FREE);
    end
  end

endmodule
