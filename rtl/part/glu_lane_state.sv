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
  output logic [SLOT_W-1:0]        read_slot,
  output logic                     read_half,
  output logic [HALF_LANES-1:0]    read_mask,
  output logic                     read_last,

  // Response handshake
  input  logic                     release_valid,
  input  logic [SLOT_W-1:0]        release_slot,

  output logic                     idle
);

  logic [LANES-1:0]  mask        [SLOTS];
  logic [LANES-1:0]  outstanding [SLOTS];
  logic [1:0]        ready       [SLOTS];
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
  logic [SLOTS-1:0]   eligible;
  logic [SLOT_W-1:0]  pointer;
  logic [2*SLOTS-1:0] rotated;
  logic [SLOT_W-1:0]  pick;
  logic               found;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic first_needed;
      first_needed = (mask[s][HALF_LANES-1:0] != '0) | (mask[s] == '0);
      eligible[s]  = ready[s][0] | (ready[s][1] & (first_sent[s] | ~first_needed));
    end
  end

  assign rotated = {eligible, eligible} >> pointer;

  always_comb begin
    pick  = '0;
    found = 1'b0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (rotated[k]) begin
        pick  = pointer + SLOT_W'(k);
        found = 1'b1;
      end
    end
  end

  assign read      = found & read_room;
  assign read_slot = pick;
  assign read_half = ~ready[pick][0];
  assign read_addr = {read_slot, read_half};
  assign read_mask = mask[pick][HALF_LANES*read_half +: HALF_LANES];
  assign read_last = read_half | (mask[pick][LANES-1:HALF_LANES] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (read) begin
      pointer <= pick + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      slot_busy  <= '0;
      first_sent <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        ready[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (start && start_slot == SLOT_W'(s)) begin
          slot_busy[s]  <= 1'b1;
          first_sent[s] <= 1'b0;
          ready[s]      <= {1'b0, start_mask == '0};
        end else begin
          if (release_valid && release_slot == SLOT_W'(s)) begin
            slot_busy[s] <= 1'b0;
          end
          if (read && read_slot == SLOT_W'(s) && !read_half) begin
            first_sent[s] <= 1'b1;
          end
          for (int h = 0; h < 2; h++) begin
            if (write_done && write_slot == SLOT_W'(s) && write_half == h[0]) begin
              ready[s][h] <= 1'b1;
            end else if (read && read_slot == SLOT_W'(s) && read_half == h[0]) begin
              ready[s][h] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Lane masks need no reset: they are written at every warp start.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (start && start_slot == SLOT_W'(s)) begin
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
