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

  localparam int MISS_CREDITS = 4;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic             top_clk;
  logic             reg_port_clk;
  logic [3:0]       column_clk;
  logic             top_rst_n;
  logic [PARTS-1:0] part_rst_n;
  logic             reg_port_rst_n;

  glu_clocks u_clocks (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .top_clk      (top_clk),
    .reg_port_clk (reg_port_clk),
    .column_clk   (column_clk)
  );

  glu_resets u_resets (
    .top_clk        (top_clk),
    .reg_port_clk   (reg_port_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .top_rst_n      (top_rst_n),
    .part_rst_n     (part_rst_n),
    .reg_port_rst_n (reg_port_rst_n)
  );

  // ===========================================================================
  // Register port
  // ===========================================================================

  logic [PARTS-1:0]                  cfg_sel;
  logic [PARTS-1:0]                  cfg_we;
  logic [PARTS-1:0][CFG_ADDR_W-1:0]  cfg_addr;
  logic [PARTS-1:0][CFG_WDATA_W-1:0] cfg_wdata;
  logic [PARTS-1:0][CFG_RDATA_W-1:0] cfg_rdata;
  logic                              drops_clear;
  logic [15:0]                       fill_drops;
  logic [5:0]                        entries_used;
  logic                              drain_active;

  glu_reg_port u_reg_port (
    .reg_port_clk   (reg_port_clk),
    .reg_port_rst_n (reg_port_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .clk            (top_clk),
    .rst_n          (top_rst_n),
    .cfg_sel        (cfg_sel),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .drops_clear    (drops_clear),
    .fill_drops     (fill_drops),
    .entries_used   (entries_used),
    .drain_active   (drain_active)
  );

  // ===========================================================================
  // Shared miss table
  // ===========================================================================

  logic [PARTS-1:0]             edge_miss_valid;
  logic [PARTS-1:0][LINE_W-1:0] edge_miss_addr;
  logic [PARTS-1:0]             credit_return;
  logic                         table_full;
  logic [1:0][3:0]              row_fill_valid;
  logic [1:0]                   row_fill_beat;
  logic [1:0][LINE_W-1:0]       row_fill_addr;
  logic [1:0][FILL_W-1:0]       row_fill_data;

  glu_miss_table #(
    .CREDITS (MISS_CREDITS)
  ) u_miss_table (
    .clk             (top_clk),
    .rst_n           (top_rst_n),
    .edge_miss_valid (edge_miss_valid),
    .edge_miss_addr  (edge_miss_addr),
    .credit_return   (credit_return),
    .table_full      (table_full),
    .row_fill_valid  (row_fill_valid),
    .row_fill_beat   (row_fill_beat),
    .row_fill_addr   (row_fill_addr),
    .row_fill_data   (row_fill_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_id      (mem_req_id),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_beat   (mem_fill_beat),
    .mem_fill_data   (mem_fill_data),
    .drops_clear     (drops_clear),
    .fill_drops      (fill_drops),
    .entries_used    (entries_used),
    .drain_active    (drain_active)
  );

  // ===========================================================================
  // Spine and partitions
  // ===========================================================================

  logic [PARTS-1:0]             fill_valid;
  logic [PARTS-1:0]             fill_beat;
  logic [PARTS-1:0][LINE_W-1:0] fill_addr;
  logic [PARTS-1:0][FILL_W-1:0] fill_data;
  logic [PARTS-1:0]             miss_valid;
  logic [PARTS-1:0]             miss_ready;
  logic [PARTS-1:0][LINE_W-1:0] miss_addr;

  // The top's own chains are stitched after synthesis
  assign scan_out[PARTS*PART_CHAINS +: TOP_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Partition 0, row 0, column 0
  // ---------------------------------------------------------------------------

  glu_spine_port #(
    .CREDITS (MISS_CREDITS)
  ) u_spine_port0 (
    .clk             (top_clk),
    .rst_n           (part_rst_n[0]),
    .row_fill_valid  (row_fill_valid[0][0]),
    .row_fill_beat   (row_fill_beat[0]),
    .row_fill_addr   (row_fill_addr[0]),
    .row_fill_data   (row_fill_data[0]),
    .fill_valid      (fill_valid[0]),
    .fill_beat       (fill_beat[0]),
    .fill_addr       (fill_addr[0]),
    .fill_data       (fill_data[0]),
    .miss_valid      (miss_valid[0]),
    .miss_ready      (miss_ready[0]),
    .miss_addr       (miss_addr[0]),
    .edge_miss_valid (edge_miss_valid[0]),
    .edge_miss_addr  (edge_miss_addr[0]),
    .credit_return   (credit_return[0]),
    .table_full      (table_full)
  );

  glu_part u_part0 (
    .clk        (column_clk[0]),
    .rst_n      (part_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .cfg_sel    (cfg_sel[0]),
    .cfg_we     (cfg_we[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .req_valid  (core0_req_valid),
    .req_ready  (core0_req_ready),
    .req_addr   (core0_req_addr),
    .req_mask   (core0_req_mask),
    .req_slot   (core0_req_slot),
    .rsp_valid  (core0_rsp_valid),
    .rsp_ready  (core0_rsp_ready),
    .rsp_data   (core0_rsp_data),
    .rsp_slot   (core0_rsp_slot),
    .rsp_half   (core0_rsp_half),
    .rsp_mask   (core0_rsp_mask),
    .miss_valid (miss_valid[0]),
    .miss_ready (miss_ready[0]),
    .miss_addr  (miss_addr[0]),
    .fill_valid (fill_valid[0]),
    .fill_beat  (fill_beat[0]),
    .fill_addr  (fill_addr[0]),
    .fill_data  (fill_data[0])
  );

  // ---------------------------------------------------------------------------
  // Partition 1, row 0, column 1
  // ---------------------------------------------------------------------------

  glu_spine_port #(
    .CREDITS (MISS_CREDITS)
  ) u_spine_port1 (
    .clk             (top_clk),
    .rst_n           (part_rst_n[1]),
    .row_fill_valid  (row_fill_valid[0][1]),
    .row_fill_beat   (row_fill_beat[0]),
    .row_fill_addr   (row_fill_addr[0]),
    .row_fill_data   (row_fill_data[0]),
    .fill_valid      (fill_valid[1]),
    .fill_beat       (fill_beat[1]),
    .fill_addr       (fill_addr[1]),
    .fill_data       (fill_data[1]),
    .miss_valid      (miss_valid[1]),
    .miss_ready      (miss_ready[1]),
    .miss_addr       (miss_addr[1]),
    .edge_miss_valid (edge_miss_valid[1]),
    .edge_miss_addr  (edge_miss_addr[1]),
    .credit_return   (credit_return[1]),
    .table_full      (table_full)
  );

  glu_part u_part1 (
    .clk        (column_clk[1]),
    .rst_n      (part_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .cfg_sel    (cfg_sel[1]),
    .cfg_we     (cfg_we[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .req_valid  (core1_req_valid),
    .req_ready  (core1_req_ready),
    .req_addr   (core1_req_addr),
    .req_mask   (core1_req_mask),
    .req_slot   (core1_req_slot),
    .rsp_valid  (core1_rsp_valid),
    .rsp_ready  (core1_rsp_ready),
    .rsp_data   (core1_rsp_data),
    .rsp_slot   (core1_rsp_slot),
    .rsp_half   (core1_rsp_half),
    .rsp_mask   (core1_rsp_mask),
    .miss_valid (miss_valid[1]),
    .miss_ready (miss_ready[1]),
    .miss_addr  (miss_addr[1]),
    .fill_valid (fill_valid[1]),
    .fill_beat  (fill_beat[1]),
    .fill_addr  (fill_addr[1]),
    .fill_data  (fill_data[1])
  );

  // ---------------------------------------------------------------------------
  // Partition 2, row 0, column 2
  // ---------------------------------------------------------------------------

  glu_spine_port #(
    .CREDITS (MISS_CREDITS)
  ) u_spine_port2 (
    .clk             (top_clk),
    .rst_n           (part_rst_n[2]),
    .row_fill_valid  (row_fill_valid[0][2]),
    .row_fill_beat   (row_fill_beat[0]),
    .row_fill_addr   (row_fill_addr[0]),
    .row_fill_data   (row_fill_data[0]),
    .fill_valid      (fill_valid[2]),
    .fill_beat       (fill_beat[2]),
    .fill_addr       (fill_addr[2]),
    .fill_data       (fill_data[2]),
    .miss_valid      (miss_valid[2]),
    .miss_ready      (miss_ready[2]),
    .miss_addr       (miss_addr[2]),
    .edge_miss_valid (edge_miss_valid[2]),
    .edge_miss_addr  (edge_miss_addr[2]),
    .credit_return   (credit_return[2]),
    .table_full      (table_full)
  );

  glu_part u_part2 (
    .clk        (column_clk[2]),
    .rst_n      (part_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .cfg_sel    (cfg_sel[2]),
    .cfg_we     (cfg_we[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .req_valid  (core2_req_valid),
    .req_ready  (core2_req_ready),
    .req_addr   (core2_req_addr),
    .req_mask   (core2_req_mask),
    .req_slot   (core2_req_slot),
    .rsp_valid  (core2_rsp_valid),
    .rsp_ready  (core2_rsp_ready),
    .rsp_data   (core2_rsp_data),
    .rsp_slot   (core2_rsp_slot),
    .rsp_half   (core2_rsp_half),
    .rsp_mask   (core2_rsp_mask),
    .miss_valid (miss_valid[2]),
    .miss_ready (miss_ready[2]),
    .miss_addr  (miss_addr[2]),
    .fill_valid (fill_valid[2]),
    .fill_beat  (fill_beat[2]),
    .fill_addr  (fill_addr[2]),
    .fill_data  (fill_data[2])
  );

  // ---------------------------------------------------------------------------
  // Partition 3, row 0, column 3
  // ---------------------------------------------------------------------------

  glu_spine_port #(
    .CREDITS (MISS_CREDITS)
  ) u_spine_port3 (
    .clk             (top_clk),
    .rst_n           (part_rst_n[3]),
    .row_fill_valid  (row_fill_valid[0][3]),
    .row_fill_beat   (row_fill_beat[0]),
    .row_fill_addr   (row_fill_addr[0]),
    .row_fill_data   (row_fill_data[0]),
    .fill_valid      (fill_valid[3]),
    .fill_beat       (fill_beat[3]),
    .fill_addr       (fill_addr[3]),
    .fill_data       (fill_data[3]),
    .miss_valid      (miss_valid[3]),
    .miss_ready      (miss_ready[3]),
    .miss_addr       (miss_addr[3]),
    .edge_miss_valid (edge_miss_valid[3]),
    .edge_miss_addr  (edge_miss_addr[3]),
    .credit_return   (credit_return[3]),
    .table_full      (table_full)
  );

  glu_part u_part3 (
    .clk        (column_clk[3]),
    .rst_n      (part_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .cfg_sel    (cfg_sel[3]),
    .cfg_we     (cfg_we[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .req_valid  (core3_req_valid),
    .req_ready  (core3_req_ready),
    .req_addr   (core3_req_addr),
    .req_mask   (core3_req_mask),
    .req_slot   (core3_req_slot),
    .rsp_valid  (core3_rsp_valid),
    .rsp_ready  (core3_rsp_ready),
    .rsp_data   (core3_rsp_data),
    .rsp_slot   (core3_rsp_slot),
    .rsp_half   (core3_rsp_half),
    .rsp_mask   (core3_rsp_mask),
    .miss_valid (miss_valid[3]),
    .miss_ready (miss_ready[3]),
    .miss_addr  (miss_addr[3]),
    .fill_valid (fill_valid[3]),
    .fill_beat  (fill_beat[3]),
    .fill_addr  (fill_addr[3]),
    .fill_data  (fill_data[3])
  );

  // ---------------------------------------------------------------------------
  // Partition 4, row 1, column 0
  // ---------------------------------------------------------------------------

  glu_spine_port #(
    .CREDITS (MISS_CREDITS)
  ) u_spine_port4 (
    .clk             (top_clk),
    .rst_n           (part_rst_n[4]),
    .row_fill_valid  (row_fill_valid[1][0]),
    .row_fill_beat   (row_fill_beat[1]),
    .row_fill_addr   (row_fill_addr[1]),
    .row_fill_data   (row_fill_data[1]),
    .fill_valid      (fill_valid[4]),
    .fill_beat       (fill_beat[4]),
    .fill_addr       (fill_addr[4]),
    .fill_data       (fill_data[4]),
    .miss_valid      (miss_valid[4]),
    .miss_ready      (miss_ready[4]),
    .miss_addr       (miss_addr[4]),
    .edge_miss_valid (edge_miss_valid[4]),
    .edge_miss_addr  (edge_miss_addr[4]),
    .credit_return   (credit_return[4]),
    .table_full      (table_full)
  );

  glu_part u_part4 (
    .clk        (column_clk[0]),
    .rst_n      (part_rst_n[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[4*PART_CHAINS +: PART_CHAINS]),
    .cfg_sel    (cfg_sel[4]),
    .cfg_we     (cfg_we[4]),
    .cfg_addr   (cfg_addr[4]),
    .cfg_wdata  (cfg_wdata[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .req_valid  (core4_req_valid),
    .req_ready  (core4_req_ready),
    .req_addr   (core4_req_addr),
    .req_mask   (core4_req_mask),
    .req_slot   (core4_req_slot),
    .rsp_valid  (core4_rsp_valid),
    .rsp_ready  (core4_rsp_ready),
    .rsp_data   (core4_rsp_data),
    .rsp_slot   (core4_rsp_slot),
    .rsp_half   (core4_rsp_half),
    .rsp_mask   (core4_rsp_mask),
    .miss_valid (miss_valid[4]),
    .miss_ready (miss_ready[4]),
    .miss_addr  (miss_addr[4]),
    .fill_valid (fill_valid[4]),
    .fill_beat  (fill_beat[4]),
    .fill_addr  (fill_addr[4]),
    .fill_data  (fill_data[4])
  );

  // ---------------------------------------------------------------------------
  // Partition 5, row 1, column 1
  // ---------------------------------------------------------------------------

  glu_spine_port #(
    .CREDITS (MISS_CREDITS)
  ) u_spine_port5 (
    .clk             (top_clk),
    .rst_n           (part_rst_n[5]),
    .row_fill_valid  (row_fill_valid[1][1]),
    .row_fill_beat   (row_fill_beat[1]),
    .row_fill_addr   (row_fill_addr[1]),
    .row_fill_data   (row_fill_data[1]),
    .fill_valid      (fill_valid[5]),
    .fill_beat       (fill_beat[5]),
    .fill_addr       (fill_addr[5]),
    .fill_data       (fill_data[5]),
    .miss_valid      (miss_valid[5]),
    .miss_ready      (miss_ready[5]),
    .miss_addr       (miss_addr[5]),
    .edge_miss_valid (edge_miss_valid[5]),
    .edge_miss_addr  (edge_miss_addr[5]),
    .credit_return   (credit_return[5]),
    .table_full      (table_full)
  );

  glu_part u_part5 (
    .clk        (column_clk[1]),
    .rst_n      (part_rst_n[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[5*PART_CHAINS +: PART_CHAINS]),
    .cfg_sel    (cfg_sel[5]),
    .cfg_we     (cfg_we[5]),
    .cfg_addr   (cfg_addr[5]),
    .cfg_wdata  (cfg_wdata[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .req_valid  (core5_req_valid),
    .req_ready  (core5_req_ready),
    .req_addr   (core5_req_addr),
    .req_mask   (core5_req_mask),
    .req_slot   (core5_req_slot),
    .rsp_valid  (core5_rsp_valid),
    .rsp_ready  (core5_rsp_ready),
    .rsp_data   (core5_rsp_data),
    .rsp_slot   (core5_rsp_slot),
    .rsp_half   (core5_rsp_half),
    .rsp_mask   (core5_rsp_mask),
    .miss_valid (miss_valid[5]),
    .miss_ready (miss_ready[5]),
    .miss_addr  (miss_addr[5]),
    .fill_valid (fill_valid[5]),
    .fill_beat  (fill_beat[5]),
    .fill_addr  (fill_addr[5]),
    .fill_data  (fill_data[5])
  );

  // ---------------------------------------------------------------------------
  // Partition 6, row 1, column 2
  // ---------------------------------------------------------------------------

  glu_spine_port #(
    .CREDITS (MISS_CREDITS)
  ) u_spine_port6 (
    .clk             (top_clk),
    .rst_n           (part_rst_n[6]),
    .row_fill_valid  (row_fill_valid[1][2]),
    .row_fill_beat   (row_fill_beat[1]),
    .row_fill_addr   (row_fill_addr[1]),
    .row_fill_data   (row_fill_data[1]),
    .fill_valid      (fill_valid[6]),
    .fill_beat       (fill_beat[6]),
    .fill_addr       (fill_addr[6]),
    .fill_data       (fill_data[6]),
    .miss_valid      (miss_valid[6]),
    .miss_ready      (miss_ready[6]),
    .miss_addr       (miss_addr[6]),
    .edge_miss_valid (edge_miss_valid[6]),
    .edge_miss_addr  (edge_miss_addr[6]),
    .credit_return   (credit_return[6]),
    .table_full      (table_full)
  );

  glu_part u_part6 (
    .clk        (column_clk[2]),
    .rst_n      (part_rst_n[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[6*PART_CHAINS +: PART_CHAINS]),
    .cfg_sel    (cfg_sel[6]),
    .cfg_we     (cfg_we[6]),
    .cfg_addr   (cfg_addr[6]),
    .cfg_wdata  (cfg_wdata[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .req_valid  (core6_req_valid),
    .req_ready  (core6_req_ready),
    .req_addr   (core6_req_addr),
    .req_mask   (core6_req_mask),
    .req_slot   (core6_req_slot),
    .rsp_valid  (core6_rsp_valid),
    .rsp_ready  (core6_rsp_ready),
    .rsp_data   (core6_rsp_data),
    .rsp_slot   (core6_rsp_slot),
    .rsp_half   (core6_rsp_half),
    .rsp_mask   (core6_rsp_mask),
    .miss_valid (miss_valid[6]),
    .miss_ready (miss_ready[6]),
    .miss_addr  (miss_addr[6]),
    .fill_valid (fill_valid[6]),
    .fill_beat  (fill_beat[6]),
    .fill_addr  (fill_addr[6]),
    .fill_data  (fill_data[6])
  );

  // ---------------------------------------------------------------------------
  // Partition 7, row 1, column 3
  // ---------------------------------------------------------------------------

  glu_spine_port #(
    .CREDITS (MISS_CREDITS)
  ) u_spine_port7 (
    .clk             (top_clk),
    .rst_n           (part_rst_n[7]),
    .row_fill_valid  (row_fill_valid[1][3]),
    .row_fill_beat   (row_fill_beat[1]),
    .row_fill_addr   (row_fill_addr[1]),
    .row_fill_data   (row_fill_data[1]),
    .fill_valid      (fill_valid[7]),
    .fill_beat       (fill_beat[7]),
    .fill_addr       (fill_addr[7]),
    .fill_data       (fill_data[7]),
    .miss_valid      (miss_valid[7]),
    .miss_ready      (miss_ready[7]),
    .miss_addr       (miss_addr[7]),
    .edge_miss_valid (edge_miss_valid[7]),
    .edge_miss_addr  (edge_miss_addr[7]),
    .credit_return   (credit_return[7]),
    .table_full      (table_full)
  );

  glu_part u_part7 (
    .clk        (column_clk[3]),
    .rst_n      (part_rst_n[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[7*PART_CHAINS +: PART_CHAINS]),
    .cfg_sel    (cfg_sel[7]),
    .cfg_we     (cfg_we[7]),
    .cfg_addr   (cfg_addr[7]),
    .cfg_wdata  (cfg_wdata[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .req_valid  (core7_req_valid),
    .req_ready  (core7_req_ready),
    .req_addr   (core7_req_addr),
    .req_mask   (core7_req_mask),
    .req_slot   (core7_req_slot),
    .rsp_valid  (core7_rsp_valid),
    .rsp_ready  (core7_rsp_ready),
    .rsp_data   (core7_rsp_data),
    .rsp_slot   (core7_rsp_slot),
    .rsp_half   (core7_rsp_half),
    .rsp_mask   (core7_rsp_mask),
    .miss_valid (miss_valid[7]),
    .miss_ready (miss_ready[7]),
    .miss_addr  (miss_addr[7]),
    .fill_valid (fill_valid[7]),
    .fill_beat  (fill_beat[7]),
    .fill_addr  (fill_addr[7]),
    .fill_data  (fill_data[7])
  );

endmodule
