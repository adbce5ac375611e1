// =============================================================================
// glu_spine_port.sv : spine flops at one partition's pin edge
// =============================================================================

module glu_spine_port
  import glu_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // Fill broadcast from the row bus
  input  logic              row_fill_valid,
  input  logic              row_fill_beat,
  input  logic [LINE_W-1:0] row_fill_addr,
  input  logic [FILL_W-1:0] row_fill_data,

  // Fill to the partition
  output logic              fill_valid,
  output logic              fill_beat,
  output logic [LINE_W-1:0] fill_addr,
  output logic [FILL_W-1:0] fill_data,

  // Miss from the partition
  input  logic              miss_valid,
  output logic              miss_ready,
  input  logic [LINE_W-1:0] miss_addr,

  // Miss towards the table
  output logic              edge_miss_valid,
  output logic [LINE_W-1:0] edge_miss_addr,
  input  logic              credit_return,
  input  logic              table_full
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Fill stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= row_fill_valid;
  end

  always_ff @(posedge clk) begin
    if (row_fill_valid) begin
      fill_beat <= row_fill_beat;
      fill_addr <= row_fill_addr;
      fill_data <= row_fill_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Miss stage and credits
  // ---------------------------------------------------------------------------

  // miss_ready is a flop, so the partition never sees a ready that has
  // crossed the spine in the same cycle. Every credit stands for one free
  // slot of this partition's queue at the table.
  logic               miss_take;
  logic [COUNT_W-1:0] credit_count;
  logic [COUNT_W-1:0] credit_next;

  assign miss_take = miss_valid & miss_ready;

  always_comb begin
    credit_next = credit_count;
    if (miss_take && !credit_return)
      credit_next = credit_count - 1'b1;
    else if (credit_return && !miss_take)
      credit_next = credit_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count    <= COUNT_W'(CREDITS);
      miss_ready      <= 1'b0;
      edge_miss_valid <= 1'b0;
    end else begin
      credit_count    <= credit_next;
      miss_ready      <= (credit_next != '0) & !table_full;
      edge_miss_valid <= miss_take;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_take)
      edge_miss_addr <= miss_addr;
  end

endmodule
