// =============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural model of the kit clock gate
// =============================================================================

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Latch open while the clock is low
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
