// -----------------------------------------------------------------------------
// fce_pkg.sv
// Shared sizes, field positions and types
// -----------------------------------------------------------------------------

package fce_pkg;

  // Sizing
  localparam int DIES          = 2;
  localparam int CHANNELS      = 4;
  localparam int DIE_BITS      = 3;

  // Page geometry
  localparam int BEATS_PER_SEGMENT    = 8;
  localparam int SEGMENTS_PER_CODEWORD = 36;
  localparam int CODEWORDS_PER_PAGE   = 8;
  localparam int SEGMENTS_PER_PAGE    = SEGMENTS_PER_CODEWORD * CODEWORDS_PER_PAGE;
  localparam int SEGMENT_BITS         = 9;
  localparam int COUNT_BITS           = 15;

  // Command word fields
  localparam int CMD_CHANNEL_LSB    = 0;
  localparam int CMD_DIE_LSB        = 2;
  localparam int CMD_PAGE_START_BIT = 5;
  localparam int CMD_PAGE_LSB       = 6;
  localparam int CMD_BLOCK_LSB      = 14;
  localparam int CMD_SEGMENTS_LSB   = 26;

  // Record buffer
  localparam int RECORD_WORDS       = 4;
  localparam int RECORDS_PER_BUFFER = 128;

  // Crossing buffer
  localparam int CDC_DEPTH   = 8;
  localparam int CDC_PRELOAD = 4;

  // Burst context, sequencer to lane
  typedef struct packed {
    logic [DIE_BITS-1:0]     die;
    logic                    page_start;
    logic [7:0]              page;
    logic [11:0]             block;
    logic [SEGMENT_BITS-1:0] start_segment;
    logic [SEGMENT_BITS-1:0] segments;
    logic [31:0]             seed;
    logic [31:0]             scramble0;
    logic [31:0]             scramble1;
  } burst_ctx_t;

  // Codeword result, lane to summary counters
  typedef struct packed {
    logic [DIE_BITS-1:0]     die;
    logic [2:0]              codeword;
    logic                    abort;
    logic                    over;
    logic [COUNT_BITS-1:0]   fail_count;
  } cw_result_t;

endpackage
