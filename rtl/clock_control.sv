// ============================================================================
// clock_control.sv   Root clock gates, shift rotation and ring clock select
// ============================================================================

module clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       ring_clk,
  output logic [3:0] group_clk,
  output logic       ring_domain_clk
);

  logic       shift;
  logic       count_reset_n_stage1;
  logic       count_reset_n_stage2;
  logic [1:0] count;
  logic [3:0] group_enable;

  assign shift = test_mode & scan_en;

  // Rotation counter
  // These three registers stay off the scan chains, because chain data in
  // any of them would stop the rotation. The reset is masked while scan_en
  // is high, so a capture cycle with rst_n low does not reach the counter.
  always_ff @(posedge clk) begin
    count_reset_n_stage1 <= rst_n;
    count_reset_n_stage2 <= count_reset_n_stage1;
  end

  always_ff @(posedge clk) begin
    if (!scan_en && !count_reset_n_stage2)
      count <= 2'd0;
    else if (shift)
      count <= count + 2'd1;
  end

  // Root gates
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_enable[group] = !shift || (count == 2'(group));
  end

  clock_gate u_root_gate_0 (
    .clk         (clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[0])
  );

  clock_gate u_root_gate_1 (
    .clk         (clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[1])
  );

  clock_gate u_root_gate_2 (
    .clk         (clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[2])
  );

  clock_gate u_root_gate_3 (
    .clk         (clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[3])
  );

  // Ring domain clock
  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (group_clk[3]),
    .select  (test_mode),
    .clk_out (ring_domain_clk)
  );

endmodule
