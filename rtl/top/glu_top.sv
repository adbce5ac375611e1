// =============================================================================
// glu_top.sv : gather load unit top level
// =============================================================================

module glu_top
  import glu_pkg::*;
(
  // Clocks, resets and test (west edge)
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_clk,
  input  logic                                    test_mode,
  input  logic                                    scan_en,
  input  logic [PARTS*PART_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [PARTS*PART_CHAINS+TOP_CHAINS-1:0] scan_out,

  // Register port (west edge)
  input  logic                                    reg_clk,
  input  logic                                    reg_rst_n,
  input  logic                                    reg_req,
  output logic                                    reg_ack,
  input  logic                                    reg_we,
  input  logic [REG_ADDR_W-1:0]                   reg_addr,
  input  logic [31:0]                             reg_wdata,
  output logic [31:0]                             reg_rdata,

  // Packet memory (north edge, above the top logic)
  output logic                                    mem_req_valid,
  input  logic                                    mem_req_ready,
  output logic [LINE_W-1:0]                       mem_req_addr,
  output logic [MT_ID_W-1:0]                      mem_req_id,
  input  logic                                    mem_fill_valid,
  input  logic [MT_ID_W-1:0]                      mem_fill_id,
  input  logic                                    mem_fill_beat,
  input  logic [FILL_W-1:0]                       mem_fill_data,

  // Core 0 (north edge)
  input  logic                                    core0_req_valid,
  output logic                                    core0_req_ready,
  input  logic [LANES*ADDR_W-1:0]                 core0_req_addr,
  input  logic [LANES-1:0]                        core0_req_mask,
  input  logic [SLOT_W-1:0]                       core0_req_slot,
  output logic                                    core0_rsp_valid,
  input  logic                                    core0_rsp_ready,
  output logic [RSP_W-1:0]                        core0_rsp_data,
  output logic [SLOT_W-1:0]                       core0_rsp_slot,
  output logic                                    core0_rsp_half,
  output logic [HALF_LANES-1:0]                   core0_rsp_mask,

  // Core 1 (north edge)
  input  logic                                    core1_req_valid,
  output logic                                    core1_req_ready,
  input  logic [LANES*ADDR_W-1:0]                 core1_req_addr,
  input  logic [LANES-1:0]                        core1_req_mask,
  input  logic [SLOT_W-1:0]                       core1_req_slot,
  output logic                                    core1_rsp_valid,
  input  logic                                    core1_rsp_ready,
  output logic [RSP_W-1:0]                        core1_rsp_data,
  output logic [SLOT_W-1:0]                       core1_rsp_slot,
  output logic                                    core1_rsp_half,
  output logic [HALF_LANES-1:0]                   core1_rsp_mask,

  // Core 2 (north edge)
  input  logic                                    core2_req_valid,
  output logic                                    core2_req_ready,
  input  logic [LANES*ADDR_W-1:0]                 core2_req_addr,
  input  logic [LANES-1:0]                        core2_req_mask,
  input  logic [SLOT_W-1:0]                       core2_req_slot,
  output logic                                    core2_rsp_valid,
  input  logic                                    core2_rsp_ready,
  output logic [RSP_W-1:0]                        core2_rsp_data,
  output logic [SLOT_W-1:0]                       core2_rsp_slot,
  output logic                                    core2_rsp_half,
  output logic [HALF_LANES-1:0]                   core2_rsp_mask,

  // Core 3 (north edge)
  input  logic                                    core3_req_valid,
  output logic                                    core3_req_ready,
  input  logic [LANES*ADDR_W-1:0]                 core3_req_addr,
  input  logic [LANES-1:0]                        core3_req_mask,
  input  logic [SLOT_W-1:0]                       core3_req_slot,
  output logic                                    core3_rsp_valid,
  input  logic                                    core3_rsp_ready,
  output logic [RSP_W-1:0]                        core3_rsp_data,
  output logic [SLOT_W-1:0]                       core3_rsp_slot,
  output logic                                    core3_rsp_half,
  output logic [HALF_LANES-1:0]                   core3_rsp_mask,

  // Core 4 (south edge)
  input  logic                                    core4_req_valid,
  output logic                                    core4_req_ready,
  input  logic [LANES*ADDR_W-1:0]                 core4_req_addr,
  input  logic [LANES-1:0]                        core4_req_mask,
  input  logic [SLOT_W-1:0]                       core4_req_slot,
  output logic                                    core4_rsp_valid,
  input  logic                                    core4_rsp_ready,
  output logic [RSP_W-1:0]                        core4_rsp_data,
  output logic [SLOT_W-1:0]                       core4_rsp_slot,
  output logic                                    core4_rsp_half,
  output logic [HALF_LANES-1:0]                   core4_rsp_mask,

  // Core 5 (south edge)
  input  logic                                    core5_req_valid,
  output logic                                    core5_req_ready,
  input  logic [LANES*ADDR_W-1:0]                 core5_req_addr,
  input  logic [LANES-1:0]                        core5_req_mask,
  input  logic [SLOT_W-1:0]                       core5_req_slot,
  output logic                                    core5_rsp_valid,
  input  logic                                    core5_rsp_ready,
  output logic [RSP_W-1:0]                        core5_rsp_data,
  output logic [SLOT_W-1:0]                       core5_rsp_slot,
  output logic                                    core5_rsp_half,
  output logic [HALF_LANES-1:0]                   core5_rsp_mask,

  // Core 6 (south edge)
  input  logic                                    core6_req_valid,
  output logic                                    core6_req_ready,
  input  logic [LANES*ADDR_W-1:0]                 core6_req_addr,
  input  logic [LANES-1:0]                        core6_req_mask,
  input  logic [SLOT_W-1:0]                       core6_req_slot,
  output logic                                    core6_rsp_valid,
  input  logic                                    core6_rsp_ready,
  output logic [RSP_W-1:0]                        core6_rsp_data,
  output logic [SLOT_W-1:0]                       core6_rsp_slot,
  output logic                                    core6_rsp_half,
  output logic [HALF_LANES-1:0]                   core6_rsp_mask,

  // Core 7 (south edge)
  input  logic                                    core7_req_valid,
  output logic                                    core7_req_ready,
  input  logic [LANES*ADDR_W-1:0]                 core7_req_addr,
  input  logic [LANES-1:0]                        core7_req_mask,
  input  logic [SLOT_W-1:0]                       core7_req_slot,
  output logic                                    core7_rsp_valid,
  input  logic                                    core7_rsp_ready,
  output logic [RSP_W-1:0]                        core7_rsp_data,
  output logic [SLOT_W-1:0]                       core7_rsp_slot,
  output logic                                    core7_rsp_half,
  output logic [HALF_LANES-1:0]                   core7_rsp_mask
);

endmodule
