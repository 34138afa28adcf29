// ============================================================================
// cache_bank.sv   Tag pipeline and data port of one bank
// ============================================================================

module cache_bank
  import l15_icache_pkg::*;
#(
  parameter int unsigned BANK = 0
)
(
  input  logic                                 route_clk,
  input  logic                                 tag_clk,
  input  logic                                 miss_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Requests presented by the queues
  input  logic [CORES-1:0]                     issue_valid,
  input  logic [CORES-1:0][LINE_WIDTH-1:0]     issue_line,
  input  logic [CORES-1:0][EPOCH_WIDTH-1:0]    issue_epoch,
  input  logic [CORES-1:0][EPOCH_WIDTH-1:0]    core_epoch,

  // Events to the queues
  output logic [CORES-1:0]                     grant,
  output logic [EPOCH_WIDTH-1:0]               grant_epoch,
  output logic [CORES-1:0]                     result_hit,
  output logic [CORES-1:0]                     result_miss,
  output logic [CORES-1:0]                     result_retry,
  output logic [CORES-1:0]                     miss_done,

  // Back-invalidation
  input  logic [CORES-1:0]                     binv_busy,
  output logic [CORES-1:0]                     binv_request,
  output logic [LINE_WIDTH-1:0]                binv_line,
  output logic                                 inv_all_request,

  // Beat to the bank output register
  output logic                                 beat_valid,
  output logic                                 beat_last,
  output logic                                 beat_error,
  output logic [CORES-1:0]                     beat_cores,
  output logic                                 beat_from_line,
  output logic [BEAT_WIDTH-1:0]                beat_sram_data,
  output logic [BEAT_WIDTH-1:0]                beat_line_data,

  // AXI read master
  output logic                                 ar_request,
  output logic [LINE_WIDTH-1:0]                ar_line,
  input  logic                                 ar_taken,
  input  logic                                 r_beat_valid,
  input  logic                                 r_beat_last,
  input  logic                                 r_beat_error,
  input  logic [BEAT_WIDTH-1:0]                r_beat_data,
  output logic                                 line_freed,

  // Invalidate-all control
  input  logic                                 clear_hold,
  input  logic                                 clear_write,
  input  logic [SET_WIDTH-1:0]                 clear_set,
  output logic                                 miss_idle,

  // Parity errors
  input  logic                                 inject_request,
  output logic                                 inject_done,
  output logic [ERROR_WIDTH-1:0]               error_count
);

  localparam int unsigned SETS = 2 ** SET_WIDTH;

  logic                                  reset_n;

  // Grant stage
  logic                                  tag_read;
  logic [SET_WIDTH-1:0]                  tag_read_set;
  logic                                  grant_valid;
  logic                                  grant_refill;
  logic [CORES-1:0]                      grant_core;
  logic [SET_WIDTH-1:0]                  grant_set;
  logic [TAG_WIDTH-1:0]                  grant_tag;

  // Miss unit
  logic                                  allocate;
  logic                                  merge;
  logic                                  install;
  logic                                  install_write;
  logic [MISS_ENTRIES-1:0]               entry_valid;
  logic [MISS_ENTRIES-1:0][SET_WIDTH-1:0] entry_set;
  logic [MISS_ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag;
  logic [MISS_ENTRIES-1:0]               entry_way;
  logic                                  entry_free;
  logic                                  refill_request;
  logic [SET_WIDTH-1:0]                  refill_set;
  logic [TAG_WIDTH-1:0]                  refill_tag;
  logic                                  refill_way;
  logic [CORES-1:0]                      refill_cores;
  logic                                  refill_error;
  logic [BEAT_WIDTH-1:0]                 line_beat0;
  logic [BEAT_WIDTH-1:0]                 line_beat1;

  // Tag SRAM
  logic [2*TAG_WORD_WIDTH-1:0]           tag_read_data;
  logic                                  tag_write;
  logic [SET_WIDTH-1:0]                  tag_write_set;
  logic [2*TAG_WORD_WIDTH-1:0]           tag_write_data;
  logic [2*TAG_WORD_WIDTH-1:0]           tag_write_mask;

  // Compare stage
  logic [WAYS-1:0][TAG_WIDTH-1:0]        way_tag;
  logic [WAYS-1:0]                       way_valid;
  logic [WAYS-1:0][CORES-1:0]            way_presence;
  logic [WAYS-1:0]                       parity_error;
  logic [WAYS-1:0]                       match;
  logic [WAYS-1:0]                       reserved;
  logic [WAYS-1:0]                       core_present;
  logic [MISS_ENTRIES-1:0]               merge_entry;
  logic [EPOCH_WIDTH-1:0]                live_epoch;
  logic                                  core_request;
  logic                                  live;
  logic                                  any_parity_error;
  logic                                  hit;
  logic                                  hit_way;
  logic                                  wants_allocate;
  logic                                  owner_blocks;
  logic                                  owner_is_core;
  logic                                  both_reserved;
  logic                                  binv_blocked;
  logic                                  retry_full;
  logic                                  retry_binv;
  logic                                  retry_reserved;
  logic                                  retry;
  logic                                  lru_way;
  logic [WAYS-1:0]                       open_way;
  logic [WAYS-1:0]                       invalid_way;
  logic [WAYS-1:0]                       unheld_way;
  logic                                  victim_way;
  logic [CORES-1:0]                      victim_cores;
  logic                                  inject_now;
  logic [TAG_WORD_WIDTH-1:0]             install_word;

  // Retry owner, LRU, injection
  logic                                  owner_valid;
  logic [CORES-1:0]                      owner_core;
  logic [SETS-1:0]                       lru;
  logic                                  inject_seen;
  logic                                  inject_wait;

  // Data stages
  logic                                  access_first;
  logic                                  first_way;
  logic                                  data_valid;
  logic                                  data_read;
  logic                                  data_write;
  logic                                  data_install;
  logic                                  data_error;
  logic [CORES-1:0]                      data_cores;
  logic [SET_WIDTH-1:0]                  data_set;
  logic                                  data_way;
  logic                                  last_valid;
  logic                                  last_install;
  logic                                  last_error;
  logic [CORES-1:0]                      last_cores;
  logic                                  access_second;
  logic                                  sram_enable;
  logic                                  sram_write;
  logic [7:0]                            sram_address;
  logic [BEAT_WIDTH-1:0]                 sram_write_data;
  logic [BEAT_WIDTH-1:0]                 sram_read_data;
  logic                                  install_beat;
  logic                                  binv_line_clk;
  logic [LINE_WIDTH-BANK_WIDTH-1:0]      binv_line_upper;

  reset_pipeline u_reset_pipeline (
    .clk     (tag_clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // ==========================================================================
  // Arbiter and miss unit
  // ==========================================================================

  bank_arbiter #(
    .BANK (BANK)
  ) u_arbiter (
    .clk            (route_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_line     (issue_line),
    .issue_epoch    (issue_epoch),
    .refill_request (refill_request),
    .refill_set     (refill_set),
    .refill_tag     (refill_tag),
    .hold           (clear_hold),
    .tag_read       (tag_read),
    .tag_read_set   (tag_read_set),
    .grant_valid    (grant_valid),
    .grant_refill   (grant_refill),
    .grant_core     (grant_core),
    .grant_set      (grant_set),
    .grant_tag      (grant_tag),
    .grant_epoch    (grant_epoch)
  );

  assign grant = grant_core;

  miss_unit #(
    .BANK (BANK)
  ) u_miss (
    .clk            (miss_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate       (allocate),
    .allocate_set   (grant_set),
    .allocate_tag   (grant_tag),
    .allocate_way   (victim_way),
    .allocate_cores (grant_core),
    .merge          (merge),
    .merge_entry    (merge_entry),
    .merge_cores    (grant_core),
    .install        (install),
    .entry_valid    (entry_valid),
    .entry_set      (entry_set),
    .entry_tag      (entry_tag),
    .entry_way      (entry_way),
    .entry_free     (entry_free),
    .idle           (miss_idle),
    .refill_request (refill_request),
    .refill_set     (refill_set),
    .refill_tag     (refill_tag),
    .refill_way     (refill_way),
    .refill_cores   (refill_cores),
    .refill_error   (refill_error),
    .line_beat0     (line_beat0),
    .line_beat1     (line_beat1),
    .ar_request     (ar_request),
    .ar_line        (ar_line),
    .ar_taken       (ar_taken),
    .r_beat_valid   (r_beat_valid),
    .r_beat_last    (r_beat_last),
    .r_beat_error   (r_beat_error),
    .r_beat_data    (r_beat_data),
    .line_freed     (line_freed)
  );

  // ==========================================================================
  // Tag SRAM
  // ==========================================================================

  // Both arrays are kept idle while scan chains shift.
  tag_sram u_tag_sram (
    .clk           (tag_clk),
    .read_enable   (tag_read && !scan_en),
    .read_address  (tag_read_set),
    .read_data     (tag_read_data),
    .write_enable  (tag_write && !scan_en),
    .write_address (tag_write_set),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  // Way fields
  for (genvar way = 0; way < WAYS; way++) begin : tag_way
    logic [TAG_WORD_WIDTH-1:0] word;

    assign word               = tag_read_data[way*TAG_WORD_WIDTH +: TAG_WORD_WIDTH];
    assign way_tag[way]       = word[TAG_WIDTH-1:0];
    assign way_valid[way]     = word[VALID_BIT];
    assign way_presence[way]  = word[PRESENCE_LSB +: CORES];
    assign parity_error[way]  = word[PARITY_BIT] != (^{way_tag[way], way_valid[way]});
    assign match[way]         = way_valid[way] && (way_tag[way] == grant_tag);
    assign core_present[way]  = |(way_presence[way] & grant_core);
    assign invalid_way[way]   = !way_valid[way];
    assign unheld_way[way]    = way_valid[way] && (way_presence[way] == '0);
  end

  // Miss entries of this set
  always_comb begin
    merge_entry = '0;
    reserved    = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (entry_valid[entry] && (entry_set[entry] == grant_set)) begin
        reserved[entry_way[entry]] = 1'b1;
        if (entry_tag[entry] == grant_tag)
          merge_entry[entry] = 1'b1;
      end
    end
  end

  // Live epoch of the granted core
  always_comb begin
    live_epoch = '0;
    for (int core = 0; core < CORES; core++) begin
      if (grant_core[core])
        live_epoch = live_epoch | core_epoch[core];
    end
  end

  // Outcome
  assign core_request     = grant_valid && !grant_refill;
  assign live             = core_request && (live_epoch == grant_epoch);
  assign any_parity_error = |parity_error;
  assign hit              = live && !any_parity_error && (|match);
  assign hit_way          = !match[0];
  assign merge            = live && !any_parity_error && !(|match) && (|merge_entry);
  assign wants_allocate   = live && !any_parity_error && !(|match) && !(|merge_entry);
  assign install          = grant_valid && grant_refill;
  assign install_write    = install && !refill_error;

  // Victim choice
  // Ties between two equally good ways go to the LRU way.
  assign lru_way  = lru[grant_set];
  assign open_way = ~reserved;

  always_comb begin
    logic [WAYS-1:0] candidates;

    if (|(open_way & invalid_way))
      candidates = open_way & invalid_way;
    else if (|(open_way & unheld_way))
      candidates = open_way & unheld_way;
    else
      candidates = open_way;

    if (candidates[lru_way])
      victim_way = lru_way;
    else
      victim_way = !lru_way;
  end

  assign both_reserved = &reserved;
  assign victim_cores  = way_valid[victim_way] ? way_presence[victim_way] : '0;
  assign binv_blocked  = |(victim_cores & binv_busy);

  // Retry owner
  assign owner_is_core = owner_valid && ((owner_core & grant_core) != '0);
  assign owner_blocks  = owner_valid && !owner_is_core;

  assign retry_full     = wants_allocate && !owner_blocks && !entry_free;
  assign retry_binv     = wants_allocate && !owner_blocks && entry_free && !both_reserved
                          && binv_blocked;
  assign retry_reserved = wants_allocate && !owner_blocks && entry_free && both_reserved;
  assign allocate       = wants_allocate && !owner_blocks && entry_free && !both_reserved
                          && !binv_blocked;
  assign retry          = (live && any_parity_error) || (wants_allocate && !allocate);

  // Error injection
  assign inject_now = install_write && inject_seen && !inject_wait;

  // ==========================================================================
  // Tag write
  // ==========================================================================

  assign install_word = {4'b0000, refill_cores,
                         (^{grant_tag, 1'b1}) ^ inject_now, 1'b1, grant_tag};

  always_comb begin
    tag_write      = 1'b0;
    tag_write_set  = grant_set;
    tag_write_data = '0;
    tag_write_mask = '0;

    if (clear_write) begin
      tag_write     = 1'b1;
      tag_write_set = clear_set;
      tag_write_mask = '1;
    end else if (live && any_parity_error) begin
      tag_write      = 1'b1;
      tag_write_mask = {{TAG_WORD_WIDTH{parity_error[1]}}, {TAG_WORD_WIDTH{parity_error[0]}}};
    end else if (hit && !core_present[hit_way]) begin
      tag_write      = 1'b1;
      tag_write_data = '1;
      for (int way = 0; way < WAYS; way++) begin
        if (hit_way == 1'(way))
          tag_write_mask[way*TAG_WORD_WIDTH + PRESENCE_LSB +: CORES] = grant_core;
      end
    end else if (allocate) begin
      tag_write      = 1'b1;
      tag_write_mask = {{TAG_WORD_WIDTH{victim_way}}, {TAG_WORD_WIDTH{!victim_way}}};
    end else if (install_write) begin
      tag_write      = 1'b1;
      tag_write_data = {install_word, install_word};
      tag_write_mask = {{TAG_WORD_WIDTH{refill_way}}, {TAG_WORD_WIDTH{!refill_way}}};
    end
  end

  // ==========================================================================
  // Compare results
  // ==========================================================================

  always_ff @(posedge tag_clk) begin
    if (!reset_n) begin
      result_hit      <= '0;
      result_miss     <= '0;
      result_retry    <= '0;
      miss_done       <= '0;
      binv_request    <= '0;
      inv_all_request <= 1'b0;
    end else begin
      result_hit      <= hit ? grant_core : '0;
      result_miss     <= (merge || allocate) ? grant_core : '0;
      result_retry    <= retry ? grant_core : '0;
      miss_done       <= install ? refill_cores : '0;
      binv_request    <= allocate ? victim_cores : '0;
      inv_all_request <= live && any_parity_error;
    end
  end

  clock_gate u_binv_gate (
    .clk         (tag_clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (binv_line_clk)
  );

  // The bank bits are constant, so they are not registered.
  always_ff @(posedge binv_line_clk) begin
    binv_line_upper <= {way_tag[victim_way], grant_set};
  end

  assign binv_line = {binv_line_upper, BANK_WIDTH'(BANK)};

  // Retry owner
  // Any miss retried while the owner is free takes it, whether its set has
  // both ways reserved, the miss entries are full or a victim's holder has a
  // busy entry, so that other cores cannot allocate ahead of it for ever. The
  // owner is released at its own next compare that is not dropped, and taken
  // again if that compare is retried.
  always_ff @(posedge tag_clk) begin
    if (!reset_n) begin
      owner_valid <= 1'b0;
      owner_core  <= '0;
    end else if (retry_full || retry_binv || retry_reserved) begin
      owner_valid <= 1'b1;
      owner_core  <= grant_core;
    end else if (live && owner_is_core) begin
      owner_valid <= 1'b0;
    end
  end

  // LRU
  always_ff @(posedge tag_clk) begin
    if (!reset_n)
      lru <= '0;
    else if (hit)
      lru[grant_set] <= !hit_way;
    else if (install_write)
      lru[grant_set] <= !refill_way;
  end

  // Error count
  always_ff @(posedge tag_clk) begin
    if (!reset_n)
      error_count <= '0;
    else if (live && any_parity_error && (error_count != '1))
      error_count <= error_count + 1'b1;
  end

  // Error injection handshake
  // After an injection the request is ignored until it has dropped, since
  // the ring node clears it only after seeing inject_done.
  always_ff @(posedge tag_clk) begin
    if (!reset_n) begin
      inject_seen <= 1'b0;
      inject_wait <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_seen <= inject_request;
      inject_done <= inject_now;
      if (inject_now)
        inject_wait <= 1'b1;
      else if (!inject_seen)
        inject_wait <= 1'b0;
    end
  end

  // ==========================================================================
  // Data SRAM
  // ==========================================================================

  // Beat 0 is read or written at the compare edge, beat 1 one edge later.
  // Every core compare reads, so the enable does not wait for the tag match.
  assign access_first = core_request || install_write;
  assign first_way    = install ? refill_way : hit_way;

  always_ff @(posedge tag_clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_read  <= 1'b0;
      data_write <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      data_valid <= hit || install;
      data_read  <= hit;
      data_write <= install_write;
      last_valid <= data_valid;
    end
  end

  always_ff @(posedge tag_clk) begin
    data_install <= install;
    data_error   <= install && refill_error;
    data_cores   <= install ? refill_cores : grant_core;
    data_set     <= grant_set;
    data_way     <= first_way;
    last_install <= data_install;
    last_error   <= data_error;
    last_cores   <= data_cores;
  end

  assign access_second   = data_read || data_write;
  assign sram_enable     = (access_first || access_second) && !scan_en;
  assign sram_write      = access_second ? data_write : install_write;
  assign sram_address    = access_second ? {data_set, data_way, 1'b1}
                                         : {grant_set, first_way, 1'b0};
  assign sram_write_data = access_second ? line_beat1 : line_beat0;

  data_sram u_data_sram (
    .clk        (tag_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ==========================================================================
  // Beat to the bank output register
  // ==========================================================================

  assign beat_valid   = data_valid || last_valid;
  assign beat_last    = last_valid;
  assign beat_cores   = data_valid ? data_cores : last_cores;
  assign beat_error   = data_valid ? data_error : last_error;
  assign install_beat = data_valid ? data_install : last_install;

  // The crossbar takes the parity of both sources and selects after it, so
  // the select does not sit in front of the parity trees.
  assign beat_from_line = install_beat;
  assign beat_sram_data = sram_read_data;
  assign beat_line_data = data_valid ? line_beat0 : line_beat1;

  // Checks
  always_ff @(posedge tag_clk) begin
    if (reset_n) begin
      assert (!(clear_write && grant_valid))
        else $error("cache_bank: compare during the tag clear");
      assert (!(data_valid && last_valid))
        else $error("cache_bank: two beats in one cycle");
      assert (!(hit && (&match)))
        else $error("cache_bank: line held in both ways");
    end
  end

endmodule
