// ============================================================================
// ring_monitor.sv   Register ring node model and flit checker
// ============================================================================

module ring_monitor
  import l15_icache_model::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam logic [1:0] KIND_READ     = 2'b01;
  localparam logic [1:0] KIND_WRITE    = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  localparam logic [15:0] ID_VALUE = 16'h15C1;

  logic        input_valid;
  logic [31:0] input_data;
  logic        output_valid;
  logic [31:0] output_data;
  logic [31:0] output_mask;
  logic        output_response;
  logic [7:0]  code_base;
  bit          output_known;
  real         input_ns;
  bit          base_reset;

  initial begin
    input_valid     = 0;
    output_valid    = 0;
    output_response = 0;
    output_data     = 0;
    output_mask     = 0;
    input_data      = 0;
    code_base       = 0;
    output_known    = 0;
    input_ns        = 0;
    base_reset      = 0;
  end

  // Register values that cross from the clk side are masked: their timing
  // is not fixed, and the sequences check them once they are stable.
  task automatic node_step(input logic valid, input logic [31:0] flit);
    logic [1:0]  kind;
    logic [5:0]  hop;
    logic [3:0]  register;
    logic [15:0] value;
    logic [15:0] value_mask;

    kind     = flit[31:30];
    hop      = flit[29:24];
    register = flit[23:20];
    output_valid    = valid;
    output_data     = flit;
    output_mask     = '1;
    output_response = 0;
    if (!valid || kind == 2'b00 || kind == KIND_RESPONSE)
      return;
    if (hop != 0) begin
      output_data[29:24] = hop - 1;
      return;
    end

    value      = 16'h0000;
    value_mask = 16'hFFFF;
    case (register)
      4'd0: begin
        value = ID_VALUE;
        if (kind == KIND_WRITE)
          value_mask = 16'h0000;
      end
      4'd1: begin
        if (kind == KIND_WRITE) begin
          code_base = flit[7:0];
          note_code_base(code_base, input_ns);
        end
        value = {8'h00, code_base};
      end
      4'd2: begin
        if (kind == KIND_WRITE)
          value = flit[15:0] & 16'h00F1;
        else
          value_mask = 16'hFF0E;
      end
      4'd3, 4'd4: begin
        if (kind == KIND_READ)
          value_mask = 16'h0000;
      end
      default: ;
    endcase
    if (kind == KIND_WRITE && register != 4'd1 && register != 4'd2)
      value = 16'h0000;
    output_data     = {KIND_RESPONSE, 6'd0, register, 4'b0000, value};
    output_mask     = {16'hFFFF, value_mask};
    output_response = 1;
  endtask

  always @(posedge ring_clk) begin
    if (checking && output_known) begin
      if (ring_out_valid !== output_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, output_valid));
      else if (output_valid && ((ring_out_data ^ output_data) & output_mask) != 0)
        fail($sformatf("ring_out_data %h, expected %h (mask %h)", ring_out_data, output_data, output_mask));
      if (ring_out_valid && output_valid && output_response)
        ring_responses.push_back(ring_out_data);
    end

    if (checking) begin
      // The clk side may keep the old base until 16 cycles after the reset
      // ends, so the change is dated at the last reset edge.
      if (!ring_rst_n) begin
        output_known = 1;
        output_valid = 0;
        input_valid  = 0;
        if (code_base != 0) begin
          note_code_base(8'h00, $realtime / 1ns);
          code_base  = 0;
          base_reset = 1;
        end else if (base_reset) begin
          base_changed_ns = $realtime / 1ns;
        end
      end else begin
        base_reset = 0;
        node_step(input_valid, input_data);
        input_valid = ring_in_valid;
        input_data  = ring_in_data;
        input_ns    = $realtime / 1ns;
      end
    end
  end

endmodule
