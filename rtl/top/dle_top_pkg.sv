// ============================================================================
// dle_top_pkg.sv : widths, record fields and kinds of the top
// ============================================================================

package dle_top_pkg;

  // Widths
  localparam int LANES          = 4;
  localparam int BEAT_WIDTH     = 256;
  localparam int KEEP_WIDTH     = 32;
  localparam int TUSER_WIDTH    = 289;
  localparam int ENDPOINT_WIDTH = 144;
  localparam int KEY_WIDTH      = 64;
  localparam int TIME_WIDTH     = 24;
  localparam int BUCKET_WIDTH   = 10;
  localparam int RECORD_WIDTH   = 125;
  localparam int EVENT_WIDTH    = 128;
  localparam int TIMEOUT_WIDTH  = 23;
  localparam int SHIFT_WIDTH    = 4;
  localparam int SAMPLE_WIDTH   = 8;
  localparam int CONFIG_WIDTH   = TIMEOUT_WIDTH + SHIFT_WIDTH + 2 * SAMPLE_WIDTH;
  localparam int COUNTERS       = 12;
  localparam int COUNTER_WIDTH  = 32;
  localparam int WORD_WIDTH     = 256;

  // Flow metadata fields of s_axis_tuser
  localparam int TUSER_FIRST    = 288;

  // Result record fields
  localparam int RECORD_KIND_LSB    = 122;
  localparam int RECORD_RCLASS_LSB  = 120;
  localparam int RECORD_BUCKET_LSB  = 110;
  localparam int RECORD_LATENCY_LSB = 86;

  // Result kinds
  localparam logic [2:0] KIND_ANSWERED  = 3'd0;
  localparam logic [2:0] KIND_TIMEOUT   = 3'd1;
  localparam logic [2:0] KIND_UNTRACKED = 3'd2;
  localparam logic [2:0] KIND_UNMATCHED = 3'd3;
  localparam logic [2:0] KIND_MALFORMED = 3'd4;

  // Histogram word: sixteen 16-bit counters
  localparam int HIST_COUNTERS      = 16;
  localparam int HIST_COUNTER_WIDTH = 16;
  localparam int BIN_LAST           = 11;
  localparam int COUNTER_NXDOMAIN   = 12;
  localparam int COUNTER_SERVFAIL   = 13;
  localparam int COUNTER_OTHER      = 14;
  localparam int COUNTER_TIMEOUT    = 15;

  // Core counter index, as at APB offset 0x040 + 4 x index
  localparam int COUNT_MESSAGES       = 0;
  localparam int COUNT_QUERIES        = 1;
  localparam int COUNT_RESPONSES      = 2;
  localparam int COUNT_ANSWERED       = 3;
  localparam int COUNT_TIMEOUTS       = 4;
  localparam int COUNT_UNTRACKED      = 5;
  localparam int COUNT_UNMATCHED      = 6;
  localparam int COUNT_MALFORMED      = 7;
  localparam int COUNT_EVENTS_SENT    = 8;
  localparam int COUNT_EVENTS_DROPPED = 9;
  localparam int COUNT_STALL_CYCLES   = 10;
  localparam int COUNT_DISCARDS       = 11;

  // Configuration reset values
  localparam logic [TIMEOUT_WIDTH-1:0] TIMEOUT_RESET = 23'd5_000_000;

  // Xorshift mix of the interface specification, section 3.1
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] step;
    step = value ^ (value >> 33);
    step = step ^ (step << 13);
    step = step ^ (step >> 7);
    step = step ^ (step << 17);
    step = step ^ (step >> 29);
    return step;
  endfunction

endpackage
