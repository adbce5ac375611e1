// =============================================================================
// glu_part.sv : gather load unit partition
// =============================================================================

module glu_part
  import glu_pkg::*;
(
  // Clock, reset and test (west edge)
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [PART_CHAINS-1:0]        scan_in,
  output logic [PART_CHAINS-1:0]        scan_out,

  // Register bus from the top (west edge)
  input  logic                          cfg_sel,
  input  logic                          cfg_we,
  input  logic [CFG_ADDR_W-1:0]         cfg_addr,
  input  logic [CFG_WDATA_W-1:0]        cfg_wdata,
  output logic [CFG_RDATA_W-1:0]        cfg_rdata,

  // Warp request from the core (north edge)
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [LANES*ADDR_W-1:0]       req_addr,
  input  logic [LANES-1:0]              req_mask,
  input  logic [SLOT_W-1:0]             req_slot,

  // Response to the core (north edge)
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic [RSP_W-1:0]              rsp_data,
  output logic [SLOT_W-1:0]             rsp_slot,
  output logic                          rsp_half,
  output logic [HALF_LANES-1:0]         rsp_mask,

  // Line miss to the top (north edge)
  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [LINE_W-1:0]             miss_addr,

  // Fill broadcast from the top (north edge)
  input  logic                          fill_valid,
  input  logic                          fill_beat,
  input  logic [LINE_W-1:0]             fill_addr,
  input  logic [FILL_W-1:0]             fill_data
);

endmodule
