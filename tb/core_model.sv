// ============================================================================
// core_model.sv   Shader core with its L0, fetch and invalidation ports
// ============================================================================

module core_model
  import l15_icache_model::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           core,
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [25:0]  fetch_addr,
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  input  logic [7:0]   fill_parity,
  input  logic         binv_valid,
  output logic         binv_ready,
  input  logic [25:0]  binv_addr,
  input  logic         binv_all
);

  logic        request_valid;
  logic [3:0]  reset_history;
  int          edges_seen;
  logic        binv_waiting;
  logic [25:0] binv_held_addr;
  logic        binv_held_all;

  // The fetch port is part of the link that rst_n resets.
  assign fetch_valid = request_valid & rst_n;

  initial begin
    request_valid  = 0;
    fetch_addr     = 0;
    binv_ready     = 0;
    reset_history  = 4'b0000;
    edges_seen     = 0;
    binv_waiting   = 0;
    binv_held_addr = 0;
    binv_held_all  = 0;
  end

  always @(posedge clk) begin
    logic  next_valid;
    line_t next_line;
    bit    first_reset_edge;
    bit    ports_quiet;
    bit    ignore_fill;

    if (checking) begin
      // Nothing is judged before the reset has acted.
      first_reset_edge = !rst_n && (!reset_history[0] || edges_seen == 0);
      reset_history    = {reset_history[2:0], !rst_n};
      edges_seen       = edges_seen < 4 ? edges_seen + 1 : 4;
      ports_quiet      = reset_history[3] && edges_seen >= 4;
      ignore_fill      = |reset_history[2:0] || edges_seen < 4;

      if (first_reset_edge)
        note_core_reset(core);

      process_events(core);

      // ----------------------------------------------------------------------
      // Port checks
      // ----------------------------------------------------------------------
      if (edges_seen >= 4) begin
        if (ports_quiet && (fetch_ready || fill_valid || binv_valid))
          fail($sformatf("core %0d port active while in reset (fetch_ready %b fill_valid %b binv_valid %b)",
                         core, fetch_ready, fill_valid, binv_valid));
        if (fill_last && !fill_valid)
          fail($sformatf("core %0d fill_last without fill_valid", core));

        if (fetch_valid && fetch_ready)
          note_fetch(core, fetch_addr);

        if (!ignore_fill) begin
          if (second_beat_due[core] && !fill_valid)
            fail($sformatf("core %0d second beat missing in the cycle after the first", core));
          if (fill_valid)
            note_fill_beat(core, fill_last, fill_data, fill_parity);
        end

        if (binv_waiting && !ignore_fill)
          if (!binv_valid || binv_addr != binv_held_addr || binv_all != binv_held_all)
            fail($sformatf("core %0d binv dropped or changed before it was accepted", core));
        if (binv_valid && binv_all)
          note_clearing_valid(core);
        if (binv_valid && binv_ready)
          note_binv(core, binv_all, binv_addr);
        binv_waiting   = binv_valid && !binv_ready;
        binv_held_addr = binv_addr;
        binv_held_all  = binv_all;
      end

      // ----------------------------------------------------------------------
      // Next request
      // ----------------------------------------------------------------------
      next_valid = request_valid;
      next_line  = fetch_addr;
      if (fetch_valid && fetch_ready)
        next_valid = 0;
      if (first_reset_edge)
        next_valid = 0;
      if (!next_valid && !first_reset_edge) begin
        if (work[core].size() > 0) begin
          if (work[core][0].not_before <= cycle) begin
            work_t entry;
            entry      = work[core].pop_front();
            next_line  = entry.line;
            next_valid = 1;
          end
        end else if (pool_enable[core] && rst_n && (pool.size() > 0 || own_lines[core].size() > 0)
                     && (fetch_limit == 0 || outstanding[core].size() < fetch_limit)
                     && chance(core, issue_percent)) begin
          if (own_lines[core].size() > 0)
            next_line = own_lines[core][below(core, own_lines[core].size())];
          else
            next_line = pool[below(core, pool.size())];
          if (!l0_holds(core, next_line) || chance(core, refetch_percent))
            next_valid = 1;
        end
      end
      requesting[core] = next_valid;
      request_valid <= next_valid;
      fetch_addr    <= next_line;

      case (binv_policy[core])
        BINV_RANDOM: binv_ready <= chance(core, 50);
        BINV_HOLD:   binv_ready <= 0;
        default:     binv_ready <= 1;
      endcase
    end else begin
      request_valid <= 0;
      binv_ready    <= 1;
    end
  end

endmodule
