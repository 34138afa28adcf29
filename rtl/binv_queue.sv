// ============================================================================
// binv_queue.sv   Back-invalidation queue and port of one core
// ============================================================================

module binv_queue
  import l15_icache_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Requests from the banks, one entry per bank
  input  logic [BANKS-1:0]                     binv_request,
  input  logic [BANKS-1:0][LINE_WIDTH-1:0]     binv_line,
  output logic [BANKS-1:0]                     busy,

  // Invalidate-all requests
  input  logic [BANKS-1:0]                     parity_request,
  input  logic                                 sequence_request,
  output logic                                 sequence_done,

  // Fill numbers
  input  logic [BANKS-1:0]                     commit,
  input  logic                                 fill_done,

  // Back-invalidation port
  output logic                                 binv_valid,
  input  logic                                 binv_ready,
  output logic [LINE_WIDTH-1:0]                binv_addr,
  output logic                                 binv_all
);

  logic                                    reset_n;

  logic [FILL_COUNT_WIDTH-1:0]             commit_count;
  logic [FILL_COUNT_WIDTH-1:0]             commit_count_next;
  logic [FILL_COUNT_WIDTH-1:0]             sent_count;

  logic [BANKS-1:0][LINE_WIDTH-1:0]        entry_line;
  logic [BANKS-1:0][FILL_COUNT_WIDTH-1:0]  entry_wait;
  logic [BANKS-1:0]                        entry_eligible;
  logic [BANKS-1:0]                        entry_reached;
  logic [BANKS-1:0]                        entry_load;

  logic                                    flag_pending;
  logic [FILL_COUNT_WIDTH-1:0]             flag_wait;
  logic                                    flag_reopen;
  logic                                    flag_reached;
  logic                                    flag_eligible;
  logic                                    flag_request;
  logic                                    flag_load;

  logic                                    port_empty;
  logic                                    port_reopen;
  logic                                    port_load;
  logic [LINE_WIDTH-1:0]                   port_line;
  logic                                    port_clk;
  logic                                    accepted;

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // ==========================================================================
  // Fill numbers
  // ==========================================================================

  // An entry waits until the fill port has sent every fill committed up to
  // and including the cycle of its request. Counts compare modulo 32.
  function automatic logic reached(input logic [FILL_COUNT_WIDTH-1:0] sent,
                                   input logic [FILL_COUNT_WIDTH-1:0] target);
    logic [FILL_COUNT_WIDTH-1:0] distance;

    distance = sent - target;
    return !distance[FILL_COUNT_WIDTH-1];
  endfunction

  always_comb begin
    commit_count_next = commit_count;
    for (int bank = 0; bank < BANKS; bank++) begin
      commit_count_next = commit_count_next + FILL_COUNT_WIDTH'(commit[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_count <= '0;
      sent_count   <= '0;
    end else begin
      commit_count <= commit_count_next;
      sent_count   <= sent_count + FILL_COUNT_WIDTH'(fill_done);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign port_empty = !binv_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : binv_entry
    logic                        entry_clk;
    logic [LINE_WIDTH-1:0]       line;
    logic [FILL_COUNT_WIDTH-1:0] fill_count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (binv_request[bank]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line       <= binv_line[bank];
      fill_count <= commit_count_next;
    end

    assign entry_line[bank] = line;
    assign entry_wait[bank] = fill_count;

    // The sent count runs on while the port holds another back-invalidation,
    // so the comparison can wrap after it first holds. The reached bit keeps
    // the entry eligible until it is loaded or requested again.
    assign entry_eligible[bank] = busy[bank]
                                  && (entry_reached[bank] || reached(sent_count, entry_wait[bank]));

    always_ff @(posedge clk) begin
      if (!reset_n)
        entry_reached[bank] <= 1'b0;
      else if (binv_request[bank] || entry_load[bank])
        entry_reached[bank] <= 1'b0;
      else if (entry_eligible[bank])
        entry_reached[bank] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        busy[bank] <= 1'b0;
      else if (binv_request[bank])
        busy[bank] <= 1'b1;
      else if (entry_load[bank])
        busy[bank] <= 1'b0;
    end
  end

  // ==========================================================================
  // Invalidate-all flag
  // ==========================================================================

  // A request while the flag is pending only moves its fill number on. The
  // reopen mark tells the invalidate-all control which send opens the port.
  assign flag_request  = (|parity_request) || sequence_request;
  assign flag_eligible = flag_pending && (flag_reached || reached(sent_count, flag_wait));
  assign flag_load     = port_empty && flag_eligible;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_pending <= 1'b0;
      flag_wait    <= '0;
      flag_reopen  <= 1'b0;
    end else begin
      if (flag_request) begin
        flag_pending <= 1'b1;
        flag_wait    <= commit_count_next;
        flag_reopen  <= sequence_request || (flag_reopen && !flag_load);
      end else if (flag_load) begin
        flag_pending <= 1'b0;
        flag_reopen  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      flag_reached <= 1'b0;
    else if (flag_request || flag_load)
      flag_reached <= 1'b0;
    else if (flag_eligible)
      flag_reached <= 1'b1;
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  // The flag goes first, then the lowest eligible entry.
  always_comb begin
    entry_load = '0;
    port_line  = entry_line[0];
    if (port_empty && !flag_load) begin
      for (int bank = BANKS - 1; bank >= 0; bank--) begin
        if (entry_eligible[bank]) begin
          entry_load = BANKS'(1) << bank;
          port_line  = entry_line[bank];
        end
      end
    end
  end

  assign port_load = flag_load || (|entry_load);
  assign accepted  = binv_valid && binv_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      binv_valid    <= 1'b0;
      binv_all      <= 1'b0;
      port_reopen   <= 1'b0;
      sequence_done <= 1'b0;
    end else begin
      sequence_done <= accepted && port_reopen;
      if (port_load) begin
        binv_valid  <= 1'b1;
        binv_all    <= flag_load;
        port_reopen <= flag_load && flag_reopen;
      end else if (accepted) begin
        binv_valid  <= 1'b0;
        binv_all    <= 1'b0;
        port_reopen <= 1'b0;
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    binv_addr <= flag_load ? '0 : port_line;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((binv_request & busy) == '0)
        else $error("binv_queue: request into a busy entry");
    end
  end

endmodule
