// ============================================================================
// ring_node.sv   Register ring node and its clock-domain crossings
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [7:0]  code_base,
  output logic        code_base_loaded,
  output logic        inv_all_start,
  input  logic        inv_all_busy,
  output logic [3:0]  inject_request,
  input  logic [3:0]  inject_done,
  input  logic [31:0] parity_counts
);

  localparam logic [1:0]  KIND_READ      = 2'b01;
  localparam logic [1:0]  KIND_WRITE     = 2'b10;
  localparam logic [1:0]  KIND_RESPONSE  = 2'b11;

  localparam logic [3:0]  REG_ID         = 4'd0;
  localparam logic [3:0]  REG_CODE_BASE  = 4'd1;
  localparam logic [3:0]  REG_CONTROL    = 4'd2;
  localparam logic [3:0]  REG_PARITY_LO  = 4'd3;
  localparam logic [3:0]  REG_PARITY_HI  = 4'd4;

  localparam logic [15:0] NODE_ID        = 16'h15C1;
  localparam logic [15:0] CONTROL_STORED = 16'h00F1;

  // Ring side
  logic        in_valid;
  logic [31:0] in_data;
  logic [1:0]  in_kind;
  logic [5:0]  in_hops;
  logic [3:0]  in_register;
  logic [15:0] in_value;
  logic        in_request;
  logic        take;
  logic        take_write;
  logic [15:0] read_value;
  logic [15:0] write_value;
  logic [31:0] out_next;

  logic [7:0]  code_base_value;
  logic        inv_all_wanted;
  logic        inv_all_request;
  logic        inv_all_ack_sync;
  logic        inv_all_busy_sync;
  logic        inv_all_idle;
  logic        inv_all_launch;
  logic        inv_all_status;
  logic [3:0]  inject_wanted;
  logic [3:0]  inject_request_ring;
  logic [3:0]  inject_ack_sync;
  logic [3:0]  inject_pending_sync;
  logic [3:0]  inject_launch;
  logic [3:0]  inject_status;

  logic        code_base_request;
  logic        code_base_ack_sync;
  logic        code_base_idle;
  logic [7:0]  code_base_hold;
  logic        code_base_hold_clk;

  logic        parity_request_sync;
  logic        parity_request_seen;
  logic        parity_capture;
  logic        parity_copy_enable;
  logic        parity_copy_clk;
  logic [31:0] parity_copy;

  // Clk side
  logic        reset_n;
  logic        inv_all_ack;
  logic        inv_all_request_seen;
  logic [3:0]  inject_ack;
  logic [3:0]  inject_request_seen;

  logic        code_base_ack;
  logic        code_base_request_seen;
  logic        code_base_capture;
  logic        code_base_enable;
  logic        code_base_clk;

  logic        parity_request;
  logic        parity_ack_sync;
  logic        parity_idle;
  logic        parity_hold_clk;
  logic [31:0] parity_hold;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // Flit input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
    end
  end

  // Flit decode
  assign in_kind     = in_data[31:30];
  assign in_hops     = in_data[29:24];
  assign in_register = in_data[23:20];
  assign in_value    = in_data[15:0];
  assign in_request  = (in_kind == KIND_READ) || (in_kind == KIND_WRITE);
  assign take        = in_valid && in_request && (in_hops == 6'd0);
  assign take_write  = take && (in_kind == KIND_WRITE);

  // Register read
  assign inv_all_status = inv_all_wanted || inv_all_request || inv_all_ack_sync
                          || inv_all_busy_sync;
  assign inject_status  = inject_wanted | inject_request_ring | inject_ack_sync
                          | inject_pending_sync;

  always_comb begin
    case (in_register)
      REG_ID:        read_value = NODE_ID;
      REG_CODE_BASE: read_value = {8'h00, code_base_value};
      REG_CONTROL:   read_value = {8'h00, inject_status, 3'b000, inv_all_status};
      REG_PARITY_LO: read_value = parity_copy[15:0];
      REG_PARITY_HI: read_value = parity_copy[31:16];
      default:       read_value = 16'h0000;
    endcase
  end

  // Write response carries only the bits that the register stores
  always_comb begin
    case (in_register)
      REG_CODE_BASE: write_value = {8'h00, in_value[7:0]};
      REG_CONTROL:   write_value = in_value & CONTROL_STORED;
      default:       write_value = 16'h0000;
    endcase
  end

  // Outgoing flit
  always_comb begin
    if (take_write)
      out_next = {KIND_RESPONSE, 6'd0, in_register, 4'h0, write_value};
    else if (take)
      out_next = {KIND_RESPONSE, 6'd0, in_register, 4'h0, read_value};
    else if (in_request)
      out_next = {in_kind, in_hops - 6'd1, in_data[23:0]};
    else
      out_next = in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= out_next;
    end
  end

  // CODE_BASE register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      code_base_value <= 8'h00;
    else if (take_write && (in_register == REG_CODE_BASE))
      code_base_value <= in_value[7:0];
  end

  // Invalidate-all request
  // A start written while the last one is still in progress is kept and
  // launched once the clk side reports idle, so the clk side never sees a
  // start while it is busy.
  assign inv_all_idle   = !inv_all_request && !inv_all_ack_sync;
  assign inv_all_launch = inv_all_wanted && inv_all_idle && !inv_all_busy_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      inv_all_wanted <= 1'b0;
    else if (take_write && (in_register == REG_CONTROL) && in_value[0])
      inv_all_wanted <= 1'b1;
    else if (inv_all_launch)
      inv_all_wanted <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      inv_all_request <= 1'b0;
    else if (inv_all_launch)
      inv_all_request <= 1'b1;
    else if (inv_all_ack_sync)
      inv_all_request <= 1'b0;
  end

  sync_cell u_sync_inv_all_ack (
    .clk (ring_clk),
    .d   (inv_all_ack),
    .q   (inv_all_ack_sync)
  );

  sync_cell u_sync_inv_all_busy (
    .clk (ring_clk),
    .d   (inv_all_busy),
    .q   (inv_all_busy_sync)
  );

  // Error injection requests
  // A request for a bank that still has one pending merges into it.
  for (genvar bank = 0; bank < 4; bank++) begin : g_inject_ring
    assign inject_launch[bank] = inject_wanted[bank] && !inject_request_ring[bank]
                                 && !inject_ack_sync[bank] && !inject_pending_sync[bank];

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n)
        inject_wanted[bank] <= 1'b0;
      else if (take_write && (in_register == REG_CONTROL) && in_value[4 + bank])
        inject_wanted[bank] <= 1'b1;
      else if (inject_launch[bank])
        inject_wanted[bank] <= 1'b0;
    end

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n)
        inject_request_ring[bank] <= 1'b0;
      else if (inject_launch[bank])
        inject_request_ring[bank] <= 1'b1;
      else if (inject_ack_sync[bank])
        inject_request_ring[bank] <= 1'b0;
    end

    sync_cell u_sync_inject_ack (
      .clk (ring_clk),
      .d   (inject_ack[bank]),
      .q   (inject_ack_sync[bank])
    );

    sync_cell u_sync_inject_pending (
      .clk (ring_clk),
      .d   (inject_request[bank]),
      .q   (inject_pending_sync[bank])
    );
  end

  // Code base transfer, source
  // A new transfer starts as soon as the last one has completed.
  assign code_base_idle = !code_base_request && !code_base_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      code_base_request <= 1'b0;
    else if (code_base_idle)
      code_base_request <= 1'b1;
    else if (code_base_ack_sync)
      code_base_request <= 1'b0;
  end

  clock_gate u_code_base_hold_gate (
    .clk         (ring_clk),
    .enable      (code_base_idle),
    .test_enable (scan_en),
    .gated_clk   (code_base_hold_clk)
  );

  always_ff @(posedge code_base_hold_clk) begin
    code_base_hold <= code_base_value;
  end

  sync_cell u_sync_code_base_ack (
    .clk (ring_clk),
    .d   (code_base_ack),
    .q   (code_base_ack_sync)
  );

  // Parity count transfer, destination
  sync_cell u_sync_parity_request (
    .clk (ring_clk),
    .d   (parity_request),
    .q   (parity_request_sync)
  );

  always_ff @(posedge ring_clk) begin
    parity_request_seen <= parity_request_sync;
  end

  assign parity_capture     = parity_request_sync && !parity_request_seen;
  assign parity_copy_enable = parity_capture || !ring_rst_n;

  clock_gate u_parity_copy_gate (
    .clk         (ring_clk),
    .enable      (parity_copy_enable),
    .test_enable (scan_en),
    .gated_clk   (parity_copy_clk)
  );

  always_ff @(posedge parity_copy_clk) begin
    if (!ring_rst_n)
      parity_copy <= '0;
    else
      parity_copy <= parity_hold;
  end

  // ==========================================================================
  // Clk side
  // ==========================================================================

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // Invalidate-all start
  // The acknowledge is the synchronized request itself, so every handshake
  // completes even while this side is in reset.
  sync_cell u_sync_inv_all_request (
    .clk (clk),
    .d   (inv_all_request),
    .q   (inv_all_ack)
  );

  always_ff @(posedge clk) begin
    inv_all_request_seen <= inv_all_ack;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      inv_all_start <= 1'b0;
    else
      inv_all_start <= inv_all_ack && !inv_all_request_seen;
  end

  // Error injection, held until the bank reports it done
  for (genvar bank = 0; bank < 4; bank++) begin : g_inject_clk
    sync_cell u_sync_inject_request (
      .clk (clk),
      .d   (inject_request_ring[bank]),
      .q   (inject_ack[bank])
    );

    always_ff @(posedge clk) begin
      inject_request_seen[bank] <= inject_ack[bank];
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        inject_request[bank] <= 1'b0;
      else if (inject_ack[bank] && !inject_request_seen[bank])
        inject_request[bank] <= 1'b1;
      else if (inject_done[bank])
        inject_request[bank] <= 1'b0;
    end
  end

  // Code base transfer, destination
  sync_cell u_sync_code_base_request (
    .clk (clk),
    .d   (code_base_request),
    .q   (code_base_ack)
  );

  always_ff @(posedge clk) begin
    code_base_request_seen <= code_base_ack;
  end

  assign code_base_capture = code_base_ack && !code_base_request_seen;
  assign code_base_enable  = code_base_capture || !reset_n;

  clock_gate u_code_base_gate (
    .clk         (clk),
    .enable      (code_base_enable),
    .test_enable (scan_en),
    .gated_clk   (code_base_clk)
  );

  always_ff @(posedge code_base_clk) begin
    if (!reset_n)
      code_base <= 8'h00;
    else
      code_base <= code_base_hold;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      code_base_loaded <= 1'b0;
    else if (code_base_capture)
      code_base_loaded <= 1'b1;
  end

  // Parity count transfer, source
  assign parity_idle = !parity_request && !parity_ack_sync;

  always_ff @(posedge clk) begin
    if (!reset_n)
      parity_request <= 1'b0;
    else if (parity_idle)
      parity_request <= 1'b1;
    else if (parity_ack_sync)
      parity_request <= 1'b0;
  end

  clock_gate u_parity_hold_gate (
    .clk         (clk),
    .enable      (parity_idle),
    .test_enable (scan_en),
    .gated_clk   (parity_hold_clk)
  );

  always_ff @(posedge parity_hold_clk) begin
    parity_hold <= parity_counts;
  end

  sync_cell u_sync_parity_ack (
    .clk (clk),
    .d   (parity_request_sync),
    .q   (parity_ack_sync)
  );

endmodule
