// =============================================================================
// glu_bank_ram.sv : data bank macro wrapper with BIST access
// =============================================================================

module glu_bank_ram #(
  parameter int ROWS   = 256,
  parameter int ROW_W  = $clog2(ROWS)
) (
  input  logic             clk,
  input  logic             scan_en,

  // Word read and fill write
  input  logic             en,
  input  logic             we,
  input  logic [ROW_W-1:0] addr,
  input  logic [63:0]      wdata,
  output logic [63:0]      rdata,

  // BIST side
  input  logic             bist_en,
  input  logic             bist_we,
  input  logic [ROW_W-1:0] bist_addr,
  input  logic [63:0]      bist_wdata
);

  logic             ce;
  logic             we_sel;
  logic [ROW_W-1:0] addr_sel;
  logic [63:0]      wdata_sel;

  // Source select, enable held off in shift. The BIST side takes the macro in
  // every cycle that it enables it. The functional side is drained and idle
  // for the whole BIST run, so the select needs no flop of its own, which
  // would drive every multiplexer of every macro.
  assign ce        = ~scan_en & (en | bist_en);
  assign we_sel    = bist_en ? bist_we : we;
  assign addr_sel  = bist_en ? bist_addr : addr;
  assign wdata_sel = bist_en ? bist_wdata : wdata;

  // Macro by bank count: 256 rows at four banks, 128 rows at eight
  if (ROWS == 256) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we_sel),
      .addr_in (addr_sel),
      .wd_in   (wdata_sel),
      .rd_out  (rdata)
    );
  end else begin : g_macro
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we_sel),
      .addr_in (addr_sel),
      .wd_in   (wdata_sel),
      .rd_out  (rdata)
    );
  end

endmodule
