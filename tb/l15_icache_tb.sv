// ============================================================================
// l15_icache_tb.sv   Self-checking testbench of the L1.5 cache
// ============================================================================

module l15_icache_tb;
  import l15_icache_model::*;

  localparam longint PROGRESS_LIMIT  = 4000;
  localparam int     STREAM_SEQUENCE = 10;

  longint max_cycles = 60000;

  // ==========================================================================
  // Clocks, resets and test controls
  // ==========================================================================
  logic        clk         = 0;
  logic        ring_clk    = 0;
  logic        rst_n       = 0;
  logic        ring_rst_n  = 0;
  logic        test_mode   = 0;
  logic        scan_en     = 0;
  logic [31:0] scan_in     = 0;
  logic [31:0] scan_out;
  real         clk_half_ns = 0.5;

  always begin
    #(clk_half_ns * 1ns);
    clk = ~clk;
  end

  // ring_clk runs 0.1% slow of 10 ns from an unrelated phase, so its edges
  // drift across the clk cycle during a run.
  initial begin
    #3.3ns;
    forever begin
      ring_clk = ~ring_clk;
      #5.005ns;
    end
  end

  always @(negedge clk)
    cycle++;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [7:0]        fetch_valid;
  logic [7:0]        fetch_ready;
  logic [8*26-1:0]   fetch_addr;
  logic [7:0]        fill_valid;
  logic [7:0]        fill_last;
  logic [8*256-1:0]  fill_data;
  logic [8*8-1:0]    fill_parity;
  logic [7:0]        binv_valid;
  logic [7:0]        binv_ready;
  logic [8*26-1:0]   binv_addr;
  logic [7:0]        binv_all;
  logic              axi_arvalid;
  logic              axi_arready;
  logic [3:0]        axi_arid;
  logic [39:0]       axi_araddr;
  logic [7:0]        axi_arlen;
  logic [2:0]        axi_arsize;
  logic [1:0]        axi_arburst;
  logic              axi_arlock;
  logic [3:0]        axi_arcache;
  logic [2:0]        axi_arprot;
  logic [3:0]        axi_arqos;
  logic              axi_rvalid;
  logic              axi_rready;
  logic [3:0]        axi_rid;
  logic [255:0]      axi_rdata;
  logic [1:0]        axi_rresp;
  logic              axi_rlast;
  logic              ring_in_valid = 0;
  logic [31:0]       ring_in_data  = 0;
  logic              ring_out_valid;
  logic [31:0]       ring_out_data;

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
  // Cores, L2 and ring
  // ==========================================================================
  for (genvar k = 0; k < CORES; k++) begin : g_core
    core_model u_core (
      .clk         (clk),
      .rst_n       (rst_n),
      .core        (k),
      .fetch_valid (fetch_valid[k]),
      .fetch_ready (fetch_ready[k]),
      .fetch_addr  (fetch_addr[26*k +: 26]),
      .fill_valid  (fill_valid[k]),
      .fill_last   (fill_last[k]),
      .fill_data   (fill_data[256*k +: 256]),
      .fill_parity (fill_parity[8*k +: 8]),
      .binv_valid  (binv_valid[k]),
      .binv_ready  (binv_ready[k]),
      .binv_addr   (binv_addr[26*k +: 26]),
      .binv_all    (binv_all[k])
    );
  end

  l2_slave u_l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arqos   (axi_arqos),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ring_monitor u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Ring driver: sequence flits first, pass-through background flits
  // otherwise. A flit queued during a ring reset goes out in the first cycle
  // after it. Entries of ring_burst, {valid, flit}, leave one per cycle.
  logic [32:0] ring_burst [$];

  function automatic logic [31:0] background_flit();
    logic [31:0] flit;
    flit = random(STREAM_RING);
    flit[19:16] = 4'b0000;
    case (below(STREAM_RING, 3))
      0: flit[31:30] = 2'b00;
      1: flit[31:30] = 2'b11;
      default: begin
        flit[31:30] = chance(STREAM_RING, 50) ? 2'b01 : 2'b10;
        if (flit[29:24] == 0)
          flit[29:24] = 6'd1;
      end
    endcase
    return flit;
  endfunction

  always @(posedge ring_clk) begin
    logic [32:0] burst_entry;
    if (ring_reset_cycles > 0) begin
      ring_reset_cycles--;
      ring_rst_n    <= 0;
      ring_in_valid <= ring_background && chance(STREAM_RING, 50);
      ring_in_data  <= background_flit();
    end else begin
      ring_rst_n <= 1;
      if (ring_burst.size() > 0) begin
        burst_entry = ring_burst.pop_front();
        ring_in_valid <= burst_entry[32];
        ring_in_data  <= burst_entry[31:0];
      end else if (ring_flit_pending) begin
        ring_flit_pending = 0;
        ring_in_valid <= 1;
        ring_in_data  <= ring_flit;
      end else if (ring_background && chance(STREAM_RING, 30)) begin
        ring_in_valid <= 1;
        ring_in_data  <= background_flit();
      end else begin
        ring_in_valid <= 0;
      end
    end
  end

  // ==========================================================================
  // Watchdog, progress and failure
  // ==========================================================================
  longint last_progress    = 0;
  longint fetch_wait_limit = 0;
  longint longest_wait     = 0;
  int     last_fills       = 0;
  int     beat_count       = 0;
  bit     count_beats      = 0;
  line_t  binv_lines [CORES][$];

  always @(posedge clk) begin
    if (checking) begin
      if (total_fills() != last_fills || quiet()) begin
        last_fills    = total_fills();
        last_progress = cycle;
      end
      if (cycle - last_progress > PROGRESS_LIMIT)
        fail($sformatf("no fill for %0d cycles with fetches outstanding", PROGRESS_LIMIT));
      if (fetch_wait_limit > 0)
        for (int k = 0; k < CORES; k++)
          if (outstanding[k].size() > 0) begin
            longint waited;
            waited = cycle - outstanding[k][0].accepted;
            if (waited > longest_wait)
              longest_wait = waited;
            if (waited > fetch_wait_limit)
              fail($sformatf("core %0d fetch of line %h accepted at cycle %0d still unanswered after %0d cycles",
                             k, outstanding[k][0].line, outstanding[k][0].accepted, fetch_wait_limit));
          end
      if (count_beats)
        beat_count += $countones(fill_valid);
      for (int k = 0; k < CORES; k++)
        if (binv_valid[k] && binv_ready[k] && !binv_all[k])
          binv_lines[k].push_back(binv_addr[26*k +: 26]);
    end
    if (cycle > max_cycles)
      fail("watchdog: run did not finish");
    if (failed) begin
      print_summary();
      $display("BENCH FAIL %s", first_failure);
      $finish;
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  function automatic line_t line_of(logic [17:0] tag, logic [5:0] set, logic [1:0] bank);
    return {tag, set, bank};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_access(input bit write, input logic [3:0] register, input logic [15:0] data,
                             output logic [15:0] value);
    int waited;
    while (ring_flit_pending)
      @(posedge ring_clk);
    ring_responses.delete();
    ring_flit         = {write ? 2'b10 : 2'b01, 6'd0, register, 4'b0000, data};
    ring_flit_pending = 1;
    waited = 0;
    while (ring_responses.size() == 0 && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_responses.size() == 0) begin
      fail($sformatf("no ring response to a request for register %0d", register));
      value = 0;
    end else begin
      value = ring_responses.pop_front()[15:0];
    end
  endtask

  task automatic ring_write(input logic [3:0] register, input logic [15:0] data);
    logic [15:0] value;
    ring_access(1, register, data, value);
  endtask

  task automatic ring_read(input logic [3:0] register, output logic [15:0] value);
    ring_access(0, register, 16'h0000, value);
  endtask

  // Two CONTROL writes with the given number of idle ring cycles between
  // them. Their responses leave the node the same distance apart.
  task automatic ring_write_pair(input logic [15:0] data, input int gap);
    logic [31:0] flit;
    int          stamps [$];
    int          waited;

    while (ring_flit_pending || ring_burst.size() > 0)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_responses.delete();
    flit = {2'b10, 6'd0, 4'd2, 4'b0000, data};
    ring_burst.push_back({1'b1, flit});
    repeat (gap)
      ring_burst.push_back({1'b0, 32'h0});
    ring_burst.push_back({1'b1, flit});

    waited = 0;
    while (stamps.size() < 2 && waited < 20 + gap) begin
      @(negedge ring_clk);
      waited++;
      while (stamps.size() < ring_responses.size())
        stamps.push_back(waited);
    end
    if (stamps.size() < 2)
      fail($sformatf("%0d responses to two CONTROL writes %0d ring cycles apart", stamps.size(), gap + 1));
    else if (stamps[1] - stamps[0] != gap + 1)
      fail($sformatf("bench timing, CONTROL write responses %0d ring cycles apart, expected %0d",
                     stamps[1] - stamps[0], gap + 1));
    ring_responses.delete();
  endtask

  // Reads a register until the masked value matches, over at most the given
  // number of reads.
  task automatic ring_poll(input logic [3:0] register, input logic [15:0] mask, input logic [15:0] expected,
                           input int reads, input string what);
    logic [15:0] value;
    for (int i = 0; i < reads; i++) begin
      ring_read(register, value);
      if ((value & mask) == expected)
        return;
      repeat (5) @(posedge ring_clk);
    end
    fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, register, value, expected, mask));
  endtask

  // The sequence drives ports at the falling edge, away from the sampling edge.
  task automatic ring_wait(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic pulse_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    expect_reset_clearing();
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    barriers.push_back(cycle);
  endtask

  task automatic wait_clearing(int limit);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      for (int k = 0; k < CORES; k++)
        if (expected_clearing[k] > 0)
          done = 0;
      if (done)
        return;
      if (waited >= limit) begin
        fail("binv_all did not reach every core");
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_binv_all(logic [7:0] cores, int count, int limit);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      for (int k = 0; k < CORES; k++)
        if (cores[k] && binv_all_count[k] < count)
          done = 0;
      if (done)
        return;
      if (waited >= limit) begin
        fail($sformatf("binv_all number %0d did not reach cores %b", count, cores));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_binv_on_port(int core, line_t line, int limit, string step);
    int waited;
    waited = 0;
    while (!(binv_valid[core] && !binv_all[core] && binv_addr[26*core +: 26] == line)) begin
      if (waited >= limit) begin
        fail($sformatf("%s: binv of line %h not on the port of core %0d within %0d cycles", step, line, core, limit));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_quiet(int limit);
    int calm;
    int waited;
    calm   = 0;
    waited = 0;
    while (calm < 20) begin
      @(posedge clk);
      waited++;
      if (quiet() && binv_valid == 0)
        calm++;
      else
        calm = 0;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_cores_done(logic [7:0] cores, int limit);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      for (int k = 0; k < CORES; k++)
        if (cores[k] && (outstanding[k].size() > 0 || work[k].size() > 0 || second_beat_due[k] || requesting[k]))
          done = 0;
      if (done)
        return;
      if (waited >= limit) begin
        fail($sformatf("cores %b did not finish their fetches", cores));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic fetch_and_settle(int core, line_t line);
    push_work(core, line, 0);
    wait_cores_done(8'(1 << core), 3000);
    wait_quiet(3000);
  endtask

  // Fetches of one core accepted at consecutive edges, then one more fetch
  // 40 cycles after the first.
  task automatic fetch_back_to_back(int core, line_t lines [$], line_t later, string step);
    int     accepted;
    int     seen;
    int     waited;
    longint edges [$];

    accepted = fetch_count[core];
    seen     = accepted;
    foreach (lines[i])
      push_work(core, lines[i], 0);
    push_work(core, later, cycle + 40);

    waited = 0;
    while (fetch_count[core] < accepted + lines.size() && waited < 200) begin
      @(negedge clk);
      waited++;
      if (fetch_count[core] != seen) begin
        edges.push_back(cycle);
        seen = fetch_count[core];
      end
    end
    if (edges.size() != lines.size() || edges[$] - edges[0] != lines.size() - 1)
      fail($sformatf("%s: bench timing, %0d fetches of core %0d were not accepted at consecutive edges",
                     step, lines.size(), core));
    wait_cores_done(8'(1 << core), 1500);
  endtask

  function automatic int reads_of(line_t line);
    return line_refills.exists(line) ? line_refills[line].size() : 0;
  endfunction

  task automatic wait_read(line_t line, int limit);
    int waited;
    waited = 0;
    while (reads_of(line) == 0) begin
      if (waited >= limit) begin
        fail($sformatf("no read of line %h within %0d cycles", line, limit));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic void expect_reads(line_t line, int count, string step);
    if (reads_of(line) != count)
      fail($sformatf("%s: line %h read %0d times from L2, expected %0d", step, line, reads_of(line), count));
  endfunction

  // The single-line back-invalidations a core has accepted so far name the
  // lines evicted from its L0, in order.
  function automatic void expect_binvs(int core, line_t lines [$], string step);
    string seen;
    string wanted;
    bit    same;
    seen   = "";
    wanted = "";
    same   = binv_lines[core].size() == lines.size();
    foreach (binv_lines[core][i]) begin
      seen = {seen, $sformatf(" %h", binv_lines[core][i])};
      if (same && binv_lines[core][i] != lines[i])
        same = 0;
    end
    foreach (lines[i])
      wanted = {wanted, $sformatf(" %h", lines[i])};
    if (!same)
      fail($sformatf("%s: core %0d accepted binv of {%s }, expected {%s }", step, core, seen, wanted));
  endfunction

  task automatic set_pool(logic [7:0] cores);
    for (int k = 0; k < CORES; k++)
      pool_enable[k] = cores[k];
  endtask

  function automatic void build_pool(logic [3:0] banks, int sets [$], int tags [$]);
    pool.delete();
    foreach (sets[s])
      foreach (tags[t])
        for (int b = 0; b < BANKS; b++)
          if (banks[b])
            pool.push_back(line_of(18'(tags[t]), 6'(sets[s]), 2'(b)));
  endfunction

  task automatic start_up(logic [7:0] base);
    pulse_reset(8);
    ring_write(4'd1, {8'h00, base});
    wait_clearing(2000);
    ring_wait(20);
  endtask

  task automatic sweep();
    set_pool(8'h00);
    snoop_percent = 0;
    for (int k = 0; k < CORES; k++)
      binv_policy[k] = BINV_READY;
    wait_quiet(8000);
    sweep_active = 1;
    load_sweep();
    wait_quiet(8000);
    sweep_active = 0;
  endtask

  task automatic finish_run();
    wait_cycles(10);
    final_checks();
    print_summary();
    $display("FIGURE cycles %0d", cycle);
    if (failed) begin
      $display("BENCH FAIL %s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Directed phases
  // ==========================================================================

  // Victim choice in set 50 of one bank, seen from the back-invalidations
  // and reads that each eviction causes. Core 4 takes lines a to d, cores 0
  // to 2 miss on e to g, and every other core stays idle. Odd banks hit b
  // instead of a, so e and f take the opposite ways there.
  task automatic check_victims(int bank);
    line_t line_a;
    line_t line_b;
    line_t kept;
    line_t dropped;
    line_t line_c;
    line_t line_d;
    line_t line_e;
    line_t line_f;
    line_t line_g;
    int    read_e;
    int    read_f;
    int    read_g;
    string step;

    line_a  = line_of(18'h00A01, 6'd50, 2'(bank));
    line_b  = line_of(18'h00A02, 6'd50, 2'(bank));
    line_c  = line_of(18'h00A03, 6'd50, 2'(bank));
    line_d  = line_of(18'h00A04, 6'd50, 2'(bank));
    line_e  = line_of(18'h00A05, 6'd50, 2'(bank));
    line_f  = line_of(18'h00A06, 6'd50, 2'(bank));
    line_g  = line_of(18'h00A07, 6'd50, 2'(bank));
    kept    = bank % 2 == 1 ? line_b : line_a;
    dropped = bank % 2 == 1 ? line_a : line_b;
    step    = $sformatf("victim in bank %0d", bank);
    l2_latency_min = 6;
    l2_latency_max = 12;
    wait_quiet(3000);
    for (int k = 0; k < CORES; k++)
      binv_lines[k].delete();

    // an invalid way goes before a valid one
    fetch_and_settle(4, line_a);
    fetch_and_settle(4, line_b);
    expect_binvs(4, '{}, {step, ", second line of an empty set"});

    // a hit turns the LRU bit away from its way
    fetch_and_settle(4, kept);
    expect_reads(kept, 1, {step, ", hit on a full set"});
    fetch_and_settle(4, line_c);
    expect_binvs(4, '{dropped}, {step, ", miss after a hit on the other way"});

    // so does an install
    fetch_and_settle(4, line_d);
    expect_binvs(4, '{dropped, kept}, {step, ", miss after an install"});
    fetch_and_settle(4, line_c);
    expect_reads(line_c, 1, {step, ", hit after two installs"});

    // A way reserved by an open refill is passed over, and a miss that finds
    // both ways reserved is retried until the first install. The slow L2
    // keeps the refills of e and f open while f and g compare, and their
    // installs 60 cycles apart.
    l2_latency_min = 150;
    l2_latency_max = 150;
    push_work(0, line_e, 0);
    wait_read(line_e, 200);
    wait_cycles(60);
    push_work(1, line_f, 0);
    wait_read(line_f, 200);
    wait_cycles(10);
    push_work(2, line_g, 0);
    wait_cores_done(8'h07, 3000);
    wait_quiet(3000);
    expect_binvs(4, '{dropped, kept, line_d, line_c}, {step, ", misses beside an open refill"});
    expect_binvs(0, '{line_e}, {step, ", miss with both ways reserved"});
    expect_binvs(1, '{}, {step, ", miss with both ways reserved"});
    expect_binvs(2, '{}, {step, ", miss with both ways reserved"});
    expect_reads(line_g, 1, {step, ", miss with both ways reserved"});
    if (reads_of(line_e) == 1 && reads_of(line_f) == 1 && reads_of(line_g) == 1) begin
      read_e = line_refills[line_e][0];
      read_f = line_refills[line_f][0];
      read_g = line_refills[line_g][0];
      if (refills[read_f].ar_time > refills[read_e].r_time)
        fail($sformatf("%s: bench timing, the read of f came after the refill of e", step));
      if (refills[read_g].ar_time < refills[read_e].r_time || refills[read_g].ar_time > refills[read_f].r_time)
        fail($sformatf("%s: read of g at cycle %0d, expected between the refills of e (cycle %0d) and f (cycle %0d)",
                       step, refills[read_g].ar_time, refills[read_e].r_time, refills[read_f].r_time));
    end

    // f and g stay
    l2_latency_min = 6;
    l2_latency_max = 12;
    fetch_and_settle(5, line_f);
    fetch_and_settle(5, line_g);
    expect_reads(line_f, 1, {step, ", hit after the open refills"});
    expect_reads(line_g, 1, {step, ", hit after the open refills"});
  endtask

  // Three-edge rst_n pulses, the shortest that the interface allows, while
  // one bank streams hits to seven cores. The pulse is first sampled low at
  // the given edge after the fetch handshakes, so the units enter reset with
  // grants and beats of the hits in flight. The L2 is idle at the pulse.
  task automatic check_short_resets();
    l2_latency_min = 6;
    l2_latency_max = 12;
    for (int bank = 0; bank < BANKS; bank++)
      for (int offset = 2; offset <= 5; offset++) begin
        line_t line;
        int    accepted;

        line = line_of(18'h2B000 + 18'(offset), 6'd44, 2'(bank));
        fetch_and_settle(0, line);
        accepted = fetch_count[1];
        for (int k = 1; k < CORES; k++)
          push_work(k, line, cycle + 2);
        while (fetch_count[1] == accepted)
          @(negedge clk);

        repeat (offset - 1)
          @(negedge clk);
        rst_n = 0;
        expect_reset_clearing();
        repeat (3)
          @(negedge clk);
        rst_n = 1;
        @(posedge clk);
        barriers.push_back(cycle);
        wait_clearing(2000);
        wait_quiet(2000);
      end
  endtask

  // Injections into all four banks in every round, each found by a lookup,
  // until every count has saturated. The counts start at the given values.
  task automatic count_parity_errors(int rounds, logic [7:0] start [BANKS]);
    for (int round = 1; round <= rounds; round++) begin
      line_t lines [BANKS];

      ring_write(4'd2, 16'h00F0);
      for (int b = 0; b < BANKS; b++) begin
        lines[b] = line_of(18'h00300 + 18'(round), 6'd30, 2'(b));
        push_work(b, lines[b], 0);
      end
      wait_cores_done(8'h0F, 3000);
      for (int b = 0; b < BANKS; b++)
        push_work(4 + b, lines[b], 0);
      wait_cores_done(8'hF0, 3000);
      ring_poll(4'd2, 16'h00F0, 16'h0000, 8, $sformatf("injection pending after round %0d", round));

      if (round inside {3, 4, 5, 8, 100, 255, rounds}) begin
        logic [7:0] count [BANKS];
        for (int b = 0; b < BANKS; b++)
          count[b] = 8'(start[b] + round > 255 ? 255 : start[b] + round);
        ring_wait(17);
        ring_poll(4'd3, 16'hFFFF, {count[1], count[0]}, 1, $sformatf("parity counts of banks 0 and 1 after round %0d", round));
        ring_poll(4'd4, 16'hFFFF, {count[3], count[2]}, 1, $sformatf("parity counts of banks 2 and 3 after round %0d", round));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained workload
  task automatic run_workload();
    line_t   lines [CORES][$];
    line_t   probe;
    longint  window_start;
    real     window_start_ns;
    real     bytes_per_cycle;
    int      refills_before;

    l2_latency_min = 8;
    l2_latency_max = 24;
    start_up(8'h3C);

    for (int k = 0; k < CORES; k++)
      for (int i = 0; i < 32; i++)
        lines[k].push_back(line_of(18'h00C35, 6'(k * 8 + i / 4), 2'((k + i) % 4)));

    // warm the cache
    for (int k = 0; k < CORES; k++)
      foreach (lines[k][i])
        push_work(k, lines[k][i], 0);
    wait_quiet(8000);

    // hits only, every bank busy
    for (int k = 0; k < CORES; k++)
      for (int pass = 0; pass < 10; pass++)
        foreach (lines[k][i])
          push_work(k, lines[k][i], 0);
    wait_cycles(100);
    beat_count   = 0;
    count_beats  = 1;
    window_start = cycle;
    wait_cycles(1000);
    count_beats = 0;
    bytes_per_cycle = real'(beat_count) * 32.0 / real'(cycle - window_start);
    $display("FIGURE fill_bytes_per_cycle %0.1f", bytes_per_cycle);
    wait_quiet(8000);

    // hits and refills on every bank, for power
    pool.delete();
    for (int k = 0; k < CORES; k++)
      foreach (lines[k][i]) begin
        pool.push_back(lines[k][i]);
        if (i % 2 == 0)
          pool.push_back(line_of(18'h00D00 + 18'(i % 4), lines[k][i][7:2], lines[k][i][1:0]));
      end
    issue_percent   = 100;
    refetch_percent = 100;
    window_start_ns = $realtime / 1ns;
    set_pool(8'hFF);
    wait_cycles(2000);
    set_pool(8'h00);
    $display("FIGURE power_window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE power_window_end_ns %0d", longint'($realtime / 1ns));
    wait_quiet(8000);

    // hits only, each next line in a random bank
    refills_before = refill_count;
    for (int k = 0; k < CORES; k++)
      for (int i = 0; i < 400; i++) begin
        int set;
        int bank;
        set  = k * 8 + below(STREAM_SEQUENCE, 8);
        bank = below(STREAM_SEQUENCE, BANKS);
        push_work(k, line_of(18'h00C35, 6'(set), 2'(bank)), 0);
      end
    wait_cycles(100);
    beat_count   = 0;
    count_beats  = 1;
    window_start = cycle;
    wait_cycles(1000);
    count_beats = 0;
    for (int k = 0; k < CORES; k++)
      if (work[k].size() == 0)
        fail($sformatf("bench timing, core %0d ran out of fetches in the contention window", k));
    bytes_per_cycle = real'(beat_count) * 32.0 / real'(cycle - window_start);
    $display("FIGURE fill_bytes_per_cycle_contention %0.1f", bytes_per_cycle);
    if (bytes_per_cycle <= 0.0 || bytes_per_cycle > 128.0)
      fail($sformatf("%0.1f bytes per cycle under bank conflicts, expected above 0 and at most 128",
                     bytes_per_cycle));
    wait_quiet(8000);
    if (refill_count != refills_before)
      fail($sformatf("%0d reads from L2 while every fetched line was resident", refill_count - refills_before));

    // one uncontended hit
    probe = line_of(18'h00E00, 6'd63, 2'd1);
    push_work(1, probe, 0);
    wait_quiet(2000);
    push_work(0, probe, 0);
    wait_quiet(2000);
    $display("FIGURE hit_latency_cycles %0d", last_latency[0]);
    if (last_latency[0] != HIT_LATENCY)
      fail($sformatf("hit latency %0d cycles, specified %0d", last_latency[0], HIT_LATENCY));

    sweep();
    finish_run();
  endtask

  // Random traffic with collisions on lines and sets
  task automatic run_random(int seed);
    if (seed % 2 == 1) begin
      build_pool(4'hF, '{5, 6, 7, 20}, '{1, 2, 3, 4, 5, 6});
      l2_latency_min     = 4;
      l2_latency_max     = 40;
      l2_arready_percent = 80;
      l2_reorder         = 1;
      for (int k = 4; k < CORES; k++)
        binv_policy[k] = BINV_RANDOM;
    end else begin
      // Sets and tags that drive every line address bit both ways
      build_pool(4'hF, '{22, 41}, '{'h00001, 'h3FFFE, 'h2AAAA, 'h15555, 'h0F0F0});
      l2_latency_min     = 2;
      l2_latency_max     = 60;
      l2_arready_percent = 60;
      l2_reorder         = 1;
      l2_interleave      = 1;
      for (int k = 0; k < CORES; k++)
        binv_policy[k] = BINV_RANDOM;
    end
    start_up(8'hA7);
    issue_percent   = 50;
    refetch_percent = 15;
    snoop_percent   = 40;
    set_pool(8'hFF);
    wait_cycles(20000);
    sweep();
    finish_run();
  endtask

  // rst_n alone in mid-traffic
  task automatic run_reset();
    int    bank;
    int    open_before;
    line_t first;

    build_pool(4'hF, '{5, 6, 7, 20}, '{1, 2, 3, 4, 5});
    l2_latency_min     = 30;
    l2_latency_max     = 80;
    l2_arready_percent = 90;
    l2_reorder         = 1;
    start_up(8'hC3);
    issue_percent   = 50;
    refetch_percent = 10;
    set_pool(8'hFF);
    wait_cycles(1500);

    bank = -1;
    while (bank < 0) begin
      @(posedge clk);
      for (int b = 0; b < BANKS; b++)
        if (open_refills_in_bank(b) > 0)
          bank = b;
    end
    set_pool(8'h00);
    for (int k = 0; k < CORES; k++)
      work[k].delete();

    first       = line_of(18'h3FF00, 6'd33, 2'(bank));
    open_before = open_refills_in_bank(bank);
    @(negedge clk);
    rst_n = 0;
    expect_reset_clearing();
    @(posedge clk);
    push_work(2, first, 0);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n               = 1;
    strict_base_next_ar = 1;
    first_ar_seen       = 0;
    @(posedge clk);
    barriers.push_back(cycle);

    $display("note: rst_n asserted with %0d refills open in bank %0d", open_before, bank);
    wait_cores_done(8'h04, 3000);
    $display("note: first read after rst_n: ARID %h, code base %h", first_ar_id, first_ar_base);
    if (!first_ar_seen)
      fail("no AXI read after the reset");
    else if (first_ar_id != {2'(bank), 2'b00})
      fail($sformatf("first read after the reset used ARID %h, expected %h, which was open before it",
                     first_ar_id, {2'(bank), 2'b00}));
    wait_clearing(3000);
    ring_poll(4'd1, 16'hFFFF, 16'h00C3, 1, "CODE_BASE kept across rst_n");
    ring_poll(4'd3, 16'hFFFF, 16'h0000, 1, "parity counts after rst_n");

    set_pool(8'hFF);
    wait_cycles(1500);
    set_pool(8'h00);
    wait_quiet(8000);
    check_short_resets();
    sweep();
    finish_run();
  endtask

  // ring_rst_n alone in mid-traffic
  task automatic run_ring_reset();
    logic [15:0] value;

    build_pool(4'hF, '{5, 6, 7, 20}, '{1, 2, 3, 4, 5});
    l2_latency_min     = 6;
    l2_latency_max     = 30;
    l2_arready_percent = 90;
    start_up(8'h77);
    ring_background = 1;
    issue_percent   = 50;
    set_pool(8'hFF);
    wait_cycles(1000);

    while (ring_flit_pending)
      @(posedge ring_clk);
    ring_responses.delete();
    ring_reset_cycles = 3;
    ring_flit         = {2'b01, 6'd0, 4'd1, 4'b0000, 16'h0000};
    ring_flit_pending = 1;
    repeat (8) @(posedge ring_clk);
    if (ring_responses.size() == 0)
      fail("no response to the read in the first ring cycle after ring_rst_n");
    else if (ring_responses[0][15:0] != 16'h0000)
      fail($sformatf("CODE_BASE reads %h after ring_rst_n", ring_responses[0][15:0]));

    wait_cycles(2500);
    ring_poll(4'd3, 16'hFFFF, 16'h0000, 1, "parity counts after ring_rst_n");
    ring_poll(4'd4, 16'hFFFF, 16'h0000, 1, "parity counts after ring_rst_n");
    ring_write(4'd1, 16'h0021);
    wait_cycles(1500);
    ring_background = 0;
    sweep();
    finish_run();
  endtask

  // Invalidate-all and a code base change under traffic
  task automatic run_inv_all();
    build_pool(4'hF, '{5, 6, 7, 20, 33}, '{1, 2, 3, 4});
    l2_latency_min     = 10;
    l2_latency_max     = 50;
    l2_arready_percent = 80;
    l2_reorder         = 1;
    start_up(8'h11);
    issue_percent   = 60;
    refetch_percent = 10;
    binv_policy[6]  = BINV_RANDOM;
    set_pool(8'hFF);
    wait_cycles(800);
    ring_write(4'd1, 16'h0022);
    wait_cycles(400);

    expect_clearing_all();
    ring_write(4'd2, 16'h0001);
    ring_poll(4'd2, 16'h0001, 16'h0001, 1, "invalidate-all busy after the write");
    wait_clearing(4000);
    ring_wait(17);
    ring_poll(4'd2, 16'h0001, 16'h0000, 1, "invalidate-all busy 16 ring cycles after binv_all");
    wait_cycles(1500);

    // a start written while busy is held, and a third merges with it
    for (int k = 0; k < CORES; k++)
      binv_policy[k] = BINV_RANDOM;
    expect_clearing_all();
    expect_clearing_all();
    ring_write(4'd2, 16'h0001);
    ring_write(4'd2, 16'h0001);
    ring_write(4'd2, 16'h0001);
    wait_clearing(8000);
    ring_wait(17);
    ring_poll(4'd2, 16'h0001, 16'h0000, 1, "invalidate-all busy 16 ring cycles after binv_all");
    wait_cycles(1000);
    sweep();
    finish_run();
  endtask

  // AXI error responses, reordering and interleaving
  task automatic run_axi_error();
    build_pool(4'hF, '{3, 4, 40}, '{1, 2, 3, 4, 5});
    l2_latency_min     = 4;
    l2_latency_max     = 40;
    l2_arready_percent = 70;
    l2_error_percent   = 20;
    l2_exokay_percent  = 10;
    l2_gap_percent     = 10;
    l2_reorder         = 1;
    l2_interleave      = 1;
    start_up(8'h5E);
    issue_percent   = 50;
    refetch_percent = 10;
    snoop_percent   = 20;
    set_pool(8'hFF);
    wait_cycles(15000);
    sweep();
    if (error_fill_count == 0)
      fail("no fill after an AXI error");
    finish_run();
  endtask

  // Tag parity error while one core's back-invalidation queue is full
  task automatic run_parity();
    line_t line_d;
    bit    seen [BANKS];

    max_cycles     = 200000;
    l2_latency_min = 6;
    l2_latency_max = 20;
    start_up(8'h5A);

    // core 5 holds both ways of set 10 in every bank
    for (int b = 0; b < BANKS; b++) begin
      push_work(5, line_of(18'h00100, 6'd10, 2'(b)), 0);
      push_work(5, line_of(18'h00101, 6'd10, 2'(b)), 0);
    end
    wait_quiet(3000);

    // other cores evict one of them in each bank
    binv_policy[5] = BINV_HOLD;
    binv_lines[5].delete();
    push_work(0, line_of(18'h00102, 6'd10, 2'd0), 0);
    push_work(0, line_of(18'h00102, 6'd10, 2'd1), 0);
    push_work(1, line_of(18'h00102, 6'd10, 2'd2), 0);
    push_work(1, line_of(18'h00102, 6'd10, 2'd3), 0);
    wait_cores_done(8'h03, 3000);
    wait_cycles(50);

    // Core 7 also holds binv_ready low, with nothing queued, so the first
    // parity error leaves a binv_all on its port and the second must send
    // another one after it.
    binv_policy[7] = BINV_HOLD;
    for (int k = 0; k < CORES; k++)
      parity_window[k] = 1;

    // inject into bank 0, install a line there, look it up again
    ring_write(4'd2, 16'h0010);
    ring_poll(4'd2, 16'h0010, 16'h0010, 1, "injection pending after the write");
    line_d = line_of(18'h00200, 6'd20, 2'd0);
    push_work(2, line_d, 0);
    wait_cores_done(8'h04, 3000);
    ring_wait(17);
    ring_poll(4'd2, 16'h0010, 16'h0000, 1, "injection pending 16 ring cycles after the install");
    push_work(3, line_d, 0);
    wait_cores_done(8'h08, 3000);
    ring_wait(17);
    ring_poll(4'd3, 16'hFFFF, 16'h0001, 1, "parity count of bank 0 16 ring cycles after the lookup");
    ring_poll(4'd4, 16'hFFFF, 16'h0000, 1, "parity counts of banks 2 and 3");
    wait_binv_all(8'h5F, 2, 3000);
    if (!(binv_valid[7] && binv_all[7]))
      fail("core 7 shows no binv_all on its port after the parity error");

    // a second injection, into bank 3, counts in the upper register
    ring_write(4'd2, 16'h0080);
    ring_poll(4'd2, 16'h0080, 16'h0080, 1, "injection pending after the write");
    push_work(4, line_of(18'h00200, 6'd20, 2'd3), 0);
    wait_cores_done(8'h10, 3000);
    ring_wait(17);
    ring_poll(4'd2, 16'h0080, 16'h0000, 1, "injection pending 16 ring cycles after the install");
    push_work(6, line_of(18'h00200, 6'd20, 2'd3), 0);
    wait_cores_done(8'h40, 3000);
    ring_wait(17);
    ring_poll(4'd4, 16'hFFFF, 16'h0100, 1, "parity count of bank 3 16 ring cycles after the lookup");
    ring_poll(4'd3, 16'hFFFF, 16'h0001, 1, "parity counts of banks 0 and 1");
    wait_binv_all(8'h5F, 3, 3000);

    // release both: every queued binv and the binv_alls must arrive
    binv_policy[5] = BINV_READY;
    binv_policy[7] = BINV_READY;
    wait_quiet(3000);
    $display("note: after release core 5 received %0d binv_all, core 7 %0d", binv_all_count[5] - 1, binv_all_count[7] - 1);
    if (binv_all_count[5] < 2)
      fail("core 5 did not receive binv_all after the parity errors");
    if (binv_all_count[7] != 3)
      fail($sformatf("core 7 received %0d binv_all after two parity errors, expected 2", binv_all_count[7] - 1));
    foreach (binv_lines[5][i])
      if (binv_lines[5][i][7:2] == 6'd10)
        seen[binv_lines[5][i][1:0]] = 1;
    for (int b = 0; b < BANKS; b++)
      if (!seen[b])
        fail($sformatf("core 5 never received the binv of its line in bank %0d set 10", b));

    // single errors in banks 1 and 2, each followed by binv_all to all cores
    for (int b = 1; b <= 2; b++) begin
      int    alls [CORES];
      line_t line;

      for (int k = 0; k < CORES; k++)
        alls[k] = binv_all_count[k];
      ring_write(4'd2, 16'(1 << (4 + b)));
      line = line_of(18'h00200, 6'd20, 2'(b));
      push_work(2, line, 0);
      wait_cores_done(8'h04, 3000);
      ring_wait(17);
      ring_poll(4'd2, 16'h00F0, 16'h0000, 1, $sformatf("injection of bank %0d pending after the install", b));
      push_work(3, line, 0);
      wait_cores_done(8'h08, 3000);
      for (int k = 0; k < CORES; k++)
        wait_binv_all(8'(1 << k), alls[k] + 1, 3000);
      ring_wait(17);
      ring_poll(4'(b < 2 ? 3 : 4), 16'hFFFF, 16'h0101, 1, $sformatf("parity count of bank %0d after the lookup", b));
    end

    // every count up to saturation
    count_parity_errors(256, '{8'd1, 8'd1, 8'd1, 8'd1});

    build_pool(4'hF, '{10, 20}, '{1, 2, 3});
    issue_percent = 40;
    set_pool(8'hFF);
    wait_cycles(1000);
    sweep();
    ring_poll(4'd3, 16'hFFFF, 16'hFFFF, 1, "parity counts of banks 0 and 1 at the end");
    ring_poll(4'd4, 16'hFFFF, 16'hFFFF, 1, "parity counts of banks 2 and 3 at the end");
    finish_run();
  endtask

  // One core holds binv_ready low while others evict its lines
  task automatic run_binv_hold();
    int    progressing [$];
    int    fills_before [CORES];
    line_t probe;

    start_up(8'h4B);
    for (int bank = 0; bank < BANKS; bank++)
      check_victims(bank);

    l2_latency_min = 6;
    l2_latency_max = 30;
    for (int s = 0; s < 4; s++) begin
      push_work(3, line_of(18'h00011, 6'(s), 2'd0), 0);
      push_work(3, line_of(18'h00012, 6'(s), 2'd0), 0);
    end
    for (int s = 40; s < 48; s++)
      push_work(6, line_of(18'h00011, 6'(s), 2'd0), 0);
    wait_quiet(3000);

    binv_policy[3] = BINV_HOLD;
    for (int s = 0; s < 4; s++) begin
      push_work(0, line_of(18'h00013, 6'(s), 2'd0), 0);
      push_work(1, line_of(18'h00014, 6'(s), 2'd0), 0);
    end
    build_pool(4'hE, '{32, 33, 34, 35, 36, 37, 38, 39}, '{1, 2, 3});
    for (int s = 40; s < 48; s++)
      pool.push_back(line_of(18'h00011, 6'(s), 2'd0));
    progressing = '{2, 4, 5, 6, 7};
    foreach (progressing[i])
      pool_enable[progressing[i]] = 1;
    issue_percent   = 60;
    refetch_percent = 30;
    for (int k = 0; k < CORES; k++)
      fills_before[k] = fill_count[k];
    wait_cycles(1500);
    foreach (progressing[i])
      if (fill_count[progressing[i]] - fills_before[progressing[i]] < 30)
        fail($sformatf("core %0d completed %0d fetches while core 3 held binv_ready low",
                       progressing[i], fill_count[progressing[i]] - fills_before[progressing[i]]));

    // Core 0 or 1 owns bank 0's retry slot while its miss waits on core 3,
    // so a miss of core 2 into an empty set of that bank must be retried
    // too, while a hit of core 4 there goes on.
    set_pool(8'h00);
    wait_cores_done(8'hF4, 3000);
    probe = line_of(18'h00015, 6'd20, 2'd0);
    push_work(2, probe, 0);
    wait_cycles(300);
    expect_reads(probe, 0, "miss of another core while bank 0 has a retry owner");
    if (outstanding[2].size() == 0)
      fail("core 2 was served a miss while core 0 or 1 owned the retry slot of bank 0");
    push_work(4, line_of(18'h00011, 6'd41, 2'd0), 0);
    wait_cores_done(8'h10, 300);

    binv_policy[3] = BINV_READY;
    wait_quiet(4000);
    expect_reads(probe, 1, "miss after the retry owner was served");
    sweep();
    finish_run();
  endtask

  // Back-to-back fetches of core 0 while its queue reacts to a miss or a
  // retry of the first. The later fetches are granted with the old epoch and
  // dropped at compare, and must still be issued again, each in its turn.
  task automatic run_grant_epoch();
    start_up(8'h6D);

    // cold misses followed at once by misses and hits
    for (int pass = 0; pass < 2; pass++) begin
      l2_latency_min = pass == 0 ? 2 : 80;
      l2_latency_max = pass == 0 ? 4 : 120;
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [17:0] tags  [10];
        line_t       first [10];
        line_t       later [10];
        line_t       lines [10][$];
        string       step;

        for (int g = 0; g < 10; g++) begin
          tags[g]  = 18'h0E000 + 18'(pass * 256 + bank * 16 + g);
          first[g] = line_of(tags[g], 6'(8 + g), 2'(bank));
          later[g] = line_of(tags[g], 6'd40, 2'(bank + 1));
        end
        lines[0] = '{first[0], first[0]};
        lines[1] = '{first[1], line_of(tags[1], 6'd30, 2'(bank))};
        lines[2] = '{first[2], line_of(tags[2], 6'd10, 2'(bank + 1))};
        lines[3] = '{first[3], line_of(tags[3], 6'd11, 2'(bank + 2))};
        lines[4] = '{first[4], line_of(tags[4], 6'd12, 2'(bank + 3))};
        lines[5] = '{first[5], first[5], first[5]};
        lines[6] = '{first[6], line_of(tags[6], 6'd31, 2'(bank)), line_of(tags[6], 6'd14, 2'(bank + 1))};
        lines[7] = '{first[7], line_of(tags[7], 6'd15, 2'(bank + 2)), line_of(tags[7], 6'd15, 2'(bank + 3))};
        lines[8] = '{first[8], first[0]};
        lines[9] = '{first[9], lines[2][1]};
        for (int g = 0; g < 10; g++) begin
          step = $sformatf("group %0d in bank %0d, L2 latency %0d to %0d", g, bank, l2_latency_min, l2_latency_max);
          fetch_back_to_back(0, lines[g], later[g], step);
        end
      end
    end
    wait_quiet(3000);

    // Retries of the first fetch while both ways of its set are reserved by
    // the open refills of cores 1 and 2. The second fetch is the same line,
    // a line of the same bank or a line of the next bank.
    for (int variant = 0; variant < 3; variant++) begin
      logic [17:0] tag;
      int          bank;
      line_t       line_e;
      line_t       line_f;
      line_t       line_g;
      line_t       second;
      line_t       later;
      string       step;

      bank   = variant + 1;
      tag    = 18'h0E800 + 18'(variant * 8);
      line_e = line_of(tag, 6'd52, 2'(bank));
      line_f = line_of(tag + 18'd1, 6'd52, 2'(bank));
      line_g = line_of(tag + 18'd2, 6'd52, 2'(bank));
      case (variant)
        0:       second = line_g;
        1:       second = line_of(tag + 18'd3, 6'd53, 2'(bank));
        default: second = line_of(tag + 18'd3, 6'd52, 2'(bank + 1));
      endcase
      later = line_of(tag + 18'd4, 6'd54, 2'(bank + 2));
      step  = $sformatf("retry variant %0d in bank %0d", variant, bank);

      l2_latency_min = 150;
      l2_latency_max = 150;
      push_work(1, line_e, 0);
      wait_read(line_e, 200);
      push_work(2, line_f, 0);
      wait_read(line_f, 200);
      l2_latency_min = 6;
      l2_latency_max = 12;
      wait_cycles(10);
      fetch_back_to_back(0, '{line_g, second}, later, step);
      wait_cores_done(8'h07, 1500);
      wait_quiet(3000);

      expect_reads(line_g, 1, step);
      if (reads_of(line_e) == 1 && reads_of(line_g) == 1)
        if (refills[line_refills[line_g][0]].ar_time < refills[line_refills[line_e][0]].r_time)
          fail($sformatf("%s: bench timing, the read of g came before the refill of e", step));
    end

    sweep();
    finish_run();
  endtask

  // Scan shift with random patterns; scan is not stitched in RTL
  task automatic run_shift();
    checking    = 0;
    clk_half_ns = 1.25;
    test_mode   = 1;
    @(negedge clk);
    rst_n   = 0;
    scan_en = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    scan_en = 1;
    repeat (2000) begin
      @(negedge clk);
      scan_in = random(STREAM_SCAN);
    end
    scan_en = 0;
    wait_cycles(4);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Each sequence starts from its own reset and ends with a sweep. A run
  // names one or more of them, and they are judged together at the end.

  // Back-invalidations queued behind one that every core holds on its port.
  // All eight cores hold two lines in set 12 of every bank and in set 13 of
  // bank 0, the older one in the LRU way. Core 0 evicts the older line of set
  // 12 in bank 0, which every port then holds, and then the four others,
  // which fill entries 0 to 3 of every queue. A tag parity error found in
  // bank 1 sets every invalidate-all flag. Each core takes sixteen hits, so
  // that its sent count runs 16 or more past every fill number, and then
  // raises binv_ready. The held line, the binv_all and the four queued lines
  // must follow at one per two cycles.
  task automatic check_binv_backlog(logic [17:0] tag);
    int    evicting;
    int    installing;
    int    looking;
    int    limit;
    int    waited;
    int    refills;
    int    alls [CORES];
    int    fills [CORES];
    int    all_position [CORES];
    bit    done;
    line_t held;
    line_t queued [$];
    line_t older [$];
    line_t newer [$];
    line_t fillers [$];
    line_t later [$];
    line_t injected;
    string step;

    evicting   = 0;
    installing = 1;
    looking    = 2;
    held       = line_of(tag, 6'd12, 2'd0);
    queued     = '{line_of(tag, 6'd13, 2'd0), line_of(tag, 6'd12, 2'd1),
                   line_of(tag, 6'd12, 2'd2), line_of(tag, 6'd12, 2'd3)};
    older      = {held, queued};
    foreach (older[i]) begin
      newer.push_back({tag + 18'd1, older[i][7:0]});
      fillers.push_back({tag + 18'd2, older[i][7:0]});
    end
    injected = line_of(tag + 18'd3, 6'd14, 2'd1);
    step     = "binv and binv_all queued behind a held binv";

    // older lines first, so that they end in the LRU ways
    for (int k = 0; k < CORES; k++)
      foreach (older[i])
        push_work(k, older[i], 0);
    wait_cores_done(8'hFF, 3000);
    wait_quiet(3000);
    for (int k = 0; k < CORES; k++)
      foreach (newer[i])
        push_work(k, newer[i], 0);
    wait_cores_done(8'hFF, 3000);
    wait_quiet(3000);

    // every port holds the first eviction
    for (int k = 0; k < CORES; k++) begin
      binv_lines[k].delete();
      binv_policy[k] = BINV_HOLD;
    end
    wait_cycles(2);
    push_work(evicting, fillers[0], 0);
    wait_cores_done(8'(1 << evicting), 3000);
    for (int k = 0; k < CORES; k++)
      wait_binv_on_port(k, held, 200, step);

    // entries 0 to 3 of every queue
    for (int i = 1; i < fillers.size(); i++)
      push_work(evicting, fillers[i], 0);
    wait_cores_done(8'(1 << evicting), 3000);

    // every flag from a parity error in bank 1
    for (int k = 0; k < CORES; k++) begin
      alls[k]          = binv_all_count[k];
      parity_window[k] = 1;
    end
    ring_write(4'd2, 16'h0020);
    ring_poll(4'd2, 16'h0020, 16'h0020, 1, {step, ", injection pending after the write"});
    ring_wait(4);
    push_work(installing, injected, 0);
    wait_cores_done(8'(1 << installing), 3000);
    ring_wait(17);
    ring_poll(4'd2, 16'h0020, 16'h0000, 1, {step, ", injection pending 16 ring cycles after the install"});
    push_work(looking, injected, 0);
    wait_cores_done(8'(1 << looking), 3000);
    ring_wait(17);
    ring_poll(4'd3, 16'hFFFF, 16'h0100, 1, {step, ", parity count of bank 1 after the lookup"});

    // sixteen hits on every core with its port held
    refills = refill_count;
    for (int k = 0; k < CORES; k++) begin
      fills[k] = fill_count[k];
      for (int i = 0; i < 16; i++)
        push_work(k, newer[i % newer.size()], 0);
    end
    wait_cores_done(8'hFF, 1000);
    if (refill_count != refills)
      fail($sformatf("%s: bench timing, %0d reads from L2 during the hits", step, refill_count - refills));
    for (int k = 0; k < CORES; k++) begin
      if (fill_count[k] - fills[k] != 16)
        fail($sformatf("%s: bench timing, core %0d received %0d lines for sixteen hits",
                       step, k, fill_count[k] - fills[k]));
      wait_binv_on_port(k, held, 0, {step, ", after sixteen hits"});
    end

    // The port takes one back-invalidation per two cycles, and binv_ready
    // rises one edge after the release because the core registers it.
    limit = 2 * (BANKS + 2);
    @(negedge clk);
    for (int k = 0; k < CORES; k++) begin
      binv_policy[k]  = BINV_READY;
      all_position[k] = -1;
    end
    waited = 0;
    done   = 0;
    while (!done && waited < limit + 10) begin
      @(negedge clk);
      waited++;
      done = 1;
      for (int k = 0; k < CORES; k++) begin
        if (all_position[k] < 0 && binv_all_count[k] > alls[k])
          all_position[k] = binv_lines[k].size();
        if (binv_lines[k].size() < queued.size() + 1 || binv_all_count[k] == alls[k])
          done = 0;
      end
    end
    $display("note: %s, all sent %0d cycles after the release", step, waited);
    if (!done || waited > limit)
      fail($sformatf("%s: back-invalidations still missing or late %0d cycles after the release, allowed %0d",
                     step, waited, limit));
    for (int k = 0; k < CORES; k++) begin
      if (binv_all_count[k] != alls[k] + 1)
        fail($sformatf("%s: core %0d received %0d binv_all after the release, expected 1",
                       step, k, binv_all_count[k] - alls[k]));
      else if (all_position[k] != 1)
        fail($sformatf("%s: core %0d received binv_all after %0d lines, expected after the held one",
                       step, k, all_position[k]));
      expect_binvs_unordered(k, '{held}, queued, step);
    end
    wait_quiet(3000);

    // Later misses in set 12 of every bank, the second evicting a line that
    // every core holds, must complete because no entry stays busy.
    for (int b = 0; b < BANKS; b++)
      later.push_back(line_of(tag + 18'd4, 6'd12, 2'(b)));
    for (int b = 0; b < BANKS; b++)
      later.push_back(line_of(tag + 18'd5, 6'd12, 2'(b)));
    foreach (later[i])
      push_work(looking, later[i], 0);
    waited = 0;
    while ((work[looking].size() > 0 || outstanding[looking].size() > 0 || requesting[looking])
           && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (work[looking].size() > 0 || outstanding[looking].size() > 0 || requesting[looking])
      fail($sformatf("%s: misses of core %0d in set 12 unanswered after 500 cycles", step, looking));
    wait_quiet(3000);
    for (int k = 0; k < CORES; k++) begin
      line_t evicted [$];
      evicted = '{newer[0], newer[2], newer[3], newer[4]};
      if (k == evicting)
        evicted = {evicted, fillers[0], fillers[2], fillers[3], fillers[4]};
      expect_binvs_unordered(k, '{held}, {queued, evicted}, {step, ", misses in set 12 after the release"});
    end

    for (int k = 0; k < CORES; k++)
      parity_window[k] = 0;
  endtask

  // As expect_binvs, but the lines after the first ones may come in any
  // order, so both lists are compared with those lines sorted.
  function automatic void expect_binvs_unordered(int core, line_t first [$], line_t rest [$], string step);
    line_t seen [$];
    line_t wanted [$];
    line_t tail [$];
    string seen_text;
    string wanted_text;

    seen = binv_lines[core];
    while (seen.size() > first.size())
      tail.push_front(seen.pop_back());
    tail.sort();
    seen = {seen, tail};
    tail = rest;
    tail.sort();
    wanted = {first, tail};

    seen_text   = "";
    wanted_text = "";
    foreach (seen[i])
      seen_text = {seen_text, $sformatf(" %h", seen[i])};
    foreach (wanted[i])
      wanted_text = {wanted_text, $sformatf(" %h", wanted[i])};
    if (seen_text != wanted_text)
      fail($sformatf("%s: core %0d accepted binv of {%s }, expected {%s }, the last %0d in any order",
                     step, core, seen_text, wanted_text, rest.size()));
  endfunction

  task automatic run_binv_backlog();
    l2_latency_min     = 6;
    l2_latency_max     = 12;
    l2_arready_percent = 100;
    start_up(8'h2D);
    check_binv_backlog(18'h01A00);
    sweep();
  endtask

  // CONTROL writes in pairs, one idle ring cycle apart and then in
  // consecutive ring cycles. Two starts run two invalidate-alls, and two
  // injection requests for one bank corrupt two installs there.
  task automatic run_control_pairs();
    int    alls [CORES];
    int    waited;
    bit    done;
    string step;

    l2_latency_min     = 6;
    l2_latency_max     = 12;
    l2_arready_percent = 100;
    start_up(8'h3E);

    for (int gap = 1; gap >= 0; gap--) begin
      if (gap == 0)
        step = "two starts in consecutive ring cycles";
      else
        step = "two starts one idle ring cycle apart";
      for (int k = 0; k < CORES; k++)
        alls[k] = binv_all_count[k];
      expect_clearing_all();
      expect_clearing_all();
      ring_write_pair(16'h0001, gap);
      waited = 0;
      done   = 0;
      while (!done && waited < 4000) begin
        @(posedge clk);
        waited++;
        done = 1;
        for (int k = 0; k < CORES; k++)
          if (binv_all_count[k] < alls[k] + 2)
            done = 0;
      end
      ring_wait(17);
      ring_poll(4'd2, 16'h0001, 16'h0000, 1, {step, ", invalidate-all busy 16 ring cycles after the last binv_all"});
      wait_cycles(200);
      for (int k = 0; k < CORES; k++)
        if (binv_all_count[k] != alls[k] + 2)
          fail($sformatf("%s: core %0d received %0d binv_all, expected 2", step, k, binv_all_count[k] - alls[k]));
      wait_clearing(0);
    end

    for (int k = 0; k < CORES; k++)
      parity_window[k] = 1;
    for (int gap = 1; gap >= 0; gap--) begin
      int    bank;
      line_t lines [2];

      bank = 2 - gap;
      if (gap == 0)
        step = $sformatf("two injections into bank %0d in consecutive ring cycles", bank);
      else
        step = $sformatf("two injections into bank %0d one idle ring cycle apart", bank);
      for (int k = 0; k < CORES; k++)
        alls[k] = binv_all_count[k];
      ring_write_pair(16'(1 << (4 + bank)), gap);
      ring_wait(4);

      // two installs, the second once the held request has crossed
      for (int i = 0; i < 2; i++) begin
        lines[i] = line_of(18'h03E00 + 18'(i), 6'(24 + i), 2'(bank));
        push_work(0, lines[i], 0);
        wait_cores_done(8'h01, 3000);
        ring_wait(30);
      end
      ring_poll(4'd2, 16'h00F0, 16'h0000, 1, {step, ", injection pending after two installs"});

      // each found by a lookup of another core
      foreach (lines[i]) begin
        push_work(1, lines[i], 0);
        wait_cores_done(8'h02, 3000);
      end
      wait_quiet(3000);
      ring_wait(17);
      ring_poll(4'd3, 16'hFFFF, 16'h0200, 1, {step, ", parity counts of banks 0 and 1"});
      ring_poll(4'd4, 16'hFFFF, gap == 0 ? 16'h0002 : 16'h0000, 1, {step, ", parity counts of banks 2 and 3"});
      for (int k = 0; k < CORES; k++)
        if (binv_all_count[k] != alls[k] + 2)
          fail($sformatf("%s: core %0d received %0d binv_all, expected 2", step, k, binv_all_count[k] - alls[k]));
    end
    for (int k = 0; k < CORES; k++)
      parity_window[k] = 0;
    sweep();
  endtask

  // Every core fetches whenever its port allows, with three fetches
  // unanswered at most, drawing at random from its own two of eight lines
  // in one set. The L2 takes each AR at once and answers it after a fixed
  // latency. No fetch may wait more than 2,000 cycles.
  task automatic run_set_contention();
    int    latencies [$];
    line_t lines [CORES];

    latencies          = '{5, 1, 2, 6, 60};
    l2_arready_percent = 100;
    l2_reorder         = 0;
    l2_interleave      = 0;
    l2_gap_percent     = 0;
    start_up(8'h4F);

    for (int i = 0; i < CORES; i++)
      lines[i] = line_of(18'h04F00 + 18'(i), 6'd33, 2'd1);
    for (int k = 0; k < CORES; k++)
      own_lines[k] = '{lines[k], lines[(k + 1) % CORES]};
    fetch_limit      = 3;
    issue_percent    = 100;
    refetch_percent  = 100;
    fetch_wait_limit = 2000;
    set_pool(8'hFF);
    foreach (latencies[i]) begin
      int fills [CORES];
      l2_latency_min = latencies[i];
      l2_latency_max = latencies[i];
      longest_wait   = 0;
      for (int k = 0; k < CORES; k++)
        fills[k] = fill_count[k];
      wait_cycles(3000);
      $display("note: L2 latency %0d, longest fetch wait %0d cycles, lines per core %0d %0d %0d %0d %0d %0d %0d %0d",
               latencies[i], longest_wait, fill_count[0] - fills[0], fill_count[1] - fills[1],
               fill_count[2] - fills[2], fill_count[3] - fills[3], fill_count[4] - fills[4],
               fill_count[5] - fills[5], fill_count[6] - fills[6], fill_count[7] - fills[7]);
    end
    set_pool(8'h00);
    wait_cores_done(8'hFF, 3000);

    fetch_wait_limit = 0;
    fetch_limit      = 0;
    issue_percent    = 60;
    refetch_percent  = 10;
    for (int k = 0; k < CORES; k++)
      own_lines[k].delete();
    sweep();
  endtask

  // rst_n falls while an AR waits for arready, for 3, 4 and 8 edges. The
  // L2 slave checks that ARVALID drops from the first reset edge.
  task automatic run_reset_ar();
    int pulses [$];

    pulses         = '{3, 4, 8};
    l2_latency_min = 6;
    l2_latency_max = 12;
    start_up(8'h5C);
    foreach (pulses[i]) begin
      line_t line;
      int    held;
      int    waited;

      line = line_of(18'h05C00 + 18'(i), 6'(40 + i), 2'(i));
      l2_arready_percent = 0;
      push_work(0, line, 0);
      held   = 0;
      waited = 0;
      while (held < 3 && waited < 300) begin
        @(posedge clk);
        waited++;
        held = axi_arvalid ? held + 1 : 0;
      end
      if (held < 3)
        fail($sformatf("bench timing, no AR held before the reset of %0d edges", pulses[i]));
      pulse_reset(pulses[i]);
      l2_arready_percent = 100;
      wait_clearing(2000);
      wait_quiet(2000);
    end
    sweep();
  endtask

  // Sequences named in a comma-separated list, one after the other
  task automatic run_sequences(string list);
    string names [$];
    int    start;

    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i])
      if (!(names[i] inside {"binv_backlog", "control_pairs", "set_contention", "reset_ar"})) begin
        $display("BENCH FAIL unknown test %s", names[i]);
        $finish;
      end

    // each sequence has its own watchdog
    foreach (names[i]) begin
      max_cycles = cycle + 40000;
      case (names[i])
        "binv_backlog":   run_binv_backlog();
        "control_pairs":  run_control_pairs();
        "set_contention": run_set_contention();
        "reset_ar":       run_reset_ar();
      endcase
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    string test;
    int    seed;
    real   period_ns;

    initialize();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    seed_streams(seed);
    $display("run %s seed %0d clk %0.2f ns", test, seed, 2.0 * clk_half_ns);

    case (test)
      "workload":    run_workload();
      "random":      run_random(seed);
      "reset":       run_reset();
      "ring_reset":  run_ring_reset();
      "inv_all":     run_inv_all();
      "axi_error":   run_axi_error();
      "parity":      run_parity();
      "binv_hold":   run_binv_hold();
      "grant_epoch": run_grant_epoch();
      "shift":       run_shift();
      default:       run_sequences(test);
    endcase
  end

endmodule
