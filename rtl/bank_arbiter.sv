// ============================================================================
// bank_arbiter.sv   Route registers and grant of one bank
// ============================================================================

module bank_arbiter
  import l15_icache_pkg::*;
#(
  parameter int unsigned BANK = 0
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Requests presented by the queues
  input  logic [CORES-1:0]                     issue_valid,
  input  logic [CORES-1:0][LINE_WIDTH-1:0]     issue_line,
  input  logic [CORES-1:0][EPOCH_WIDTH-1:0]    issue_epoch,

  // Refill install
  input  logic                                 refill_request,
  input  logic [SET_WIDTH-1:0]                 refill_set,
  input  logic [TAG_WIDTH-1:0]                 refill_tag,

  // Tag clear in progress
  input  logic                                 hold,

  // Tag read address, captured by the tag SRAM at the grant edge
  output logic                                 tag_read,
  output logic [SET_WIDTH-1:0]                 tag_read_set,

  // Grant stage
  output logic                                 grant_valid,
  output logic                                 grant_refill,
  output logic [CORES-1:0]                     grant_core,
  output logic [SET_WIDTH-1:0]                 grant_set,
  output logic [TAG_WIDTH-1:0]                 grant_tag,
  output logic [EPOCH_WIDTH-1:0]               grant_epoch
);

  localparam int unsigned CORE_INDEX_WIDTH = $clog2(CORES);

  logic                                reset_n;

  logic [CORES-1:0]                    route_valid;
  logic [CORES-1:0][SET_WIDTH-1:0]     route_set;
  logic [CORES-1:0][TAG_WIDTH-1:0]     route_tag;
  logic [CORES-1:0][EPOCH_WIDTH-1:0]   route_epoch;
  logic [CORES-1:0]                    route_load;

  logic [CORE_INDEX_WIDTH-1:0]         next_core;
  logic                                allowed;
  logic                                core_found;
  logic [CORES-1:0]                    upper_mask;
  logic [CORES-1:0]                    upper_valid;
  logic [CORES-1:0]                    candidates;
  logic [CORES-1:0]                    winner_onehot;
  logic [CORE_INDEX_WIDTH-1:0]         winner;
  logic [SET_WIDTH-1:0]                winner_set;
  logic [TAG_WIDTH-1:0]                winner_tag;
  logic [EPOCH_WIDTH-1:0]              winner_epoch;
  logic                                grant_core_now;
  logic                                grant_refill_now;
  logic                                grant_now;
  logic [SET_WIDTH-1:0]                select_set;
  logic [TAG_WIDTH-1:0]                select_tag;
  logic [EPOCH_WIDTH-1:0]              select_epoch;
  logic                                grant_payload_clk;

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // ==========================================================================
  // Route registers
  // ==========================================================================

  // A route register is cleared for one edge after its core was granted,
  // because the queue still presents the granted request in that cycle.
  for (genvar core = 0; core < CORES; core++) begin : route
    logic                   route_clk;
    logic [SET_WIDTH-1:0]   set;
    logic [TAG_WIDTH-1:0]   tag;
    logic [EPOCH_WIDTH-1:0] epoch;

    assign route_load[core] = issue_valid[core]
                              && (issue_line[core][BANK_WIDTH-1:0] == BANK_WIDTH'(BANK));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (route_load[core]),
      .test_enable (scan_en),
      .gated_clk   (route_clk)
    );

    always_ff @(posedge route_clk) begin
      set   <= issue_line[core][BANK_WIDTH +: SET_WIDTH];
      tag   <= issue_line[core][BANK_WIDTH + SET_WIDTH +: TAG_WIDTH];
      epoch <= issue_epoch[core];
    end

    assign route_set[core]   = set;
    assign route_tag[core]   = tag;
    assign route_epoch[core] = epoch;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      route_valid <= '0;
    else
      route_valid <= route_load & ~grant_core;
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // No grant in the cycle after a grant, so a bank takes one line per two
  // cycles and its data SRAM and output register are never double booked.
  assign allowed = !grant_valid && !hold;

  // Round robin over the cores
  // Requests at or above the pointer win first, the others only when none of
  // those is valid. The winner is one-hot, so the set select is an AND-OR.
  always_comb begin
    for (int core = 0; core < CORES; core++)
      upper_mask[core] = CORE_INDEX_WIDTH'(core) >= next_core;
  end

  assign upper_valid   = route_valid & upper_mask;
  assign candidates    = (|upper_valid) ? upper_valid : route_valid;
  assign winner_onehot = candidates & (~candidates + 1'b1);
  assign core_found    = |route_valid;

  always_comb begin
    winner       = '0;
    winner_set   = '0;
    winner_tag   = '0;
    winner_epoch = '0;
    for (int core = 0; core < CORES; core++) begin
      if (winner_onehot[core]) begin
        winner       = winner | CORE_INDEX_WIDTH'(core);
        winner_set   = winner_set | route_set[core];
        winner_tag   = winner_tag | route_tag[core];
        winner_epoch = winner_epoch | route_epoch[core];
      end
    end
  end

  // Refill first
  assign grant_refill_now = allowed && refill_request;
  assign grant_core_now   = allowed && !refill_request && core_found;
  assign grant_now        = grant_refill_now || grant_core_now;

  always_comb begin
    if (refill_request) begin
      select_set   = refill_set;
      select_tag   = refill_tag;
      select_epoch = '0;
    end else begin
      select_set   = winner_set;
      select_tag   = winner_tag;
      select_epoch = winner_epoch;
    end
  end

  assign tag_read     = grant_core_now;
  assign tag_read_set = select_set;

  // ==========================================================================
  // Grant stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid  <= 1'b0;
      grant_refill <= 1'b0;
      grant_core   <= '0;
      next_core    <= '0;
    end else begin
      grant_valid  <= grant_now;
      grant_refill <= grant_refill_now;
      grant_core   <= grant_core_now ? CORES'(1) << winner : '0;
      if (grant_core_now)
        next_core <= winner + 1'b1;
    end
  end

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_now),
    .test_enable (scan_en),
    .gated_clk   (grant_payload_clk)
  );

  always_ff @(posedge grant_payload_clk) begin
    grant_set   <= select_set;
    grant_tag   <= select_tag;
    grant_epoch <= select_epoch;
  end

endmodule
