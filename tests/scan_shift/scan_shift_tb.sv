// ============================================================================
// scan_shift_tb.sv   Staggered scan shift of the gate-level netlist
// ============================================================================

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS        = 32;
  localparam int GROUPS        = 4;
  localparam int GROUP_CHAINS  = CHAINS / GROUPS;
  localparam int SHIFT_HALF    = 1250;
  localparam int CAPTURE_HALF  = 5000;
  localparam int ALL_GROUPS    = -1;
  localparam int REPORT_LIMIT  = 20;

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [GROUPS-1:0] group_clock;

  // Chain lengths and root gate nets of this netlist
  `include "scan_shift_config.svh"

  l15_icache dut (
    .clk        (clk),
    .ring_clk   (1'b0),
    .rst_n      (rst_n),
    .ring_rst_n (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Root gate edges
  // ==========================================================================

  int     edges [GROUPS];
  int     total_edges [GROUPS];
  int     edge_errors;
  int     cycle_count;
  longint rise_time;

  for (genvar group = 0; group < GROUPS; group++) begin : g_edge
    always @(posedge group_clock[group]) begin
      edges[group]++;
      total_edges[group]++;
      if ($time != rise_time) begin
        edge_errors++;
        if (edge_errors <= REPORT_LIMIT)
          $display("ERROR: group %0d edge at %0t ps, away from the clk edge at %0t ps",
                   group, $time, rise_time);
      end
    end
  end

  // A cycle with scan_en low clocks every group, a shift cycle one group
  task automatic check_edges(input int expected_group);
    for (int group = 0; group < GROUPS; group++) begin
      int expected;
      expected = (expected_group == ALL_GROUPS || expected_group == group) ? 1 : 0;
      if (edges[group] != expected) begin
        edge_errors++;
        if (edge_errors <= REPORT_LIMIT)
          $display("ERROR: clk cycle %0d: group %0d has %0d edges, expected %0d",
                   cycle_count, group, edges[group], expected);
      end
      edges[group] = 0;
    end
  endtask

  // Inputs change 1 ps after the falling edge, and the latch of every clock
  // gate is open then, so an enable is never sampled in the same step as
  // the edge it controls.
  task automatic clock(input int half, input int expected_group);
    #(half - 1);
    rise_time = $time;
    clk = 1'b1;
    #half;
    clk = 1'b0;
    #1;
    cycle_count++;
    check_edges(expected_group);
  endtask

  // ==========================================================================
  // Chain model
  // ==========================================================================

  // Stage i holds the value seen at its QN, the bit at scan_in inverted
  // i + 1 times. Unknown stages are not compared.
  bit model_value [CHAINS][MAX_LENGTH];
  bit model_known [CHAINS][MAX_LENGTH];
  int compared [CHAINS];
  int compared_after_capture [CHAINS];
  int unpredicted_after_capture [CHAINS];
  int mismatches [CHAINS];
  int mismatch_total;
  int group_edges [GROUPS];
  int rotation;
  bit captured;
  int unsigned random_state;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  task automatic forget_chains();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int stage = 0; stage < MAX_LENGTH; stage++)
        model_known[chain][stage] = 1'b0;
  endtask

  // One shift cycle: compare and drive the chains of the rotation's group
  task automatic shift_cycle();
    for (int chain = rotation * GROUP_CHAINS; chain < (rotation + 1) * GROUP_CHAINS; chain++) begin
      int last;
      bit next;
      last = CHAIN_LENGTH[chain] - 1;

      if (model_known[chain][last]) begin
        compared[chain]++;
        if (captured)
          compared_after_capture[chain]++;
        if (scan_out[chain] !== model_value[chain][last]) begin
          mismatches[chain]++;
          mismatch_total++;
          if (mismatch_total <= REPORT_LIMIT)
            $display("ERROR: scan_out[%0d] is %b before shift edge %0d of group %0d, expected %b",
                     chain, scan_out[chain], group_edges[rotation], rotation,
                     model_value[chain][last]);
        end
      end else if (captured) begin
        unpredicted_after_capture[chain]++;
      end

      next = random_bit();
      scan_in[chain] = next;
      for (int stage = last; stage > 0; stage--) begin
        model_value[chain][stage] = !model_value[chain][stage - 1];
        model_known[chain][stage] = model_known[chain][stage - 1];
      end
      model_value[chain][0] = !next;
      model_known[chain][0] = 1'b1;
    end

    group_edges[rotation]++;
    clock(SHIFT_HALF, rotation);
    rotation = (rotation + 1) % GROUPS;
  endtask

  task automatic shift(input int cycles);
    scan_en = 1'b1;
    repeat (cycles)
      shift_cycle();
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  int seed;
  int pass_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed;
    if (random_state == 0)
      random_state = 1;
    $display("scan_shift: seed %0d, %0d chains, longest %0d", seed, CHAINS, MAX_LENGTH);
    pass_cycles = GROUPS * MAX_LENGTH;

    // Reset with scan_en low sets the rotation counter to 0
    rst_n = 1'b0;
    scan_en = 1'b0;
    repeat (6)
      clock(CAPTURE_HALF, ALL_GROUPS);
    // Two cycles let the counter's reset stages go high before the shift,
    // so only the capture below tests that scan_en masks the reset.
    rst_n = 1'b1;
    repeat (2)
      clock(CAPTURE_HALF, ALL_GROUPS);
    forget_chains();

    // Load, unload while loading, unload
    shift(pass_cycles);
    shift(pass_cycles);
    shift(pass_cycles);

    // Capture with rst_n low, one shift cycle into a rotation. The counter
    // holds at 1 while scan_en is low and ignores its reset while scan_en is
    // high, so the shift after the capture must clock groups 1, 2, 3, 0 in
    // turn. A reset at the capture edge would show as group 0 in place of
    // group 1, and the pipelined rst_n low, which reaches the counter two
    // edges later, as group 0 in place of group 3. The capture is taken at
    // count 1 because at count 2 the second reset would fall on the wrap.
    shift(1);
    scan_en = 1'b0;
    rst_n = 1'b0;
    clock(CAPTURE_HALF, ALL_GROUPS);
    rst_n = 1'b1;
    forget_chains();
    captured = 1'b1;

    // Fresh pattern after the capture, then its unload
    shift(pass_cycles);
    shift(pass_cycles);

    report();
    $finish;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic report();
    int errors;
    int unpredicted;
    errors = edge_errors + mismatch_total;
    unpredicted = 0;

    for (int group = 0; group < GROUPS; group++) begin
      int bits;
      int bits_after;
      int shortest;
      int longest;
      int group_mismatches;
      bits = 0;
      bits_after = 0;
      shortest = MAX_LENGTH;
      longest = 0;
      group_mismatches = 0;
      for (int chain = group * GROUP_CHAINS; chain < (group + 1) * GROUP_CHAINS; chain++) begin
        bits += compared[chain];
        bits_after += compared_after_capture[chain];
        unpredicted += unpredicted_after_capture[chain];
        group_mismatches += mismatches[chain];
        shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
        longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;

        // Both patterns before the capture and the one after it unloaded
        if (compared[chain] - compared_after_capture[chain] < 2 * CHAIN_LENGTH[chain]
            || compared_after_capture[chain] < CHAIN_LENGTH[chain]) begin
          errors++;
          $display("ERROR: chain %0d compared only %0d bits, %0d after the capture",
                   chain, compared[chain], compared_after_capture[chain]);
        end
      end
      $write("scan_shift: group %0d  chains %0d-%0d  length %0d-%0d  edges %0d",
             group, group * GROUP_CHAINS, (group + 1) * GROUP_CHAINS - 1, shortest, longest,
             total_edges[group]);
      $display("  bits compared %0d (%0d after capture)  mismatches %0d",
               bits, bits_after, group_mismatches);
    end

    $display("scan_shift: %0d clk cycles, %0d root gate edge errors", cycle_count, edge_errors);
    $write("scan_shift: capture data is not predicted, ");
    $display("%0d bits unloaded after the capture were not compared", unpredicted);
    if (errors == 0)
      $display("scan_shift: PASS");
    else begin
      $display("scan_shift: FAIL, %0d errors", errors);
      $fatal(1);
    end
  endtask

endmodule
