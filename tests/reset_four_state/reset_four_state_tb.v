// ============================================================================
// reset_four_state_tb.v   Known port controls after reset from all-X
// ============================================================================

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam integer CORES              = 8;
  localparam integer LINE_WIDTH         = 26;
  localparam integer BEAT_WIDTH         = 256;
  localparam integer WORDS              = 8;

  localparam integer RESET_CYCLES       = 8;
  localparam integer RING_RESET_CYCLES  = 2;
  localparam integer SHIFT_RESET_CYCLES = 4;
  localparam integer CHECK_CYCLES       = 200;
  localparam integer SHIFT_BITS         = 8;
  localparam integer ERROR_LIMIT        = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg                          clk           = 1'b0;
  reg                          ring_clk      = 1'b0;
  reg                          rst_n         = 1'b0;
  reg                          ring_rst_n    = 1'b0;
  reg  [CORES-1:0]             fetch_valid   = '0;
  reg  [CORES*LINE_WIDTH-1:0]  fetch_addr    = '0;
  reg  [CORES-1:0]             binv_ready    = '0;
  reg                          axi_arready   = 1'b0;
  reg                          axi_rvalid    = 1'b0;
  reg  [3:0]                   axi_rid       = '0;
  reg  [BEAT_WIDTH-1:0]        axi_rdata     = '0;
  reg  [1:0]                   axi_rresp     = '0;
  reg                          axi_rlast     = 1'b0;
  reg                          ring_in_valid = 1'b0;
  reg  [31:0]                  ring_in_data  = '0;
  reg                          test_mode     = 1'b0;
  reg                          scan_en       = 1'b0;
  reg  [31:0]                  scan_in       = '0;

  wire [CORES-1:0]             fetch_ready;
  wire [CORES-1:0]             fill_valid;
  wire [CORES-1:0]             fill_last;
  wire [CORES*BEAT_WIDTH-1:0]  fill_data;
  wire [CORES*WORDS-1:0]       fill_parity;
  wire [CORES-1:0]             binv_valid;
  wire [CORES*LINE_WIDTH-1:0]  binv_addr;
  wire [CORES-1:0]             binv_all;
  wire                         axi_arvalid;
  wire [3:0]                   axi_arid;
  wire [39:0]                  axi_araddr;
  wire [7:0]                   axi_arlen;
  wire [2:0]                   axi_arsize;
  wire [1:0]                   axi_arburst;
  wire                         axi_arlock;
  wire [3:0]                   axi_arcache;
  wire [2:0]                   axi_arprot;
  wire [3:0]                   axi_arqos;
  wire                         axi_rready;
  wire                         ring_out_valid;
  wire [31:0]                  ring_out_data;
  wire [31:0]                  scan_out;

  l15_icache dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_addr     (fetch_addr),
    .fill_valid     (fill_valid),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .fill_parity    (fill_parity),
    .binv_valid     (binv_valid),
    .binv_ready     (binv_ready),
    .binv_addr      (binv_addr),
    .binv_all       (binv_all),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arqos      (axi_arqos),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.5 clk = ~clk;

  // ring_clk edges sit a quarter of a clk cycle away from every clk edge.
  initial begin
    #0.25;
    forever #5 ring_clk = ~ring_clk;
  end

  // In test mode the ring domain runs on the root gate of group 3.
  wire ring_domain_clk = test_mode ? clk : ring_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  reg [8*16-1:0] scenario;
  reg            check_clk_side   = 1'b0;
  reg            check_ring_side  = 1'b0;
  reg            port_checks      = 1'b1;
  integer        errors           = 0;
  realtime       first_error      = 0.0;
  integer        low_edges        = 0;
  integer        cycles_released  = -1;
  integer        clk_edges        = 0;
  integer        ring_edges       = 0;
  integer        core;

  // Only the offenders of the first failing edge are listed.
  task report(input [8*16-1:0] name, input integer index);
    begin
      if (errors == 0)
        first_error = $realtime;
      if (errors < ERROR_LIMIT && $realtime == first_error) begin
        if (cycles_released < 0)
          $display("FAIL %0s: %0s[%0d] unknown at %0t, during reset",
                   scenario, name, index, $realtime);
        else
          $display("FAIL %0s: %0s[%0d] unknown at %0t, %0d clk cycles after release",
                   scenario, name, index, $realtime, cycles_released);
      end
      errors = errors + 1;
    end
  endtask

  // Sampled at the ungated clk edge, before the registers update
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      low_edges <= low_edges + 1;
    if (cycles_released >= 0)
      cycles_released <= cycles_released + 1;

    if (check_clk_side && port_checks) begin
      clk_edges = clk_edges + 1;
      for (core = 0; core < CORES; core = core + 1) begin
        if ($isunknown(fetch_ready[core]))   report("fetch_ready", core);
        if ($isunknown(fill_valid[core]))    report("fill_valid", core);
        if ($isunknown(fill_last[core]))     report("fill_last", core);
        if ($isunknown(binv_valid[core]))    report("binv_valid", core);
        if ($isunknown(binv_all[core]))      report("binv_all", core);

        if (fill_valid[core] === 1'b1) begin
          if ($isunknown(fill_data[core*BEAT_WIDTH +: BEAT_WIDTH]))
            report("fill_data", core);
          if ($isunknown(fill_parity[core*WORDS +: WORDS]))
            report("fill_parity", core);
        end

        if (binv_valid[core] === 1'b1 && $isunknown(binv_addr[core*LINE_WIDTH +: LINE_WIDTH]))
          report("binv_addr", core);
      end

      if ($isunknown(axi_arvalid)) report("axi_arvalid", 0);
      if ($isunknown(axi_rready))  report("axi_rready", 0);
      if ($isunknown(scan_out))    report("scan_out", 0);

      if (axi_arvalid === 1'b1) begin
        if ($isunknown(axi_arid))    report("axi_arid", 0);
        if ($isunknown(axi_araddr))  report("axi_araddr", 0);
        if ($isunknown(axi_arlen))   report("axi_arlen", 0);
        if ($isunknown(axi_arsize))  report("axi_arsize", 0);
        if ($isunknown(axi_arburst)) report("axi_arburst", 0);
        if ($isunknown(axi_arlock))  report("axi_arlock", 0);
        if ($isunknown(axi_arcache)) report("axi_arcache", 0);
        if ($isunknown(axi_arprot))  report("axi_arprot", 0);
        if ($isunknown(axi_arqos))   report("axi_arqos", 0);
      end
    end

    // The outputs are low from edge e + 2, so they are known from e + 3.
    if (rst_n === 1'b0 && low_edges >= 2)
      check_clk_side <= 1'b1;
  end

  always @(posedge ring_domain_clk) begin
    if (check_ring_side && port_checks) begin
      ring_edges = ring_edges + 1;
      if ($isunknown(ring_out_valid))
        report("ring_out_valid", 0);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report("ring_out_data", 0);
    end

    if (ring_rst_n === 1'b0)
      check_ring_side <= 1'b1;
  end

  // Rotation counter after the reset of the test procedure
  task check_count(input [8*24-1:0] step);
    begin
      if (dut.u_clock_control.count !== 2'd0) begin
        $display("FAIL %0s: rotation count is %b after %0s at %0t",
                 scenario, dut.u_clock_control.count, step, $realtime);
        errors = errors + 1;
      end
    end
  endtask

  task finish_scenario;
    begin
      if (!check_clk_side || !check_ring_side) begin
        $display("FAIL %0s: checks never started", scenario);
        errors = errors + 1;
      end
      if (errors == 0)
        $display("PASS %0s: %0d clk and %0d ring edges checked", scenario, clk_edges, ring_edges);
      else
        $display("FAIL %0s: %0d failed checks", scenario, errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "together";

    if (scenario == "together") begin
      // Both resets low from time 0 and released together
      fork
        repeat (RESET_CYCLES) @(posedge clk);
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      join
      @(negedge clk);
      rst_n           = 1'b1;
      ring_rst_n      = 1'b1;
      cycles_released = 0;

      repeat (CHECK_CYCLES) @(posedge clk);
      #0.1;
      finish_scenario;
    end else if (scenario == "short") begin
      // Both resets low from time 0, rst_n released first
      fork
        begin
          repeat (RESET_CYCLES) @(posedge clk);
          @(negedge clk);
          rst_n           = 1'b1;
          cycles_released = 0;
        end
        begin
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          @(negedge clk);
          ring_rst_n = 1'b1;
        end
      join

      repeat (CHECK_CYCLES - cycles_released) @(posedge clk);
      #0.1;
      finish_scenario;
    end else if (scenario == "shift") begin
      // Test procedure, reset step, with the ring domain on clk
      test_mode = 1'b1;
      repeat (SHIFT_RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n           = 1'b1;
      ring_rst_n      = 1'b1;
      cycles_released = 0;

      repeat (CHECK_CYCLES) @(posedge clk);
      @(negedge clk);
      check_count("reset");

      // Shift of a few scan bits, four clk cycles each
      // The port checks stop here. In shift every register loads its
      // functional input on its own group edge, which the netlist replaces
      // with chain data, so the ports carry no defined values.
      port_checks = 1'b0;
      scan_en     = 1'b1;
      repeat (4 * SHIFT_BITS) @(posedge clk);
      @(negedge clk);
      scan_en = 1'b0;
      check_count("shift");

      repeat (4) @(posedge clk);
      #0.1;
      finish_scenario;
    end else begin
      $display("FAIL %0s: unknown scenario", scenario);
      $finish;
    end
  end

endmodule
