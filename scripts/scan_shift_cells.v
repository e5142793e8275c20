// =============================================================================
// scan_shift_cells.v : clock gate models that Liberty's reader leaves out
// =============================================================================

// Latch open while the clock is low, gated clock high only with the latch set
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input  CLK;
  input  GATE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or GATE)
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule
