// ============================================================================
// bdc_pkg.sv
// Shared sizes, codes and record layouts
// ============================================================================

package bdc_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int ENTRIES        = 32;
  localparam int LINES          = 16;
  localparam int CHANNELS       = 4;
  localparam int WORDS          = 16;
  localparam int TAG_W          = 30;
  localparam int ENTRY_W        = 5;
  localparam int LINE_W         = 4;
  localparam int LINE_BITS      = 512;
  localparam int SLOT_BITS      = 256;
  localparam int MASK_BITS      = 64;
  localparam int CREDITS        = 4;
  localparam int CMD_DEPTH      = 4;
  localparam int RET_DEPTH      = 8;
  localparam int DFI_ADDR_W     = 34;
  localparam int WRDATA_LATENCY = 3;

  // ---------------------------------------------------------------- line formats
  localparam logic [1:0] FMT_ZERO = 2'd0;
  localparam logic [1:0] FMT_D8   = 2'd1;
  localparam logic [1:0] FMT_D16  = 2'd2;

  // ---------------------------------------------------------------- L2 status codes
  localparam logic [2:0] ST_HIT    = 3'd0;
  localparam logic [2:0] ST_ACK    = 3'd1;
  localparam logic [2:0] ST_MISS   = 3'd2;
  localparam logic [2:0] ST_RETRY  = 3'd3;
  localparam logic [2:0] ST_BYPASS = 3'd4;

  // ---------------------------------------------------------------- scheduler operations
  localparam logic [2:0] OP_FETCH_HEADER = 3'd0;
  localparam logic [2:0] OP_FETCH_SLOT   = 3'd1;
  localparam logic [2:0] OP_WRITE_SLOT   = 3'd2;
  localparam logic [2:0] OP_WRITE_HEADER = 3'd3;
  localparam logic [2:0] OP_WRITE_LINE   = 3'd4;

  // ---------------------------------------------------------------- directory states
  localparam logic [2:0] DIR_INVALID   = 3'd0;
  localparam logic [2:0] DIR_VALID     = 3'd1;
  localparam logic [2:0] DIR_FILLING   = 3'd2;
  localparam logic [2:0] DIR_SPLITTING = 3'd3;
  localparam logic [2:0] DIR_BYPASS    = 3'd4;

  // ---------------------------------------------------------------- command record, top to channel
  localparam logic [1:0] CMD_WRITE     = 2'd0;
  localparam logic [1:0] CMD_FETCH     = 2'd1;
  localparam logic [1:0] CMD_WRITEBACK = 2'd2;
  localparam logic [1:0] CMD_SPLIT_END = 2'd3;

  localparam int CMD_KIND_LO   = 0;
  localparam int CMD_ENTRY_LO  = 2;
  localparam int CMD_LINE_LO   = 7;
  localparam int CMD_TAG_LO    = 11;
  localparam int CMD_BASE_LO   = 41;
  localparam int CMD_FORMAT_LO = 73;
  localparam int CMD_SLOT_LO   = 75;
  localparam int CMD_MASK_LO   = 331;
  localparam int CMD_DATA_LO   = 395;
  localparam int CMD_W         = 907;
  // The record crosses the command bus in beats: bits CMD_BEAT_W-1:0 first,
  // the rest (WRITE only) in the next cycle
  localparam int CMD_BEAT_W    = 454;

  // ---------------------------------------------------------------- return record, channel to top
  localparam logic [2:0] RET_FILL_HEADER = 3'd0;
  localparam logic [2:0] RET_FILL_LINE   = 3'd1;
  localparam logic [2:0] RET_UPDATE      = 3'd2;
  localparam logic [2:0] RET_SPLIT       = 3'd3;
  localparam logic [2:0] RET_SPLIT_DONE  = 3'd4;

  localparam int RET_KIND_LO    = 0;
  localparam int RET_ENTRY_LO   = 3;
  localparam int RET_LINE_LO    = 8;
  localparam int RET_FORMAT_LO  = 12;
  localparam int RET_PAYLOAD_LO = 14;
  localparam int RET_W          = 270;

  // FILL_HEADER payload fields
  localparam int HDR_BASE_LO    = 0;
  localparam int HDR_FORMATS_LO = 32;
  localparam int HDR_COUNT_LO   = 64;
  localparam int HDR_BYPASS_BIT = 69;
  localparam int HDR_ERROR_BIT  = 70;

  // ---------------------------------------------------------------- group header in memory (bit offsets)
  localparam int MEM_BASE_LO    = 0;
  localparam int MEM_FORMATS_LO = 32;
  localparam int MEM_TAG_LO     = 160;
  localparam int MEM_FLAGS_LO   = 192;

endpackage
