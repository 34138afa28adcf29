// ============================================================================
// l2_slave.sv   AXI4 read slave standing in for the L2
// ============================================================================

module l2_slave
  import l15_icache_model::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] EXOKAY = 2'b01;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef struct {
    int          number;
    logic [3:0]  id;
    logic [39:0] address;
    longint      ready_at;
    int          beat;
    logic [1:0]  response [2];
    bit          error;
  } burst_t;

  burst_t      bursts [$];
  int          active;
  logic [3:0]  reset_history;
  int          edges_seen;
  bit          ar_waiting;
  real         edge_ns;
  real         previous_edge_ns;
  real         ar_formed_ns;
  logic [68:0] ar_held;
  int          open_ids [$];

  initial begin
    arready       = 0;
    rvalid        = 0;
    rid           = 0;
    rdata         = 0;
    rresp         = 0;
    rlast         = 0;
    active        = -1;
    reset_history = 4'b0000;
    edges_seen    = 0;
    ar_waiting    = 0;
    ar_held       = 0;
    edge_ns          = 0;
    previous_edge_ns = 0;
    ar_formed_ns     = 0;
  end

  function automatic logic [68:0] ar_payload();
    return {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
  endfunction

  function automatic void accept_ar();
    burst_t burst;
    line_t  line;
    int     pattern;

    if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'b01)
      fail($sformatf("AR len %0d size %0d burst %0d, expected 1, 5, INCR", arlen, arsize, arburst));
    if (arlock != 0 || arcache != 4'b0010 || arprot != 3'b100 || arqos != 0)
      fail($sformatf("AR lock %b cache %b prot %b qos %h", arlock, arcache, arprot, arqos));
    if (araddr[5:0] != 0)
      fail($sformatf("AR address %h not line aligned", araddr));
    if (arid != {araddr[7:6], 2'b00})
      fail($sformatf("ARID %h for a line of bank %0d", arid, araddr[7:6]));

    line              = araddr[31:6];
    burst.number      = note_ar(line, araddr[39:32], arid, ar_waiting ? ar_formed_ns : previous_edge_ns);
    burst.id          = arid;
    burst.address     = araddr;
    burst.ready_at    = cycle + l2_latency_min + below(STREAM_L2, l2_latency_max - l2_latency_min + 1);
    burst.beat        = 0;
    burst.error       = chance(STREAM_L2, l2_error_percent);
    burst.response[0] = chance(STREAM_L2, l2_exokay_percent) ? EXOKAY : OKAY;
    burst.response[1] = chance(STREAM_L2, l2_exokay_percent) ? EXOKAY : OKAY;
    if (burst.error) begin
      pattern = 1 + below(STREAM_L2, 3);
      if (pattern[0])
        burst.response[0] = chance(STREAM_L2, 25) ? DECERR : SLVERR;
      if (pattern[1])
        burst.response[1] = chance(STREAM_L2, 25) ? DECERR : SLVERR;
    end
    bursts.push_back(burst);
  endfunction

  // ARVALID is low in every cycle that follows an edge sampling rst_n low
  // (AMBA AXI and ACE Protocol Specification, section A3.1.2). RREADY keeps
  // the allowance of two edges that the reset pipeline needs.
  function automatic void check_arvalid_in_reset();
    if (reset_history[1] && edges_seen >= 2 && arvalid)
      fail("axi_arvalid high in the cycle after an edge that sampled rst_n low");
  endfunction

  // Head burst of each ID, oldest first; AXI4 keeps one ID in order and
  // never interleaves its bursts.
  function automatic int choose_burst();
    int   candidates [$];
    bit   seen [16];
    foreach (bursts[i]) begin
      if (seen[bursts[i].id])
        continue;
      seen[bursts[i].id] = 1;
      if (bursts[i].ready_at <= cycle)
        candidates.push_back(i);
    end
    foreach (bursts[i])
      if (bursts[i].beat == 1 && !l2_interleave)
        return i;
    if (candidates.size() == 0)
      return -1;
    if (!l2_reorder)
      return candidates[0];
    return candidates[below(STREAM_L2, candidates.size())];
  endfunction

  always @(posedge clk) begin
    logic [39:0] beat_addr;
    burst_t      burst;

    previous_edge_ns = edge_ns;
    edge_ns          = $realtime / 1ns;

    if (!checking) begin
      arready <= 1;
      rvalid  <= 0;
    end else if (!rst_n) begin
      if (!reset_history[0])
        note_link_reset();
      reset_history = {reset_history[2:0], 1'b1};
      edges_seen    = edges_seen < 4 ? edges_seen + 1 : 4;
      if (reset_history[3] && edges_seen >= 4 && (arvalid || rready))
        fail($sformatf("AXI active while in reset (arvalid %b rready %b)", arvalid, rready));
      check_arvalid_in_reset();
      bursts.delete();
      active     = -1;
      ar_waiting = 0;
      arready <= 0;
      rvalid  <= 0;
      rlast   <= 0;
    end else begin
      reset_history = {reset_history[2:0], 1'b0};
      edges_seen    = edges_seen < 4 ? edges_seen + 1 : 4;
      if (reset_history[3] && edges_seen >= 4 && (arvalid || rready))
        fail($sformatf("AXI active while in reset (arvalid %b rready %b)", arvalid, rready));
      check_arvalid_in_reset();

      // AR
      if (ar_waiting && (!arvalid || ar_payload() != ar_held))
        fail("AR dropped or changed before it was accepted");
      if (arvalid && !ar_waiting)
        ar_formed_ns = previous_edge_ns;
      if (arvalid && arready)
        accept_ar();
      ar_waiting = arvalid && !arready;
      ar_held    = ar_payload();

      // R
      if (active >= 0 && rready) begin
        if (bursts[active].beat == 1) begin
          note_r_done(bursts[active].number, bursts[active].error ||
                      bursts[active].response[0][1] || bursts[active].response[1][1]);
          bursts.delete(active);
        end else begin
          bursts[active].beat = 1;
        end
        active = -1;
      end
      if (active < 0) begin
        active = chance(STREAM_L2, l2_gap_percent) ? -1 : choose_burst();
        if (active >= 0) begin
          burst     = bursts[active];
          beat_addr = burst.address + 40'(burst.beat * 32);
          rvalid <= 1;
          rid    <= burst.id;
          rdata  <= burst.error ? error_data(beat_addr) : beat_data(beat_addr);
          rresp  <= burst.response[burst.beat];
          rlast  <= burst.beat == 1;
          if (burst.beat == 1 && snoop_percent > 0 && chance(STREAM_L2, snoop_percent))
            push_work(below(STREAM_L2, CORES), burst.address[31:6], cycle + below(STREAM_L2, 12));
        end else begin
          rvalid <= 0;
          rlast  <= 0;
        end
      end
      arready <= chance(STREAM_L2, l2_arready_percent);
    end
  end

endmodule
