// ============================================================================
// return_crossbar.sv   Bank output registers and per-core beat select
// ============================================================================

module return_crossbar
  import l15_icache_pkg::*;
(
  input  logic [BANKS-1:0]                     bank_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Beats from the banks
  input  logic [BANKS-1:0]                     beat_valid,
  input  logic [BANKS-1:0]                     beat_last,
  input  logic [BANKS-1:0]                     beat_error,
  input  logic [BANKS-1:0][CORES-1:0]          beat_cores,
  input  logic [BANKS-1:0]                     beat_from_line,
  input  logic [BANKS-1:0][BEAT_WIDTH-1:0]     beat_sram_data,
  input  logic [BANKS-1:0][BEAT_WIDTH-1:0]     beat_line_data,

  // Beats to the return buffers
  output logic [CORES-1:0]                     core_valid,
  output logic [CORES-1:0]                     core_last,
  output logic [CORES-1:0][BEAT_WIDTH-1:0]     core_data,
  output logic [CORES-1:0][WORDS-1:0]          core_parity
);

  localparam int unsigned WORD_WIDTH = BEAT_WIDTH / WORDS;

  logic [BANKS-1:0]                    reset_n;
  logic [BANKS-1:0]                    out_valid;
  logic [BANKS-1:0]                    out_last;
  logic [BANKS-1:0][CORES-1:0]         out_cores;
  logic [BANKS-1:0][BEAT_WIDTH-1:0]    out_data;
  logic [BANKS-1:0][WORDS-1:0]         out_parity;
  logic [CORES-1:0][BANKS-1:0]         select;

  // ==========================================================================
  // Bank output registers
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_output
    logic [WORDS-1:0]      sram_parity;
    logic [WORDS-1:0]      line_parity;
    logic [WORDS-1:0]      parity;
    logic [BEAT_WIDTH-1:0] beat;
    logic                  payload_clk;
    logic                  last;
    logic [CORES-1:0]      cores;
    logic [BEAT_WIDTH-1:0] data;
    logic [WORDS-1:0]      data_parity;

    reset_pipeline u_reset_pipeline (
      .clk     (bank_clk[bank]),
      .rst_n   (rst_n),
      .reset_n (reset_n[bank])
    );

    // Word parity, inverted on every word of a failed refill
    for (genvar word = 0; word < WORDS; word++) begin : word_parity
      assign sram_parity[word] = ^beat_sram_data[bank][word*WORD_WIDTH +: WORD_WIDTH];
      assign line_parity[word] = ^beat_line_data[bank][word*WORD_WIDTH +: WORD_WIDTH];
    end

    assign parity = (beat_from_line[bank] ? line_parity : sram_parity) ^ {WORDS{beat_error[bank]}};
    assign beat   = beat_from_line[bank] ? beat_line_data[bank] : beat_sram_data[bank];

    always_ff @(posedge bank_clk[bank]) begin
      if (!reset_n[bank])
        out_valid[bank] <= 1'b0;
      else
        out_valid[bank] <= beat_valid[bank];
    end

    clock_gate u_gate (
      .clk         (bank_clk[bank]),
      .enable      (beat_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      last        <= beat_last[bank];
      cores       <= beat_cores[bank];
      data        <= beat;
      data_parity <= parity;
    end

    assign out_last[bank]   = last;
    assign out_cores[bank]  = cores;
    assign out_data[bank]   = data;
    assign out_parity[bank] = data_parity;
  end

  // ==========================================================================
  // Per-core select
  // ==========================================================================

  // One-hot AND-OR select. Grants to one core are at least two edges apart
  // and every bank has the same latency, so at most one bank targets a core.
  for (genvar core = 0; core < CORES; core++) begin : core_select
    for (genvar bank = 0; bank < BANKS; bank++) begin : bank_term
      assign select[core][bank] = out_valid[bank] && out_cores[bank][core];
    end

    always_comb begin
      core_valid[core]  = |select[core];
      core_last[core]   = 1'b0;
      core_data[core]   = '0;
      core_parity[core] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        core_last[core]   = core_last[core]   | (select[core][bank] & out_last[bank]);
        core_data[core]   = core_data[core]   | ({BEAT_WIDTH{select[core][bank]}} & out_data[bank]);
        core_parity[core] = core_parity[core] | ({WORDS{select[core][bank]}} & out_parity[bank]);
      end
    end

    always_ff @(posedge bank_clk[0]) begin
      if (reset_n[0] && !scan_en) begin
        assert ((select[core] & (select[core] - 1'b1)) == '0)
          else $error("return_crossbar: two banks target core %0d in one cycle", core);
      end
    end
  end

endmodule
