// ============================================================================
// axi_read_master.sv   AXI4 read channels shared by the four banks
// ============================================================================

module axi_read_master
  import l15_icache_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [CODE_BASE_WIDTH-1:0]           code_base,

  // Banks
  input  logic [BANKS-1:0]                     ar_request,
  input  logic [BANKS-1:0][LINE_WIDTH-1:0]     ar_line,
  output logic [BANKS-1:0]                     ar_taken,
  output logic [BANKS-1:0]                     r_beat_valid,
  output logic                                 r_beat_last,
  output logic                                 r_beat_error,
  output logic [BEAT_WIDTH-1:0]                r_beat_data,
  input  logic [BANKS-1:0]                     line_freed,

  // AXI4 AR
  output logic                                 axi_arvalid,
  input  logic                                 axi_arready,
  output logic [3:0]                           axi_arid,
  output logic [39:0]                          axi_araddr,
  output logic [7:0]                           axi_arlen,
  output logic [2:0]                           axi_arsize,
  output logic [1:0]                           axi_arburst,
  output logic                                 axi_arlock,
  output logic [3:0]                           axi_arcache,
  output logic [2:0]                           axi_arprot,
  output logic [3:0]                           axi_arqos,

  // AXI4 R
  input  logic                                 axi_rvalid,
  output logic                                 axi_rready,
  input  logic [3:0]                           axi_rid,
  input  logic [BEAT_WIDTH-1:0]                axi_rdata,
  input  logic [1:0]                           axi_rresp,
  input  logic                                 axi_rlast
);

  localparam int unsigned BANK_INDEX_WIDTH = $clog2(BANKS);
  localparam int unsigned SKID_DEPTH       = 2;

  logic                                reset_n;

  logic [BANKS-1:0]                    ar_eligible;
  logic [BANK_INDEX_WIDTH-1:0]         next_bank;
  logic                                ar_found;
  logic [BANK_INDEX_WIDTH-1:0]         ar_winner;
  logic                                ar_load;
  logic                                ar_clk;

  logic [BANK_INDEX_WIDTH-1:0]         skid_bank  [SKID_DEPTH];
  logic                                skid_last  [SKID_DEPTH];
  logic                                skid_error [SKID_DEPTH];
  logic [BEAT_WIDTH-1:0]               skid_data  [SKID_DEPTH];
  logic [1:0]                          skid_count;
  logic [1:0]                          skid_count_next;
  logic                                skid_head;
  logic                                skid_tail;
  logic                                push;
  logic                                pop;
  logic [BANK_INDEX_WIDTH-1:0]         head_bank;
  logic [BANKS-1:0][1:0]               credit;
  logic                                delivery_clk;

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // ==========================================================================
  // AR
  // ==========================================================================

  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'b100;
  assign axi_arqos   = 4'd0;

  // A bank whose request was taken at the last edge still shows it for one
  // cycle, since it sees ar_taken through a register.
  assign ar_eligible = ar_request & ~ar_taken;

  always_comb begin
    ar_found  = 1'b0;
    ar_winner = next_bank;
    for (int offset = 0; offset < BANKS; offset++) begin
      if (!ar_found && ar_eligible[BANK_INDEX_WIDTH'(next_bank + BANK_INDEX_WIDTH'(offset))]) begin
        ar_found  = 1'b1;
        ar_winner = BANK_INDEX_WIDTH'(next_bank + BANK_INDEX_WIDTH'(offset));
      end
    end
  end

  // The AR register loads only when empty, one address per two cycles,
  // which matches the two R beats of each line.
  assign ar_load = !axi_arvalid && ar_found;

  // The AR register also clears at the first edge that samples rst_n low,
  // because AXI4 wants ARVALID low throughout reset and the reset pipeline
  // reaches it two edges later.
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      axi_arvalid <= 1'b0;
      ar_taken    <= '0;
      next_bank   <= '0;
    end else begin
      ar_taken <= ar_load ? BANKS'(1) << ar_winner : '0;
      if (ar_load) begin
        axi_arvalid <= 1'b1;
        next_bank   <= ar_winner + 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_arid   <= {ar_winner, 2'b00};
    axi_araddr <= {code_base, ar_line[ar_winner], 6'd0};
  end

  // ==========================================================================
  // R skid buffer
  // ==========================================================================

  assign push = axi_rvalid && axi_rready;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : skid_entry
    logic                        load;
    logic                        entry_clk;
    logic [BANK_INDEX_WIDTH-1:0] bank;
    logic                        last;
    logic                        error;
    logic [BEAT_WIDTH-1:0]       data;

    assign load = push && (skid_tail == 1'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank  <= axi_rid[3:2];
      last  <= axi_rlast;
      error <= (axi_rresp == 2'b10) || (axi_rresp == 2'b11);
      data  <= axi_rdata;
    end

    assign skid_bank[entry]  = bank;
    assign skid_last[entry]  = last;
    assign skid_error[entry] = error;
    assign skid_data[entry]  = data;
  end

  // A beat leaves the skid buffer only when its bank's line buffer has
  // room, counted here by credits, so one full bank stalls the others.
  assign head_bank = skid_bank[skid_head];
  assign pop       = (skid_count != 2'd0) && (credit[head_bank] != 2'd2);

  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= '0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_head  <= skid_head ^ pop;
      skid_tail  <= skid_tail ^ push;
      axi_rready <= skid_count_next < 2'(SKID_DEPTH);
    end
  end

  // ==========================================================================
  // Delivery to the line buffers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_beat_valid <= '0;
      credit       <= '0;
    end else begin
      r_beat_valid <= pop ? BANKS'(1) << head_bank : '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        credit[bank] <= credit[bank]
                        + 2'(pop && (head_bank == BANK_INDEX_WIDTH'(bank)))
                        - (line_freed[bank] ? 2'd2 : 2'd0);
      end
    end
  end

  clock_gate u_delivery_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (delivery_clk)
  );

  always_ff @(posedge delivery_clk) begin
    r_beat_last  <= skid_last[skid_head];
    r_beat_error <= skid_error[skid_head];
    r_beat_data  <= skid_data[skid_head];
  end

  // Checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(axi_rvalid && axi_rready && (skid_count == 2'(SKID_DEPTH))))
        else $error("axi_read_master: R beat into a full skid buffer");
      assert (!(axi_rvalid && axi_rready && (axi_rid[1:0] != 2'b00)))
        else $error("axi_read_master: R beat with an ID that was never issued");
    end
  end

endmodule
