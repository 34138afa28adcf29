// ============================================================================
// return_buffer.sv   Beat registers from the crossbar to a fill port
// ============================================================================

module return_buffer
  import l15_icache_pkg::*;
#(
  parameter int unsigned RETURN_DEPTH = 2
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Beat from the crossbar select
  input  logic                     beat_valid,
  input  logic                     beat_last,
  input  logic [BEAT_WIDTH-1:0]    beat_data,
  input  logic [WORDS-1:0]         beat_parity,

  // Fill port
  output logic                     fill_valid,
  output logic                     fill_last,
  output logic [BEAT_WIDTH-1:0]    fill_data,
  output logic [WORDS-1:0]         fill_parity
);

  logic                            reset_n;
  logic [RETURN_DEPTH-1:0]         stage_valid;
  logic [RETURN_DEPTH-1:0]         stage_last;
  logic [BEAT_WIDTH-1:0]           stage_data   [RETURN_DEPTH];
  logic [WORDS-1:0]                stage_parity [RETURN_DEPTH];

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // Stage payloads
  for (genvar stage = 0; stage < RETURN_DEPTH; stage++) begin : beat_stage
    logic                  valid_in;
    logic                  last_in;
    logic                  stage_clk;
    logic [BEAT_WIDTH-1:0] data;
    logic [WORDS-1:0]      parity;

    assign stage_data[stage]   = data;
    assign stage_parity[stage] = parity;

    if (stage == 0) begin : first
      assign valid_in = beat_valid;
      assign last_in  = beat_valid && beat_last;

      always_ff @(posedge stage_clk) begin
        data   <= beat_data;
        parity <= beat_parity;
      end
    end else begin : next
      assign valid_in = stage_valid[stage-1];
      assign last_in  = stage_last[stage-1];

      always_ff @(posedge stage_clk) begin
        data   <= stage_data[stage-1];
        parity <= stage_parity[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_valid[stage] <= 1'b0;
        stage_last[stage]  <= 1'b0;
      end else begin
        stage_valid[stage] <= valid_in;
        stage_last[stage]  <= last_in;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end

  // The last stage is the fill port register.
  assign fill_valid  = stage_valid[RETURN_DEPTH-1];
  assign fill_last   = stage_last[RETURN_DEPTH-1];
  assign fill_data   = stage_data[RETURN_DEPTH-1];
  assign fill_parity = stage_parity[RETURN_DEPTH-1];

endmodule
