// =============================================================================
// glu_rsp_queue.sv : output queue and response register
// =============================================================================

module glu_rsp_queue
  import glu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Return buffer read in flight
  output logic                     read_room,
  input  logic                     read,
  input  logic [SLOT_W-1:0]        beat_slot,
  input  logic                     beat_half,
  input  logic [HALF_LANES-1:0]    beat_mask,
  input  logic                     beat_last,
  input  logic [RSP_W-1:0]         read_data,

  // Response port
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [RSP_W-1:0]         rsp_data,
  output logic [SLOT_W-1:0]        rsp_slot,
  output logic                     rsp_half,
  output logic [HALF_LANES-1:0]    rsp_mask,

  // Slot release on the last beat of a warp
  output logic                     release_valid,
  output logic [SLOT_W-1:0]        release_slot,

  output logic                     empty
);

  // Three entries cover one read in flight plus one beat held by the core,
  // so reads can be issued every cycle without looking at rsp_ready.
  localparam int DEPTH  = 3;
  localparam int META_W = SLOT_W + 1 + HALF_LANES + 1;

  logic                read_pending;
  logic [META_W-1:0]   read_meta;
  logic [DEPTH-1:0]    valid;
  logic [META_W-1:0]   meta [DEPTH];
  logic [RSP_W-1:0]    data [DEPTH];
  logic [1:0]          count;
  logic                pop;
  logic                push;

  // ---------------------------------------------------------------------------
  // Read in flight
  // ---------------------------------------------------------------------------

  assign read_room = (2'(count) + 2'(read_pending)) < 2'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  assign read_meta = {beat_last, beat_mask, beat_half, beat_slot};

  // ---------------------------------------------------------------------------
  // Queue, entry 0 is the response register
  // ---------------------------------------------------------------------------

  assign pop  = valid[0] & rsp_ready;
  assign push = read_pending;

  always_comb begin
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count = count + 2'(valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        meta[e] <= '0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        logic shift_in;
        logic write_in;
        shift_in = pop & (e < DEPTH - 1) & valid[(e + 1) % DEPTH];
        write_in = push & (pop ? (count == 2'(e + 1)) : (count == 2'(e)));
        if (write_in) begin
          valid[e] <= 1'b1;
          meta[e]  <= read_meta;
        end else if (shift_in) begin
          valid[e] <= 1'b1;
          meta[e]  <= meta[(e + 1) % DEPTH];
        end else if (pop) begin
          valid[e] <= (e < DEPTH - 1) ? valid[(e + 1) % DEPTH] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic shift_in;
      logic write_in;
      shift_in = pop & (e < DEPTH - 1) & valid[(e + 1) % DEPTH];
      write_in = push & (pop ? (count == 2'(e + 1)) : (count == 2'(e)));
      if (write_in) begin
        data[e] <= read_data;
      end else if (shift_in) begin
        data[e] <= data[(e + 1) % DEPTH];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  // Valid is gated by the reset input so that nothing is offered while the partition is in reset.
  assign rsp_valid     = rst_n & valid[0];
  assign rsp_data      = data[0];
  assign rsp_slot      = meta[0][0 +: SLOT_W];
  assign rsp_half      = meta[0][SLOT_W];
  assign rsp_mask      = meta[0][SLOT_W+1 +: HALF_LANES];
  assign release_valid = pop & meta[0][META_W-1];
  assign release_slot  = meta[0][0 +: SLOT_W];
  assign empty         = (valid == '0) & ~read_pending;

endmodule
