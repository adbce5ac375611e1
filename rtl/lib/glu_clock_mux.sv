// =============================================================================
// glu_clock_mux.sv : static two-input clock multiplexer
// =============================================================================

// The kit has no clock multiplexer, so the select drives one inverter and an
// AO22 whose two AND inputs carry the clocks on matched arcs. The select must
// be static in every mode, because the AND-OR can glitch while it changes.

module glu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
