// =============================================================================
// glu_req_queue.sv : request queue without the valid flag reset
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
  output logic [LANES*(LANES-1)/2-1:0] head_pairs,
  input  logic                     head_pop,

  output logic                     empty
);

  localparam int PAIRS   = LANES*(LANES-1)/2;
  localparam int ENTRY_W = LANES*ADDR_W + LANES + SLOT_W + PAIRS;

  // Two entries in a ring. A pop only moves the read pointer, so the
  // coalescer's last issue does not reload 533 flops in the same cycle.
  logic [ENTRY_W-1:0] entry [2];
  logic [1:0]         valid;
  logic               read_pointer;
  logic               write_pointer;
  logic               push;
  logic [ENTRY_W-1:0] head_entry;
  logic [PAIRS-1:0]   req_pairs;

  // Ready is gated by the reset input so that nothing is taken while the partition is in reset.
  assign req_ready = rst_n & ~hold & ~valid[write_pointer];
  assign push      = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && write_pointer == e[0]) begin
          valid[e] <= 1'b1;
        end else if (head_pop && read_pointer == e[0]) begin
          valid[e] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Lane pairs on one line, bit p for lanes i < j in row order. They are
  // compared on the way in and stored with the entry, so that the
  // coalescer loop starts from flops behind the head select.
  always_comb begin
    int p;
    p = 0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          req_pairs[p] = req_addr[ADDR_W*i+6 +: LINE_W] == req_addr[ADDR_W*j+6 +: LINE_W];
          p++;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && write_pointer == e[0]) begin
        entry[e] <= {req_pairs, req_slot, req_mask, req_addr};
      end
    end
  end

  assign head_entry = read_pointer ? entry[1] : entry[0];
  assign head_valid = valid[read_pointer];
  assign head_addr  = head_entry[0 +: LANES*ADDR_W];
  assign head_mask  = head_entry[LANES*ADDR_W +: LANES];
  assign head_slot  = head_entry[LANES*ADDR_W+LANES +: SLOT_W];
  assign head_pairs = head_entry[LANES*ADDR_W+LANES+SLOT_W +: PAIRS];
  assign empty      = valid == '0;

endmodule
