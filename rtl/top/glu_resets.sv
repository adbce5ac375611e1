// =============================================================================
// glu_resets.sv : reset synchronizers and distribution flops
// =============================================================================

module glu_resets
  import glu_pkg::*;
(
  input  logic             top_clk,
  input  logic             reg_port_clk,
  input  logic             rst_n,
  input  logic             reg_rst_n,
  input  logic             test_mode,
  output logic             top_rst_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic             reg_port_rst_n
);

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  logic core_rst_n_sync;

  glu_reset_sync u_core_sync (
    .clk       (top_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // Distribution stage, one flop for the top and one for each partition,
  // so the top's logic and every partition's rst_n port take the reset on
  // the same edge (the partition adds its registered copy). Each flop
  // is placed beside the logic that it resets, so synthesis keeps them apart
  // (the synthesis settings name them).
  always_ff @(posedge top_clk) begin
    top_rst_n <= core_rst_n_sync;
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part_reset
    always_ff @(posedge top_clk) begin
      part_rst_n[p] <= core_rst_n_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port domain
  // ---------------------------------------------------------------------------

  glu_reset_sync u_reg_sync (
    .clk       (reg_port_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_port_rst_n)
  );

endmodule
