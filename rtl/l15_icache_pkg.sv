// ============================================================================
// l15_icache_pkg.sv   Sizes and shift group table of the cache
// ============================================================================

package l15_icache_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int unsigned CORES            = 8;
  localparam int unsigned BANKS            = 4;
  localparam int unsigned WAYS             = 2;
  localparam int unsigned LINE_WIDTH       = 26;
  localparam int unsigned BANK_WIDTH       = 2;
  localparam int unsigned SET_WIDTH        = 6;
  localparam int unsigned TAG_WIDTH        = 18;
  localparam int unsigned BEAT_WIDTH       = 256;
  localparam int unsigned WORDS            = 8;
  localparam int unsigned QUEUE_DEPTH      = 4;
  localparam int unsigned MISS_ENTRIES     = 4;
  localparam int unsigned EPOCH_WIDTH      = 2;
  localparam int unsigned FILL_COUNT_WIDTH = 5;
  localparam int unsigned ERROR_WIDTH      = 8;
  localparam int unsigned CODE_BASE_WIDTH  = 8;

  // Tag SRAM word of one way
  localparam int unsigned TAG_WORD_WIDTH   = 32;
  localparam int unsigned VALID_BIT        = 18;
  localparam int unsigned PARITY_BIT       = 19;
  localparam int unsigned PRESENCE_LSB     = 20;

  // ==========================================================================
  // Shift groups
  // ==========================================================================

  // Each two-bit field names the group clock (0 to 3) of one register set,
  // field k for bank or core k. The table is retuned after synthesis to
  // balance the scan flops per group.
  localparam logic [2*BANKS-1:0] BANK_ROUTE_GROUP  = {2'd3, 2'd2, 2'd1, 2'd0};
  localparam logic [2*BANKS-1:0] BANK_TAG_GROUP    = {2'd0, 2'd3, 2'd2, 2'd1};
  localparam logic [2*BANKS-1:0] BANK_MISS_GROUP   = {2'd1, 2'd0, 2'd3, 2'd2};
  localparam logic [2*BANKS-1:0] BANK_OUTPUT_GROUP = {2'd2, 2'd1, 2'd0, 2'd3};
  localparam logic [2*CORES-1:0] QUEUE_GROUP       = {2'd3, 2'd3, 2'd2, 2'd1,
                                                      2'd1, 2'd1, 2'd0, 2'd0};
  localparam logic [2*CORES-1:0] RETURN_GROUP      = {2'd3, 2'd3, 2'd2, 2'd2,
                                                      2'd1, 2'd1, 2'd2, 2'd0};
  localparam logic [2*CORES-1:0] BINV_GROUP        = {2'd3, 2'd3, 2'd2, 2'd1,
                                                      2'd1, 2'd1, 2'd0, 2'd0};
  localparam logic [1:0]         AXI_GROUP         = 2'd0;
  localparam logic [1:0]         CONTROL_GROUP     = 2'd1;
  localparam logic [1:0]         RING_GROUP        = 2'd3;

endpackage
