// =============================================================================
// glu_lane_state.sv : warp slot lane tracking and return order
// =============================================================================

module glu_lane_state
  import glu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear_state,

  // Warp start from the coalescer
  input  logic                     start,
  input  logic                     load,
  input  logic [SLOT_W-1:0]        start_slot,
  input  logic [LANES-1:0]         start_mask,
  output logic [SLOTS-1:0]         slot_busy,

  // Return buffer write
  input  logic                     write,
  input  logic [SLOT_W-1:0]        write_slot,
  input  logic                     write_half,
  input  logic [HALF_LANES-1:0]    write_lanes,

  // Return buffer read for the response queue
  input  logic                     read_room,
  output logic                     read,
  output logic [5:0]               read_addr,

  // Beat of the read issued in the previous cycle
  output logic [SLOT_W-1:0]        beat_slot,
  output logic                     beat_half,
  output logic [HALF_LANES-1:0]    beat_mask,
  output logic                     beat_last,

  // Response handshake
  input  logic                     release_valid,
  input  logic [SLOT_W-1:0]        release_slot,

  output logic                     idle
);

  logic [LANES-1:0]  mask        [SLOTS];
  logic [LANES-1:0]  outstanding [SLOTS];
  logic [SLOTS-1:0]  ready_first;
  logic [SLOTS-1:0]  ready_second;
  logic [SLOTS-1:0]  need_first;
  logic [SLOTS-1:0]  need_second;
  logic [SLOTS-1:0]  first_sent;

  // ---------------------------------------------------------------------------
  // Half completion on write
  // ---------------------------------------------------------------------------

  logic [HALF_LANES-1:0] write_left;
  logic                  write_done;

  assign write_left = outstanding[write_slot][HALF_LANES*write_half +: HALF_LANES] & ~write_lanes;
  assign write_done = write & (write_left == '0);

  // ---------------------------------------------------------------------------
  // Read select, round robin over slots
  // ---------------------------------------------------------------------------

  // Half 1 of a warp is eligible only after half 0 has been read, or when half 0
  // has no active lane, so the two halves of a warp leave in order.
  logic [SLOTS-1:0]  eligible;
  logic [SLOTS-1:0]  upper;
  logic [SLOTS-1:0]  upper_eligible;
  logic [SLOTS-1:0]  below_upper;
  logic [SLOTS-1:0]  below_all;
  logic [SLOTS-1:0]  chosen_upper;
  logic [SLOTS-1:0]  chosen_all;
  logic              take_upper;
  logic [SLOTS-1:0]  chosen;
  logic [SLOTS-1:0]  below;
  logic [SLOT_W-1:0] read_slot;
  logic              read_half;

  assign upper_eligible = eligible & upper;

  // Both priority chains run in parallel and the choice between them comes last.
  always_comb begin
    below_upper = upper_eligible << 1;
    below_all   = eligible << 1;
    for (int level = 0; level < $clog2(SLOTS); level++) begin
      below_upper = below_upper | (below_upper << (1 << level));
      below_all   = below_all | (below_all << (1 << level));
    end
  end

  assign chosen_upper = upper_eligible & ~below_upper;
  assign chosen_all   = eligible & ~below_all;
  assign take_upper   = upper_eligible != '0;
  assign chosen       = take_upper ? chosen_upper : chosen_all;
  assign below        = take_upper ? below_upper : below_all;

  always_comb begin
    read_slot = '0;
    read_half = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      read_slot = read_slot | (SLOT_W'(s) & {SLOT_W{chosen[s]}});
      read_half = read_half | (chosen[s] & ~ready_first[s]);
    end
  end

  assign read      = (eligible != '0) & read_room;
  assign read_addr = {read_slot, read_half};

  // Beat mask and last flag are looked up in the cycle after the read, from
  // the registered slot, to keep them off the read select. The slot is busy
  // until its last beat has left, so its masks cannot change in between.
  always_ff @(posedge clk) begin
    if (read) begin
      beat_slot <= read_slot;
      beat_half <= read_half;
    end
  end

  assign beat_mask = beat_half ? mask[beat_slot][LANES-1:HALF_LANES] : mask[beat_slot][HALF_LANES-1:0];
  assign beat_last = beat_half | ~need_second[beat_slot];

  // The slots above the one read take priority next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '0;
    end else if (read) begin
      upper <= below;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] busy_next;
  logic [SLOTS-1:0] first_sent_next;
  logic [SLOTS-1:0] ready_first_next;
  logic [SLOTS-1:0] ready_second_next;
  logic [SLOTS-1:0] need_first_next;
  logic [SLOTS-1:0] need_second_next;

  always_comb begin
    busy_next         = slot_busy;
    first_sent_next   = first_sent;
    ready_first_next  = ready_first;
    ready_second_next = ready_second;
    need_first_next   = need_first;
    need_second_next  = need_second;
    for (int s = 0; s < SLOTS; s++) begin
      if (start && start_slot == SLOT_W'(s)) begin
        busy_next[s]         = 1'b1;
        first_sent_next[s]   = 1'b0;
        ready_first_next[s]  = start_mask == '0;
        ready_second_next[s] = 1'b0;
        need_first_next[s]   = (start_mask[HALF_LANES-1:0] != '0) | (start_mask == '0);
        need_second_next[s]  = start_mask[LANES-1:HALF_LANES] != '0;
      end else begin
        if (release_valid && release_slot == SLOT_W'(s)) begin
          busy_next[s] = 1'b0;
        end
        if (read && chosen[s] && ready_first[s]) begin
          first_sent_next[s] = 1'b1;
        end
        if (write_done && write_slot == SLOT_W'(s) && !write_half) begin
          ready_first_next[s] = 1'b1;
        end else if (read && chosen[s] && ready_first[s]) begin
          ready_first_next[s] = 1'b0;
        end
        if (write_done && write_slot == SLOT_W'(s) && write_half) begin
          ready_second_next[s] = 1'b1;
        end else if (read && chosen[s] && !ready_first[s]) begin
          ready_second_next[s] = 1'b0;
        end
      end
    end
  end

  // Eligibility is registered from the next state, so the read select starts
  // from flops on its way to the return buffer address.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      slot_busy    <= '0;
      first_sent   <= '0;
      ready_first  <= '0;
      ready_second <= '0;
      need_first   <= '0;
      need_second  <= '0;
      eligible     <= '0;
    end else begin
      slot_busy    <= busy_next;
      first_sent   <= first_sent_next;
      ready_first  <= ready_first_next;
      ready_second <= ready_second_next;
      need_first   <= need_first_next;
      need_second  <= need_second_next;
      eligible     <= ready_first_next | (ready_second_next & (first_sent_next | ~need_first_next));
    end
  end

  // Lane masks have no reset, because every warp start writes them. They are
  // loaded in every cycle that the head warp waits to start, so that the
  // enable does not wait for the coalescer's credit check. The slot is free
  // then, so nothing reads or writes its masks.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load && start_slot == SLOT_W'(s)) begin
        mask[s]        <= start_mask;
        outstanding[s] <= start_mask;
      end else if (write && write_slot == SLOT_W'(s)) begin
        if (write_half)
          outstanding[s][HALF_LANES +: HALF_LANES] <= write_left;
        else
          outstanding[s][0 +: HALF_LANES] <= write_left;
      end
    end
  end

  assign idle = slot_busy == '0;

endmodule
