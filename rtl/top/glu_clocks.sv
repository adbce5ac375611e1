// =============================================================================
// glu_clocks.sv : test clock phases and mode clock selection
// =============================================================================

module glu_clocks (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       top_clk,
  output logic       reg_port_clk,
  output logic [3:0] column_clk
);

  // ---------------------------------------------------------------------------
  // Phase generator
  // ---------------------------------------------------------------------------

  // The counter is neither scanned nor reset. It is loaded with 0 on every
  // test clock edge with scan_en low, so the first shift edge is always
  // shift_ph0.
  logic [1:0] phase_count;

  always_ff @(posedge test_clk) begin
    if (scan_en)
      phase_count <= phase_count + 2'd1;
    else
      phase_count <= 2'd0;
  end

  // Shift enables one gate per count, capture enables every gate
  logic [3:0] phase_enable;

  always_comb begin
    for (int k = 0; k < 4; k++)
      phase_enable[k] = test_mode & (!scan_en | (phase_count == 2'(k)));
  end

  // ---------------------------------------------------------------------------
  // Phase gates
  // ---------------------------------------------------------------------------

  logic [3:0] phase_clk;

  glu_clock_gate u_phase_gate0 (
    .clk     (test_clk),
    .en      (phase_enable[0]),
    .test_en (1'b0),
    .gclk    (phase_clk[0])
  );

  glu_clock_gate u_phase_gate1 (
    .clk     (test_clk),
    .en      (phase_enable[1]),
    .test_en (1'b0),
    .gclk    (phase_clk[1])
  );

  glu_clock_gate u_phase_gate2 (
    .clk     (test_clk),
    .en      (phase_enable[2]),
    .test_en (1'b0),
    .gclk    (phase_clk[2])
  );

  glu_clock_gate u_phase_gate3 (
    .clk     (test_clk),
    .en      (phase_enable[3]),
    .test_en (1'b0),
    .gclk    (phase_clk[3])
  );

  // ---------------------------------------------------------------------------
  // Mode clock selection
  // ---------------------------------------------------------------------------

  glu_clock_mux u_column_mux0 (
    .clk0    (clk),
    .clk1    (phase_clk[0]),
    .sel     (test_mode),
    .clk_out (column_clk[0])
  );

  glu_clock_mux u_column_mux1 (
    .clk0    (clk),
    .clk1    (phase_clk[1]),
    .sel     (test_mode),
    .clk_out (column_clk[1])
  );

  glu_clock_mux u_column_mux2 (
    .clk0    (clk),
    .clk1    (phase_clk[2]),
    .sel     (test_mode),
    .clk_out (column_clk[2])
  );

  glu_clock_mux u_column_mux3 (
    .clk0    (clk),
    .clk1    (phase_clk[3]),
    .sel     (test_mode),
    .clk_out (column_clk[3])
  );

  glu_clock_mux u_top_mux (
    .clk0    (clk),
    .clk1    (phase_clk[0]),
    .sel     (test_mode),
    .clk_out (top_clk)
  );

  glu_clock_mux u_reg_mux (
    .clk0    (reg_clk),
    .clk1    (phase_clk[0]),
    .sel     (test_mode),
    .clk_out (reg_port_clk)
  );

endmodule
