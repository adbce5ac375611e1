// =============================================================================
// glu_crossbar.sv : bank word to return buffer lane crossbar
// =============================================================================

module glu_crossbar
  import glu_pkg::*;
(
  // Crossbar stage
  input  logic                     xbar_valid,
  input  logic [SLOT_W-1:0]        xbar_slot,
  input  logic                     xbar_half,
  input  logic [HALF_LANES-1:0]    xbar_lanes,
  input  logic [HALF_LANES*4-1:0]  xbar_offsets,

  // Bank read data
  input  logic [BANKS*64-1:0]      bank_rdata,

  // Return buffer write, one row in all four macros
  output logic                     rbuf_wr_en,
  output logic [5:0]               rbuf_wr_addr,
  output logic [4*64-1:0]          rbuf_wr_data,
  output logic [4*64-1:0]          rbuf_wr_mask
);

  localparam int BANK_W = $clog2(BANKS);

  assign rbuf_wr_en   = xbar_valid;
  assign rbuf_wr_addr = {xbar_slot, xbar_half};

  // Lane i of the half takes its 32-bit half word from the bank of its word.
  // Macro m holds lanes 2m and 2m+1 of the half, so lane i lands at bits 32i.
  always_comb begin
    for (int i = 0; i < HALF_LANES; i++) begin
      logic              upper;
      logic [BANK_W-1:0] bank;
      logic [63:0]       word;
      upper = xbar_offsets[4*i];
      bank  = xbar_offsets[4*i+1 +: BANK_W];
      word  = bank_rdata[64*bank +: 64];
      rbuf_wr_data[32*i +: 32] = upper ? word[63:32] : word[31:0];
      rbuf_wr_mask[32*i +: 32] = {32{xbar_lanes[i]}};
    end
  end

endmodule
