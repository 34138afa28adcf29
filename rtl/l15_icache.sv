// ============================================================================
// l15_icache.sv   L1.5 instruction cache top level
// ============================================================================

module l15_icache
  import l15_icache_pkg::*;
#(
  parameter int RETURN_DEPTH = 2
)
(
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,

  // Fetch ports
  input  logic [CORES-1:0]              fetch_valid,
  output logic [CORES-1:0]              fetch_ready,
  input  logic [CORES*LINE_WIDTH-1:0]   fetch_addr,

  // Fill ports
  output logic [CORES-1:0]              fill_valid,
  output logic [CORES-1:0]              fill_last,
  output logic [CORES*BEAT_WIDTH-1:0]   fill_data,
  output logic [CORES*WORDS-1:0]        fill_parity,

  // Back-invalidation ports
  output logic [CORES-1:0]              binv_valid,
  input  logic [CORES-1:0]              binv_ready,
  output logic [CORES*LINE_WIDTH-1:0]   binv_addr,
  output logic [CORES-1:0]              binv_all,

  // AXI4 read address
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [3:0]                    axi_arid,
  output logic [39:0]                   axi_araddr,
  output logic [7:0]                    axi_arlen,
  output logic [2:0]                    axi_arsize,
  output logic [1:0]                    axi_arburst,
  output logic                          axi_arlock,
  output logic [3:0]                    axi_arcache,
  output logic [2:0]                    axi_arprot,
  output logic [3:0]                    axi_arqos,

  // AXI4 read data
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [3:0]                    axi_rid,
  input  logic [BEAT_WIDTH-1:0]         axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast,

  // Register ring
  input  logic                          ring_in_valid,
  input  logic [31:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [31:0]                   ring_out_data,

  // Test
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [31:0]                   scan_in,
  output logic [31:0]                   scan_out
);

  // Clocks
  logic [3:0]                           group_clk;
  logic                                 ring_domain_clk;

  // Ring node
  logic [CODE_BASE_WIDTH-1:0]           code_base;
  logic                                 code_base_loaded;
  logic                                 inv_all_start;
  logic                                 inv_all_busy;
  logic [BANKS-1:0]                     inject_request;
  logic [BANKS-1:0]                     inject_done;
  logic [BANKS-1:0][ERROR_WIDTH-1:0]    error_count;

  // Invalidate-all control
  logic [CORES-1:0]                     port_open;
  logic [CORES-1:0]                     queue_empty;
  logic [CORES-1:0]                     sequence_done;
  logic                                 flag_request;
  logic                                 clear_hold;
  logic                                 clear_write;
  logic [SET_WIDTH-1:0]                 clear_set;
  logic [BANKS-1:0]                     miss_idle;

  // Presented requests
  logic [CORES-1:0]                     issue_valid;
  logic [CORES-1:0][LINE_WIDTH-1:0]     issue_line;
  logic [CORES-1:0][EPOCH_WIDTH-1:0]    core_epoch;

  // Bank events, by bank
  logic [BANKS-1:0][CORES-1:0]          bank_grant;
  logic [BANKS-1:0][EPOCH_WIDTH-1:0]    bank_grant_epoch;
  logic [BANKS-1:0][CORES-1:0]          bank_result_hit;
  logic [BANKS-1:0][CORES-1:0]          bank_result_miss;
  logic [BANKS-1:0][CORES-1:0]          bank_result_retry;
  logic [BANKS-1:0][CORES-1:0]          bank_miss_done;
  logic [BANKS-1:0][CORES-1:0]          bank_binv_request;
  logic [BANKS-1:0][LINE_WIDTH-1:0]     bank_binv_line;
  logic [BANKS-1:0][CORES-1:0]          bank_binv_busy;
  logic [BANKS-1:0]                     bank_inv_all_request;

  // Bank events, by core
  logic [CORES-1:0][BANKS-1:0]          core_grant;
  logic [CORES-1:0][BANKS-1:0]          core_result_hit;
  logic [CORES-1:0][BANKS-1:0]          core_result_miss;
  logic [CORES-1:0][BANKS-1:0]          core_result_retry;
  logic [CORES-1:0][BANKS-1:0]          core_miss_done;
  logic [CORES-1:0][BANKS-1:0]          core_commit;
  logic [CORES-1:0][BANKS-1:0]          core_binv_request;
  logic [CORES-1:0][BANKS-1:0]          core_binv_busy;

  // Beats
  logic [BANKS-1:0]                     beat_valid;
  logic [BANKS-1:0]                     beat_last;
  logic [BANKS-1:0]                     beat_error;
  logic [BANKS-1:0][CORES-1:0]          beat_cores;
  logic [BANKS-1:0]                     beat_from_line;
  logic [BANKS-1:0][BEAT_WIDTH-1:0]     beat_sram_data;
  logic [BANKS-1:0][BEAT_WIDTH-1:0]     beat_line_data;
  logic [CORES-1:0]                     return_valid;
  logic [CORES-1:0]                     return_last;
  logic [CORES-1:0][BEAT_WIDTH-1:0]     return_data;
  logic [CORES-1:0][WORDS-1:0]          return_parity;
  logic [CORES-1:0]                     fill_done;

  // Refills
  logic [BANKS-1:0]                     ar_request;
  logic [BANKS-1:0][LINE_WIDTH-1:0]     ar_line;
  logic [BANKS-1:0]                     ar_taken;
  logic [BANKS-1:0]                     r_beat_valid;
  logic                                 r_beat_last;
  logic                                 r_beat_error;
  logic [BEAT_WIDTH-1:0]                r_beat_data;
  logic [BANKS-1:0]                     line_freed;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and register ring
  // ==========================================================================

  clock_control u_clock_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_clk        (ring_clk),
    .group_clk       (group_clk),
    .ring_domain_clk (ring_domain_clk)
  );

  ring_node u_ring_node (
    .ring_clk         (ring_domain_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk              (group_clk[RING_GROUP]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .code_base        (code_base),
    .code_base_loaded (code_base_loaded),
    .inv_all_start    (inv_all_start),
    .inv_all_busy     (inv_all_busy),
    .inject_request   (inject_request),
    .inject_done      (inject_done),
    .parity_counts    (error_count)
  );

  invalidate_control u_invalidate_control (
    .clk              (group_clk[CONTROL_GROUP]),
    .rst_n            (rst_n),
    .inv_all_start    (inv_all_start),
    .code_base_loaded (code_base_loaded),
    .busy             (inv_all_busy),
    .queue_empty      (queue_empty),
    .miss_idle        (miss_idle),
    .port_open        (port_open),
    .sequence_done    (sequence_done),
    .flag_request     (flag_request),
    .clear_hold       (clear_hold),
    .clear_write      (clear_write),
    .clear_set        (clear_set)
  );

  // ==========================================================================
  // Event wiring from banks to cores
  // ==========================================================================

  for (genvar core = 0; core < CORES; core++) begin : core_events
    for (genvar bank = 0; bank < BANKS; bank++) begin : bank_events
      assign core_grant[core][bank]        = bank_grant[bank][core];
      assign core_result_hit[core][bank]   = bank_result_hit[bank][core];
      assign core_result_miss[core][bank]  = bank_result_miss[bank][core];
      assign core_result_retry[core][bank] = bank_result_retry[bank][core];
      assign core_miss_done[core][bank]    = bank_miss_done[bank][core];
      assign core_commit[core][bank]       = bank_result_hit[bank][core] || bank_result_miss[bank][core];
      assign core_binv_request[core][bank] = bank_binv_request[bank][core];
      assign bank_binv_busy[bank][core]    = core_binv_busy[core][bank];
    end

    assign fill_done[core] = fill_valid[core] && fill_last[core];
  end

  // ==========================================================================
  // Request queues
  // ==========================================================================

  request_queue u_request_queue_0 (
    .clk          (group_clk[QUEUE_GROUP[2*0 +: 2]]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid[0]),
    .fetch_ready  (fetch_ready[0]),
    .fetch_addr   (fetch_addr[0*LINE_WIDTH +: LINE_WIDTH]),
    .issue_valid  (issue_valid[0]),
    .issue_line   (issue_line[0]),
    .epoch        (core_epoch[0]),
    .grant        (core_grant[0]),
    .grant_epoch  (bank_grant_epoch),
    .result_hit   (core_result_hit[0]),
    .result_miss  (core_result_miss[0]),
    .result_retry (core_result_retry[0]),
    .miss_done    (core_miss_done[0]),
    .port_open    (port_open[0]),
    .empty        (queue_empty[0])
  );

  request_queue u_request_queue_1 (
    .clk          (group_clk[QUEUE_GROUP[2*1 +: 2]]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid[1]),
    .fetch_ready  (fetch_ready[1]),
    .fetch_addr   (fetch_addr[1*LINE_WIDTH +: LINE_WIDTH]),
    .issue_valid  (issue_valid[1]),
    .issue_line   (issue_line[1]),
    .epoch        (core_epoch[1]),
    .grant        (core_grant[1]),
    .grant_epoch  (bank_grant_epoch),
    .result_hit   (core_result_hit[1]),
    .result_miss  (core_result_miss[1]),
    .result_retry (core_result_retry[1]),
    .miss_done    (core_miss_done[1]),
    .port_open    (port_open[1]),
    .empty        (queue_empty[1])
  );

  request_queue u_request_queue_2 (
    .clk          (group_clk[QUEUE_GROUP[2*2 +: 2]]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid[2]),
    .fetch_ready  (fetch_ready[2]),
    .fetch_addr   (fetch_addr[2*LINE_WIDTH +: LINE_WIDTH]),
    .issue_valid  (issue_valid[2]),
    .issue_line   (issue_line[2]),
    .epoch        (core_epoch[2]),
    .grant        (core_grant[2]),
    .grant_epoch  (bank_grant_epoch),
    .result_hit   (core_result_hit[2]),
    .result_miss  (core_result_miss[2]),
    .result_retry (core_result_retry[2]),
    .miss_done    (core_miss_done[2]),
    .port_open    (port_open[2]),
    .empty        (queue_empty[2])
  );

  request_queue u_request_queue_3 (
    .clk          (group_clk[QUEUE_GROUP[2*3 +: 2]]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid[3]),
    .fetch_ready  (fetch_ready[3]),
    .fetch_addr   (fetch_addr[3*LINE_WIDTH +: LINE_WIDTH]),
    .issue_valid  (issue_valid[3]),
    .issue_line   (issue_line[3]),
    .epoch        (core_epoch[3]),
    .grant        (core_grant[3]),
    .grant_epoch  (bank_grant_epoch),
    .result_hit   (core_result_hit[3]),
    .result_miss  (core_result_miss[3]),
    .result_retry (core_result_retry[3]),
    .miss_done    (core_miss_done[3]),
    .port_open    (port_open[3]),
    .empty        (queue_empty[3])
  );

  request_queue u_request_queue_4 (
    .clk          (group_clk[QUEUE_GROUP[2*4 +: 2]]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid[4]),
    .fetch_ready  (fetch_ready[4]),
    .fetch_addr   (fetch_addr[4*LINE_WIDTH +: LINE_WIDTH]),
    .issue_valid  (issue_valid[4]),
    .issue_line   (issue_line[4]),
    .epoch        (core_epoch[4]),
    .grant        (core_grant[4]),
    .grant_epoch  (bank_grant_epoch),
    .result_hit   (core_result_hit[4]),
    .result_miss  (core_result_miss[4]),
    .result_retry (core_result_retry[4]),
    .miss_done    (core_miss_done[4]),
    .port_open    (port_open[4]),
    .empty        (queue_empty[4])
  );

  request_queue u_request_queue_5 (
    .clk          (group_clk[QUEUE_GROUP[2*5 +: 2]]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid[5]),
    .fetch_ready  (fetch_ready[5]),
    .fetch_addr   (fetch_addr[5*LINE_WIDTH +: LINE_WIDTH]),
    .issue_valid  (issue_valid[5]),
    .issue_line   (issue_line[5]),
    .epoch        (core_epoch[5]),
    .grant        (core_grant[5]),
    .grant_epoch  (bank_grant_epoch),
    .result_hit   (core_result_hit[5]),
    .result_miss  (core_result_miss[5]),
    .result_retry (core_result_retry[5]),
    .miss_done    (core_miss_done[5]),
    .port_open    (port_open[5]),
    .empty        (queue_empty[5])
  );

  request_queue u_request_queue_6 (
    .clk          (group_clk[QUEUE_GROUP[2*6 +: 2]]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid[6]),
    .fetch_ready  (fetch_ready[6]),
    .fetch_addr   (fetch_addr[6*LINE_WIDTH +: LINE_WIDTH]),
    .issue_valid  (issue_valid[6]),
    .issue_line   (issue_line[6]),
    .epoch        (core_epoch[6]),
    .grant        (core_grant[6]),
    .grant_epoch  (bank_grant_epoch),
    .result_hit   (core_result_hit[6]),
    .result_miss  (core_result_miss[6]),
    .result_retry (core_result_retry[6]),
    .miss_done    (core_miss_done[6]),
    .port_open    (port_open[6]),
    .empty        (queue_empty[6])
  );

  request_queue u_request_queue_7 (
    .clk          (group_clk[QUEUE_GROUP[2*7 +: 2]]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid[7]),
    .fetch_ready  (fetch_ready[7]),
    .fetch_addr   (fetch_addr[7*LINE_WIDTH +: LINE_WIDTH]),
    .issue_valid  (issue_valid[7]),
    .issue_line   (issue_line[7]),
    .epoch        (core_epoch[7]),
    .grant        (core_grant[7]),
    .grant_epoch  (bank_grant_epoch),
    .result_hit   (core_result_hit[7]),
    .result_miss  (core_result_miss[7]),
    .result_retry (core_result_retry[7]),
    .miss_done    (core_miss_done[7]),
    .port_open    (port_open[7]),
    .empty        (queue_empty[7])
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  cache_bank #(
    .BANK (0)
  ) u_bank_0 (
    .route_clk       (group_clk[BANK_ROUTE_GROUP[2*0 +: 2]]),
    .tag_clk         (group_clk[BANK_TAG_GROUP[2*0 +: 2]]),
    .miss_clk        (group_clk[BANK_MISS_GROUP[2*0 +: 2]]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .issue_epoch     (core_epoch),
    .core_epoch      (core_epoch),
    .grant           (bank_grant[0]),
    .grant_epoch     (bank_grant_epoch[0]),
    .result_hit      (bank_result_hit[0]),
    .result_miss     (bank_result_miss[0]),
    .result_retry    (bank_result_retry[0]),
    .miss_done       (bank_miss_done[0]),
    .binv_busy       (bank_binv_busy[0]),
    .binv_request    (bank_binv_request[0]),
    .binv_line       (bank_binv_line[0]),
    .inv_all_request (bank_inv_all_request[0]),
    .beat_valid      (beat_valid[0]),
    .beat_last       (beat_last[0]),
    .beat_error      (beat_error[0]),
    .beat_cores      (beat_cores[0]),
    .beat_from_line  (beat_from_line[0]),
    .beat_sram_data  (beat_sram_data[0]),
    .beat_line_data  (beat_line_data[0]),
    .ar_request      (ar_request[0]),
    .ar_line         (ar_line[0]),
    .ar_taken        (ar_taken[0]),
    .r_beat_valid    (r_beat_valid[0]),
    .r_beat_last     (r_beat_last),
    .r_beat_error    (r_beat_error),
    .r_beat_data     (r_beat_data),
    .line_freed      (line_freed[0]),
    .clear_hold      (clear_hold),
    .clear_write     (clear_write),
    .clear_set       (clear_set),
    .miss_idle       (miss_idle[0]),
    .inject_request  (inject_request[0]),
    .inject_done     (inject_done[0]),
    .error_count     (error_count[0])
  );

  cache_bank #(
    .BANK (1)
  ) u_bank_1 (
    .route_clk       (group_clk[BANK_ROUTE_GROUP[2*1 +: 2]]),
    .tag_clk         (group_clk[BANK_TAG_GROUP[2*1 +: 2]]),
    .miss_clk        (group_clk[BANK_MISS_GROUP[2*1 +: 2]]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .issue_epoch     (core_epoch),
    .core_epoch      (core_epoch),
    .grant           (bank_grant[1]),
    .grant_epoch     (bank_grant_epoch[1]),
    .result_hit      (bank_result_hit[1]),
    .result_miss     (bank_result_miss[1]),
    .result_retry    (bank_result_retry[1]),
    .miss_done       (bank_miss_done[1]),
    .binv_busy       (bank_binv_busy[1]),
    .binv_request    (bank_binv_request[1]),
    .binv_line       (bank_binv_line[1]),
    .inv_all_request (bank_inv_all_request[1]),
    .beat_valid      (beat_valid[1]),
    .beat_last       (beat_last[1]),
    .beat_error      (beat_error[1]),
    .beat_cores      (beat_cores[1]),
    .beat_from_line  (beat_from_line[1]),
    .beat_sram_data  (beat_sram_data[1]),
    .beat_line_data  (beat_line_data[1]),
    .ar_request      (ar_request[1]),
    .ar_line         (ar_line[1]),
    .ar_taken        (ar_taken[1]),
    .r_beat_valid    (r_beat_valid[1]),
    .r_beat_last     (r_beat_last),
    .r_beat_error    (r_beat_error),
    .r_beat_data     (r_beat_data),
    .line_freed      (line_freed[1]),
    .clear_hold      (clear_hold),
    .clear_write     (clear_write),
    .clear_set       (clear_set),
    .miss_idle       (miss_idle[1]),
    .inject_request  (inject_request[1]),
    .inject_done     (inject_done[1]),
    .error_count     (error_count[1])
  );

  cache_bank #(
    .BANK (2)
  ) u_bank_2 (
    .route_clk       (group_clk[BANK_ROUTE_GROUP[2*2 +: 2]]),
    .tag_clk         (group_clk[BANK_TAG_GROUP[2*2 +: 2]]),
    .miss_clk        (group_clk[BANK_MISS_GROUP[2*2 +: 2]]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .issue_epoch     (core_epoch),
    .core_epoch      (core_epoch),
    .grant           (bank_grant[2]),
    .grant_epoch     (bank_grant_epoch[2]),
    .result_hit      (bank_result_hit[2]),
    .result_miss     (bank_result_miss[2]),
    .result_retry    (bank_result_retry[2]),
    .miss_done       (bank_miss_done[2]),
    .binv_busy       (bank_binv_busy[2]),
    .binv_request    (bank_binv_request[2]),
    .binv_line       (bank_binv_line[2]),
    .inv_all_request (bank_inv_all_request[2]),
    .beat_valid      (beat_valid[2]),
    .beat_last       (beat_last[2]),
    .beat_error      (beat_error[2]),
    .beat_cores      (beat_cores[2]),
    .beat_from_line  (beat_from_line[2]),
    .beat_sram_data  (beat_sram_data[2]),
    .beat_line_data  (beat_line_data[2]),
    .ar_request      (ar_request[2]),
    .ar_line         (ar_line[2]),
    .ar_taken        (ar_taken[2]),
    .r_beat_valid    (r_beat_valid[2]),
    .r_beat_last     (r_beat_last),
    .r_beat_error    (r_beat_error),
    .r_beat_data     (r_beat_data),
    .line_freed      (line_freed[2]),
    .clear_hold      (clear_hold),
    .clear_write     (clear_write),
    .clear_set       (clear_set),
    .miss_idle       (miss_idle[2]),
    .inject_request  (inject_request[2]),
    .inject_done     (inject_done[2]),
    .error_count     (error_count[2])
  );

  cache_bank #(
    .BANK (3)
  ) u_bank_3 (
    .route_clk       (group_clk[BANK_ROUTE_GROUP[2*3 +: 2]]),
    .tag_clk         (group_clk[BANK_TAG_GROUP[2*3 +: 2]]),
    .miss_clk        (group_clk[BANK_MISS_GROUP[2*3 +: 2]]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .issue_epoch     (core_epoch),
    .core_epoch      (core_epoch),
    .grant           (bank_grant[3]),
    .grant_epoch     (bank_grant_epoch[3]),
    .result_hit      (bank_result_hit[3]),
    .result_miss     (bank_result_miss[3]),
    .result_retry    (bank_result_retry[3]),
    .miss_done       (bank_miss_done[3]),
    .binv_busy       (bank_binv_busy[3]),
    .binv_request    (bank_binv_request[3]),
    .binv_line       (bank_binv_line[3]),
    .inv_all_request (bank_inv_all_request[3]),
    .beat_valid      (beat_valid[3]),
    .beat_last       (beat_last[3]),
    .beat_error      (beat_error[3]),
    .beat_cores      (beat_cores[3]),
    .beat_from_line  (beat_from_line[3]),
    .beat_sram_data  (beat_sram_data[3]),
    .beat_line_data  (beat_line_data[3]),
    .ar_request      (ar_request[3]),
    .ar_line         (ar_line[3]),
    .ar_taken        (ar_taken[3]),
    .r_beat_valid    (r_beat_valid[3]),
    .r_beat_last     (r_beat_last),
    .r_beat_error    (r_beat_error),
    .r_beat_data     (r_beat_data),
    .line_freed      (line_freed[3]),
    .clear_hold      (clear_hold),
    .clear_write     (clear_write),
    .clear_set       (clear_set),
    .miss_idle       (miss_idle[3]),
    .inject_request  (inject_request[3]),
    .inject_done     (inject_done[3]),
    .error_count     (error_count[3])
  );

  // ==========================================================================
  // AXI4 read master
  // ==========================================================================

  axi_read_master u_axi_read_master (
    .clk          (group_clk[AXI_GROUP]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .code_base    (code_base),
    .ar_request   (ar_request),
    .ar_line      (ar_line),
    .ar_taken     (ar_taken),
    .r_beat_valid (r_beat_valid),
    .r_beat_last  (r_beat_last),
    .r_beat_error (r_beat_error),
    .r_beat_data  (r_beat_data),
    .line_freed   (line_freed),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arlock   (axi_arlock),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // ==========================================================================
  // Return path
  // ==========================================================================

  return_crossbar u_return_crossbar (
    .bank_clk    ({group_clk[BANK_OUTPUT_GROUP[2*3 +: 2]], group_clk[BANK_OUTPUT_GROUP[2*2 +: 2]],
                   group_clk[BANK_OUTPUT_GROUP[2*1 +: 2]], group_clk[BANK_OUTPUT_GROUP[2*0 +: 2]]}),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat_error  (beat_error),
    .beat_cores  (beat_cores),
    .beat_from_line (beat_from_line),
    .beat_sram_data (beat_sram_data),
    .beat_line_data (beat_line_data),
    .core_valid  (return_valid),
    .core_last   (return_last),
    .core_data   (return_data),
    .core_parity (return_parity)
  );

  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer_0 (
    .clk         (group_clk[RETURN_GROUP[2*0 +: 2]]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (return_valid[0]),
    .beat_last   (return_last[0]),
    .beat_data   (return_data[0]),
    .beat_parity (return_parity[0]),
    .fill_valid  (fill_valid[0]),
    .fill_last   (fill_last[0]),
    .fill_data   (fill_data[0*BEAT_WIDTH +: BEAT_WIDTH]),
    .fill_parity (fill_parity[0*WORDS +: WORDS])
  );

  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer_1 (
    .clk         (group_clk[RETURN_GROUP[2*1 +: 2]]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (return_valid[1]),
    .beat_last   (return_last[1]),
    .beat_data   (return_data[1]),
    .beat_parity (return_parity[1]),
    .fill_valid  (fill_valid[1]),
    .fill_last   (fill_last[1]),
    .fill_data   (fill_data[1*BEAT_WIDTH +: BEAT_WIDTH]),
    .fill_parity (fill_parity[1*WORDS +: WORDS])
  );

  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer_2 (
    .clk         (group_clk[RETURN_GROUP[2*2 +: 2]]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (return_valid[2]),
    .beat_last   (return_last[2]),
    .beat_data   (return_data[2]),
    .beat_parity (return_parity[2]),
    .fill_valid  (fill_valid[2]),
    .fill_last   (fill_last[2]),
    .fill_data   (fill_data[2*BEAT_WIDTH +: BEAT_WIDTH]),
    .fill_parity (fill_parity[2*WORDS +: WORDS])
  );

  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer_3 (
    .clk         (group_clk[RETURN_GROUP[2*3 +: 2]]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (return_valid[3]),
    .beat_last   (return_last[3]),
    .beat_data   (return_data[3]),
    .beat_parity (return_parity[3]),
    .fill_valid  (fill_valid[3]),
    .fill_last   (fill_last[3]),
    .fill_data   (fill_data[3*BEAT_WIDTH +: BEAT_WIDTH]),
    .fill_parity (fill_parity[3*WORDS +: WORDS])
  );

  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer_4 (
    .clk         (group_clk[RETURN_GROUP[2*4 +: 2]]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (return_valid[4]),
    .beat_last   (return_last[4]),
    .beat_data   (return_data[4]),
    .beat_parity (return_parity[4]),
    .fill_valid  (fill_valid[4]),
    .fill_last   (fill_last[4]),
    .fill_data   (fill_data[4*BEAT_WIDTH +: BEAT_WIDTH]),
    .fill_parity (fill_parity[4*WORDS +: WORDS])
  );

  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer_5 (
    .clk         (group_clk[RETURN_GROUP[2*5 +: 2]]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (return_valid[5]),
    .beat_last   (return_last[5]),
    .beat_data   (return_data[5]),
    .beat_parity (return_parity[5]),
    .fill_valid  (fill_valid[5]),
    .fill_last   (fill_last[5]),
    .fill_data   (fill_data[5*BEAT_WIDTH +: BEAT_WIDTH]),
    .fill_parity (fill_parity[5*WORDS +: WORDS])
  );

  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer_6 (
    .clk         (group_clk[RETURN_GROUP[2*6 +: 2]]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (return_valid[6]),
    .beat_last   (return_last[6]),
    .beat_data   (return_data[6]),
    .beat_parity (return_parity[6]),
    .fill_valid  (fill_valid[6]),
    .fill_last   (fill_last[6]),
    .fill_data   (fill_data[6*BEAT_WIDTH +: BEAT_WIDTH]),
    .fill_parity (fill_parity[6*WORDS +: WORDS])
  );

  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer_7 (
    .clk         (group_clk[RETURN_GROUP[2*7 +: 2]]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (return_valid[7]),
    .beat_last   (return_last[7]),
    .beat_data   (return_data[7]),
    .beat_parity (return_parity[7]),
    .fill_valid  (fill_valid[7]),
    .fill_last   (fill_last[7]),
    .fill_data   (fill_data[7*BEAT_WIDTH +: BEAT_WIDTH]),
    .fill_parity (fill_parity[7*WORDS +: WORDS])
  );

  // ==========================================================================
  // Back-invalidation queues
  // ==========================================================================

  binv_queue u_binv_queue_0 (
    .clk              (group_clk[BINV_GROUP[2*0 +: 2]]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .binv_request     (core_binv_request[0]),
    .binv_line        (bank_binv_line),
    .busy             (core_binv_busy[0]),
    .parity_request   (bank_inv_all_request),
    .sequence_request (flag_request),
    .sequence_done    (sequence_done[0]),
    .commit           (core_commit[0]),
    .fill_done        (fill_done[0]),
    .binv_valid       (binv_valid[0]),
    .binv_ready       (binv_ready[0]),
    .binv_addr        (binv_addr[0*LINE_WIDTH +: LINE_WIDTH]),
    .binv_all         (binv_all[0])
  );

  binv_queue u_binv_queue_1 (
    .clk              (group_clk[BINV_GROUP[2*1 +: 2]]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .binv_request     (core_binv_request[1]),
    .binv_line        (bank_binv_line),
    .busy             (core_binv_busy[1]),
    .parity_request   (bank_inv_all_request),
    .sequence_request (flag_request),
    .sequence_done    (sequence_done[1]),
    .commit           (core_commit[1]),
    .fill_done        (fill_done[1]),
    .binv_valid       (binv_valid[1]),
    .binv_ready       (binv_ready[1]),
    .binv_addr        (binv_addr[1*LINE_WIDTH +: LINE_WIDTH]),
    .binv_all         (binv_all[1])
  );

  binv_queue u_binv_queue_2 (
    .clk              (group_clk[BINV_GROUP[2*2 +: 2]]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .binv_request     (core_binv_request[2]),
    .binv_line        (bank_binv_line),
    .busy             (core_binv_busy[2]),
    .parity_request   (bank_inv_all_request),
    .sequence_request (flag_request),
    .sequence_done    (sequence_done[2]),
    .commit           (core_commit[2]),
    .fill_done        (fill_done[2]),
    .binv_valid       (binv_valid[2]),
    .binv_ready       (binv_ready[2]),
    .binv_addr        (binv_addr[2*LINE_WIDTH +: LINE_WIDTH]),
    .binv_all         (binv_all[2])
  );

  binv_queue u_binv_queue_3 (
    .clk              (group_clk[BINV_GROUP[2*3 +: 2]]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .binv_request     (core_binv_request[3]),
    .binv_line        (bank_binv_line),
    .busy             (core_binv_busy[3]),
    .parity_request   (bank_inv_all_request),
    .sequence_request (flag_request),
    .sequence_done    (sequence_done[3]),
    .commit           (core_commit[3]),
    .fill_done        (fill_done[3]),
    .binv_valid       (binv_valid[3]),
    .binv_ready       (binv_ready[3]),
    .binv_addr        (binv_addr[3*LINE_WIDTH +: LINE_WIDTH]),
    .binv_all         (binv_all[3])
  );

  binv_queue u_binv_queue_4 (
    .clk              (group_clk[BINV_GROUP[2*4 +: 2]]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .binv_request     (core_binv_request[4]),
    .binv_line        (bank_binv_line),
    .busy             (core_binv_busy[4]),
    .parity_request   (bank_inv_all_request),
    .sequence_request (flag_request),
    .sequence_done    (sequence_done[4]),
    .commit           (core_commit[4]),
    .fill_done        (fill_done[4]),
    .binv_valid       (binv_valid[4]),
    .binv_ready       (binv_ready[4]),
    .binv_addr        (binv_addr[4*LINE_WIDTH +: LINE_WIDTH]),
    .binv_all         (binv_all[4])
  );

  binv_queue u_binv_queue_5 (
    .clk              (group_clk[BINV_GROUP[2*5 +: 2]]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .binv_request     (core_binv_request[5]),
    .binv_line        (bank_binv_line),
    .busy             (core_binv_busy[5]),
    .parity_request   (bank_inv_all_request),
    .sequence_request (flag_request),
    .sequence_done    (sequence_done[5]),
    .commit           (core_commit[5]),
    .fill_done        (fill_done[5]),
    .binv_valid       (binv_valid[5]),
    .binv_ready       (binv_ready[5]),
    .binv_addr        (binv_addr[5*LINE_WIDTH +: LINE_WIDTH]),
    .binv_all         (binv_all[5])
  );

  binv_queue u_binv_queue_6 (
    .clk              (group_clk[BINV_GROUP[2*6 +: 2]]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .binv_request     (core_binv_request[6]),
    .binv_line        (bank_binv_line),
    .busy             (core_binv_busy[6]),
    .parity_request   (bank_inv_all_request),
    .sequence_request (flag_request),
    .sequence_done    (sequence_done[6]),
    .commit           (core_commit[6]),
    .fill_done        (fill_done[6]),
    .binv_valid       (binv_valid[6]),
    .binv_ready       (binv_ready[6]),
    .binv_addr        (binv_addr[6*LINE_WIDTH +: LINE_WIDTH]),
    .binv_all         (binv_all[6])
  );

  binv_queue u_binv_queue_7 (
    .clk              (group_clk[BINV_GROUP[2*7 +: 2]]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .binv_request     (core_binv_request[7]),
    .binv_line        (bank_binv_line),
    .busy             (core_binv_busy[7]),
    .parity_request   (bank_inv_all_request),
    .sequence_request (flag_request),
    .sequence_done    (sequence_done[7]),
    .commit           (core_commit[7]),
    .fill_done        (fill_done[7]),
    .binv_valid       (binv_valid[7]),
    .binv_ready       (binv_ready[7]),
    .binv_addr        (binv_addr[7*LINE_WIDTH +: LINE_WIDTH]),
    .binv_all         (binv_all[7])
  );

endmodule
