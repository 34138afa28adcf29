// ============================================================================
// scan_shift_icg.v   Integrated clock gate model for the shift simulation
// ============================================================================

module scan_shift_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
