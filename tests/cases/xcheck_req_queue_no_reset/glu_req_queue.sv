// =============================================================================
// glu_req_queue.sv : request queue without the tail valid reset
// =============================================================================

module glu_req_queue
  import glu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold,

  // Request port
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [LANES*ADDR_W-1:0]  req_addr,
  input  logic [LANES-1:0]         req_mask,
  input  logic [SLOT_W-1:0]        req_slot,

  // Queue head
  output logic                     head_valid,
  output logic [LANES*ADDR_W-1:0]  head_addr,
  output logic [LANES-1:0]         head_mask,
  output logic [SLOT_W-1:0]        head_slot,
  input  logic                     head_pop,

  output logic                     empty
);

  localparam int ENTRY_W = LANES*ADDR_W + LANES + SLOT_W;

  logic               tail_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] tail_entry;
  logic [ENTRY_W-1:0] port_entry;
  logic               push;
  logic               load_head;
  logic               load_tail;
  logic               move_tail;

  // Ready is gated by the reset input so that nothing is taken while the partition is in reset.
  assign req_ready  = rst_n & ~hold & ~tail_valid;
  assign push       = req_valid & req_ready;
  assign port_entry = {req_slot, req_mask, req_addr};

  assign move_tail  = head_pop & tail_valid;
  assign load_head  = push & (~head_valid | (head_pop & ~tail_valid));
  assign load_tail  = push & ~load_head;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= load_head | move_tail | (head_valid & ~head_pop);
      tail_valid <= load_tail | (tail_valid & ~head_pop);
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (load_head) begin
      head_entry <= port_entry;
    end else if (move_tail) begin
      head_entry <= tail_entry;
    end
    if (load_tail) begin
      tail_entry <= port_entry;
    end
  end

  assign head_addr = head_entry[0 +: LANES*ADDR_W];
  assign head_mask = head_entry[LANES*ADDR_W +: LANES];
  assign head_slot = head_entry[LANES*ADDR_W+LANES +: SLOT_W];
  assign empty     = ~head_valid & ~tail_valid;

endmodule
