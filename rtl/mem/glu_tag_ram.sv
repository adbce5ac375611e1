// =============================================================================
// glu_tag_ram.sv : tag macro wrapper with BIST access
// =============================================================================

module glu_tag_ram (
  input  logic        clk,
  input  logic        scan_en,

  // Lookup and tag write
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  input  logic [45:0] wr_mask,

  // BIST side
  input  logic        bist_rd_en,
  input  logic [4:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [4:0]  bist_wr_addr,
  input  logic [45:0] bist_wr_data
);

  logic        ren;
  logic [4:0]  raddr;
  logic        wen;
  logic [4:0]  waddr;
  logic [45:0] wdata;
  logic [45:0] wmask;

  // Source select, enables held off in shift. Each BIST port takes its macro
  // port in every cycle that it enables it. The functional side is drained
  // and idle for the whole BIST run, so the select needs no flop of its own,
  // which would drive every multiplexer of every macro.
  assign ren   = ~scan_en & (rd_en | bist_rd_en);
  assign raddr = bist_rd_en ? bist_rd_addr : rd_addr;
  assign wen   = ~scan_en & (wr_en | bist_wr_en);
  assign waddr = bist_wr_en ? bist_wr_addr : wr_addr;
  assign wdata = bist_wr_en ? bist_wr_data : wr_data;
  assign wmask = bist_wr_en ? {46{1'b1}} : wr_mask;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
