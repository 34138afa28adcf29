// ============================================================================
// miss_unit.sv   Miss entries and refill line buffer of one bank
// ============================================================================

module miss_unit
  import l15_icache_pkg::*;
#(
  parameter int unsigned BANK = 0
)
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Compare stage decisions, applied at the compare edge
  input  logic                                   allocate,
  input  logic [SET_WIDTH-1:0]                   allocate_set,
  input  logic [TAG_WIDTH-1:0]                   allocate_tag,
  input  logic                                   allocate_way,
  input  logic [CORES-1:0]                       allocate_cores,
  input  logic                                   merge,
  input  logic [MISS_ENTRIES-1:0]                merge_entry,
  input  logic [CORES-1:0]                       merge_cores,
  input  logic                                   install,

  // Entries seen by the compare stage
  output logic [MISS_ENTRIES-1:0]                entry_valid,
  output logic [MISS_ENTRIES-1:0][SET_WIDTH-1:0] entry_set,
  output logic [MISS_ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag,
  output logic [MISS_ENTRIES-1:0]                entry_way,
  output logic                                   entry_free,
  output logic                                   idle,

  // Refill install of the oldest entry
  output logic                                   refill_request,
  output logic [SET_WIDTH-1:0]                   refill_set,
  output logic [TAG_WIDTH-1:0]                   refill_tag,
  output logic                                   refill_way,
  output logic [CORES-1:0]                       refill_cores,
  output logic                                   refill_error,
  output logic [BEAT_WIDTH-1:0]                  line_beat0,
  output logic [BEAT_WIDTH-1:0]                  line_beat1,

  // AXI read master
  output logic                                   ar_request,
  output logic [LINE_WIDTH-1:0]                  ar_line,
  input  logic                                   ar_taken,
  input  logic                                   r_beat_valid,
  input  logic                                   r_beat_last,
  input  logic                                   r_beat_error,
  input  logic [BEAT_WIDTH-1:0]                  r_beat_data,
  output logic                                   line_freed
);

  localparam int unsigned INDEX_WIDTH   = $clog2(MISS_ENTRIES);
  localparam int unsigned POINTER_WIDTH = INDEX_WIDTH + 1;

  logic                                  reset_n;

  logic [MISS_ENTRIES-1:0][CORES-1:0]    entry_cores;
  logic [INDEX_WIDTH-1:0]                free_index;

  logic [INDEX_WIDTH-1:0]                order [MISS_ENTRIES];
  logic [POINTER_WIDTH-1:0]              order_head;
  logic [POINTER_WIDTH-1:0]              order_issue;
  logic [POINTER_WIDTH-1:0]              order_tail;
  logic [INDEX_WIDTH-1:0]                head_entry;
  logic [INDEX_WIDTH-1:0]                issue_entry;
  logic [MISS_ENTRIES-1:0]               entry_valid_next;

  logic [BEAT_WIDTH-1:0]                 half_data [2];
  logic [1:0]                            beat_present;
  logic [1:0]                            beat_error;

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Lowest free entry
  always_comb begin
    entry_free = 1'b0;
    free_index = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        entry_free = 1'b1;
        free_index = INDEX_WIDTH'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : miss_entry
    logic                 allocate_here;
    logic                 cores_load;
    logic                 line_clk;
    logic                 cores_clk;
    logic [SET_WIDTH-1:0] set;
    logic [TAG_WIDTH-1:0] tag;
    logic                 way;
    logic [CORES-1:0]     cores;

    assign allocate_here = allocate && (free_index == INDEX_WIDTH'(entry));
    assign cores_load    = allocate_here || (merge && merge_entry[entry]);

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      set <= allocate_set;
      tag <= allocate_tag;
      way <= allocate_way;
    end

    assign entry_set[entry] = set;
    assign entry_tag[entry] = tag;
    assign entry_way[entry] = way;

    clock_gate u_cores_gate (
      .clk         (clk),
      .enable      (cores_load),
      .test_enable (scan_en),
      .gated_clk   (cores_clk)
    );

    always_ff @(posedge cores_clk) begin
      if (allocate_here)
        cores <= allocate_cores;
      else
        cores <= cores | merge_cores;
    end

    assign entry_cores[entry] = cores;

    always_comb begin
      entry_valid_next[entry] = entry_valid[entry];
      if (allocate_here)
        entry_valid_next[entry] = 1'b1;
      if (install && (head_entry == INDEX_WIDTH'(entry)))
        entry_valid_next[entry] = 1'b0;
    end
  end

  // ==========================================================================
  // Order of AR issue, which is also the order of R data
  // ==========================================================================

  assign head_entry  = order[order_head[INDEX_WIDTH-1:0]];
  assign issue_entry = order[order_issue[INDEX_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (allocate)
      order[order_tail[INDEX_WIDTH-1:0]] <= free_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      idle        <= 1'b1;
      order_head  <= '0;
      order_issue <= '0;
      order_tail  <= '0;
      line_freed  <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      idle        <= (entry_valid_next == '0);
      order_head  <= order_head + POINTER_WIDTH'(install);
      order_issue <= order_issue + POINTER_WIDTH'(ar_taken);
      order_tail  <= order_tail + POINTER_WIDTH'(allocate);
      line_freed  <= install;
    end
  end

  // AR request
  assign ar_request = (order_issue != order_tail);
  assign ar_line    = {entry_tag[issue_entry], entry_set[issue_entry], BANK_WIDTH'(BANK)};

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  // The halves must hold until the bank has read beat 1, two edges after
  // the install. The read master's credit return keeps the next line out
  // of them until the third edge.
  for (genvar beat = 0; beat < 2; beat++) begin : line_half
    logic                  load;
    logic                  half_clk;
    logic [BEAT_WIDTH-1:0] data;

    assign load = r_beat_valid && (r_beat_last == 1'(beat));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      data <= r_beat_data;
    end

    assign half_data[beat] = data;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        beat_present[beat] <= 1'b0;
        beat_error[beat]   <= 1'b0;
      end else if (install) begin
        beat_present[beat] <= 1'b0;
        beat_error[beat]   <= 1'b0;
      end else if (load) begin
        beat_present[beat] <= 1'b1;
        beat_error[beat]   <= r_beat_error;
      end
    end
  end

  assign line_beat0 = half_data[0];
  assign line_beat1 = half_data[1];

  // Refill request
  assign refill_request = &beat_present;
  assign refill_set     = entry_set[head_entry];
  assign refill_tag     = entry_tag[head_entry];
  assign refill_way     = entry_way[head_entry];
  assign refill_cores   = entry_cores[head_entry];
  assign refill_error   = |beat_error;

  // Checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(allocate && !entry_free))
        else $error("miss_unit: allocation without a free entry");
      assert (!(install && !refill_request))
        else $error("miss_unit: install without a full line");
      assert (!(r_beat_valid && beat_present[r_beat_last]))
        else $error("miss_unit: R beat into a full line buffer half");
      assert (!(r_beat_valid && (order_head == order_issue)))
        else $error("miss_unit: R beat without an AR outstanding");
    end
  end

endmodule
