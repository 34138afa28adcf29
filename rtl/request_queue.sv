// ============================================================================
// request_queue.sv   Fetch queue and in-order issue of one core
// ============================================================================

module request_queue
  import l15_icache_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Fetch port
  input  logic                                 fetch_valid,
  output logic                                 fetch_ready,
  input  logic [LINE_WIDTH-1:0]                fetch_addr,

  // Presented request
  output logic                                 issue_valid,
  output logic [LINE_WIDTH-1:0]                issue_line,
  output logic [EPOCH_WIDTH-1:0]               epoch,

  // Events from the banks
  input  logic [BANKS-1:0]                     grant,
  input  logic [BANKS-1:0][EPOCH_WIDTH-1:0]    grant_epoch,
  input  logic [BANKS-1:0]                     result_hit,
  input  logic [BANKS-1:0]                     result_miss,
  input  logic [BANKS-1:0]                     result_retry,
  input  logic [BANKS-1:0]                     miss_done,

  // Invalidate-all control
  input  logic                                 port_open,
  output logic                                 empty
);

  localparam int unsigned POINTER_WIDTH = $clog2(QUEUE_DEPTH) + 1;
  localparam int unsigned INDEX_WIDTH   = $clog2(QUEUE_DEPTH);

  logic                          reset_n;

  logic [LINE_WIDTH-1:0]         entry_line [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0]      head;
  logic [POINTER_WIDTH-1:0]      issue;
  logic [POINTER_WIDTH-1:0]      tail;
  logic                          blocked;

  logic [POINTER_WIDTH-1:0]      head_next;
  logic [POINTER_WIDTH-1:0]      issue_next;
  logic [POINTER_WIDTH-1:0]      tail_next;
  logic [POINTER_WIDTH-1:0]      count_next;
  logic [EPOCH_WIDTH-1:0]        epoch_next;
  logic                          blocked_next;

  logic                          accept;
  logic                          granted;
  logic                          commit;
  logic                          missed;
  logic                          retried;
  logic                          unblock;

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // Entries
  assign accept = fetch_valid && fetch_ready;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entry
    logic                  load;
    logic                  entry_clk;

    assign load = accept && (tail[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [LINE_WIDTH-1:0] line;

    always_ff @(posedge entry_clk) begin
      line <= fetch_addr;
    end

    assign entry_line[entry] = line;
  end

  // Issue
  assign issue_valid = (issue != tail) && !blocked;
  assign issue_line  = entry_line[issue[INDEX_WIDTH-1:0]];

  // Events
  // A grant counts only if it carries the current epoch, because a grant of
  // a request presented before a rewind arrives after the rewind.
  always_comb begin
    granted = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (grant[bank] && (grant_epoch[bank] == epoch))
        granted = 1'b1;
    end
  end

  assign missed  = |result_miss;
  assign retried = |result_retry;
  assign commit  = (|result_hit) || missed;
  assign unblock = |miss_done;

  // Pointers and epoch
  always_comb begin
    head_next    = head + POINTER_WIDTH'(commit);
    tail_next    = tail + POINTER_WIDTH'(accept);
    issue_next   = issue;
    epoch_next   = epoch;
    blocked_next = blocked;

    if (granted)
      issue_next = issue + 1'b1;

    if (retried) begin
      issue_next = head;
      epoch_next = epoch + 1'b1;
    end

    if (missed) begin
      issue_next   = head + 1'b1;
      epoch_next   = epoch + 1'b1;
      blocked_next = 1'b1;
    end

    if (unblock)
      blocked_next = 1'b0;
  end

  assign count_next = tail_next - head_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head        <= '0;
      issue       <= '0;
      tail        <= '0;
      epoch       <= '0;
      blocked     <= 1'b0;
      fetch_ready <= 1'b0;
      empty       <= 1'b1;
    end else begin
      head        <= head_next;
      issue       <= issue_next;
      tail        <= tail_next;
      epoch       <= epoch_next;
      blocked     <= blocked_next;
      fetch_ready <= port_open && (count_next < POINTER_WIDTH'(QUEUE_DEPTH));
      empty       <= (count_next == '0);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(((|result_hit) && missed) || ((|result_hit) && retried) || (missed && retried)))
        else $error("request_queue: two results in one cycle");
      assert (!(accept && (tail - head) == POINTER_WIDTH'(QUEUE_DEPTH)))
        else $error("request_queue: fetch accepted while full");
    end
  end

endmodule
