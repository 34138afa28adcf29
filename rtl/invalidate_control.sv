// ============================================================================
// invalidate_control.sv   Invalidate-all and reset sequence, fetch port gate
// ============================================================================

module invalidate_control
  import l15_icache_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Ring node
  input  logic                     inv_all_start,
  input  logic                     code_base_loaded,
  output logic                     busy,

  // Drain status
  input  logic [CORES-1:0]         queue_empty,
  input  logic [BANKS-1:0]         miss_idle,

  // Fetch ports
  output logic [CORES-1:0]         port_open,
  input  logic [CORES-1:0]         sequence_done,
  output logic                     flag_request,

  // Tag clear
  output logic                     clear_hold,
  output logic                     clear_write,
  output logic [SET_WIDTH-1:0]     clear_set
);

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    DRAIN,
    HOLD,
    CLEAR,
    LOAD,
    FLAGS
  } state_t;

  // Edges from closing the ports until the drain test is trusted: the last
  // fetch can be accepted one edge after the close reaches fetch_ready, and
  // the queue reports it one edge later.
  localparam int unsigned CLOSE_CYCLES = 3;

  // Edges between stopping the arbiters and the first tag clear write, so
  // that the last compare has written its tag.
  localparam int unsigned HOLD_CYCLES  = 2;

  logic                    reset_n;
  state_t                  state;
  state_t                  state_next;
  logic [1:0]              wait_count;
  logic [CORES-1:0]        reopen_wait;
  logic                    drained;

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  assign drained = (&queue_empty) && (&miss_idle);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // After reset nothing is in flight, so the sequence starts at the hold
  // step without a drain. A start while busy is dropped, because no line
  // can be installed between the clear and the end of the sequence.
  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (inv_all_start)                             state_next = CLOSE;
      CLOSE:   if (wait_count == 2'(CLOSE_CYCLES - 1))        state_next = DRAIN;
      DRAIN:   if (drained)                                   state_next = HOLD;
      HOLD:    if (wait_count == 2'(HOLD_CYCLES - 1))         state_next = CLEAR;
      CLEAR:   if (clear_set == '1)                           state_next = LOAD;
      LOAD:    if (code_base_loaded)                          state_next = FLAGS;
      FLAGS:                                                  state_next = IDLE;
      default:                                                state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= HOLD;
      wait_count   <= '0;
      clear_set    <= '0;
      clear_hold   <= 1'b1;
      clear_write  <= 1'b0;
      flag_request <= 1'b0;
      busy         <= 1'b1;
    end else begin
      state        <= state_next;
      wait_count   <= (state_next == state) ? wait_count + 1'b1 : '0;
      clear_set    <= clear_write ? clear_set + 1'b1 : '0;
      clear_hold   <= (state_next == HOLD) || (state_next == CLEAR);
      clear_write  <= (state_next == CLEAR);
      flag_request <= (state_next == FLAGS);
      busy         <= (state_next != IDLE);
    end
  end

  // ==========================================================================
  // Fetch ports
  // ==========================================================================

  // A port reopens when its core accepts the binv_all of this sequence.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_open   <= '0;
      reopen_wait <= '0;
    end else if (state_next == CLOSE) begin
      port_open   <= '0;
      reopen_wait <= '0;
    end else if (flag_request) begin
      reopen_wait <= '1;
    end else begin
      port_open   <= port_open | (reopen_wait & sequence_done);
      reopen_wait <= reopen_wait & ~sequence_done;
    end
  end

endmodule
