// ============================================================================
// reset_pipeline.sv   Two register stages on the unit reset
// ============================================================================

module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    reset_n     <= first_stage;
  end

endmodule
