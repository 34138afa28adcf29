// ============================================================================
// clock_mux.sv   Static select between two clocks
// ============================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no 2:1 mux, so one AO22 carries both clocks. It is free of
  // glitches only because the select is held static in every mode.
  (* keep *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
