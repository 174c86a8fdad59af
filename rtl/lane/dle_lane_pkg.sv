// ============================================================================
// dle_lane_pkg.sv : constants, records and hash functions of the lane
// ============================================================================

package dle_lane_pkg;

  // Sizes
  localparam int BEAT_BITS     = 256;
  localparam int BEAT_BYTES    = 32;
  localparam int KEY_BITS      = 64;
  localparam int STAMP_BITS    = 24;
  localparam int TXID_BITS     = 16;
  localparam int TAG_HASH_BITS = 13;
  localparam int TAG_BITS      = TXID_BITS + TAG_HASH_BITS;
  localparam int SET_BITS      = 8;
  localparam int BUCKET_BITS   = 10;
  localparam int TIMEOUT_BITS  = 23;
  localparam int SAMPLE_BITS   = 8;
  localparam int RESULT_BITS   = 125;
  localparam int RECORD_KEY_BITS = 46;

  // Slots and buffers
  localparam int TOTAL_SLOTS   = 8;
  localparam int SLOT_BITS     = 3;
  localparam int SLOT_WORDS    = 16;
  localparam int WORD_BITS     = 4;
  localparam int BUFFER_ADDRESS_BITS = 6;
  localparam int QUEUE_DEPTH   = 4;

  // Name walk
  localparam int OFFSET_BITS   = 10;
  localparam int LENGTH_BITS   = 10;
  localparam int HOP_BITS      = 8;
  localparam int HOP_LIMIT     = 128;
  localparam int NAME_LIMIT    = 255;
  localparam int NAME_START    = 12;
  localparam int POSITION_STEP = 9;
  localparam int MIN_POINTER   = 12;

  // Pending table and results
  localparam int WAYS          = 4;
  localparam int SETS          = 256;
  localparam int RESULT_DEPTH  = 8;
  localparam int RESULT_CREDITS = 4;
  localparam int SCRUB_PERIOD  = 8;

  // Result kinds
  localparam logic [2:0] KIND_ANSWERED  = 3'd0;
  localparam logic [2:0] KIND_TIMEOUT   = 3'd1;
  localparam logic [2:0] KIND_UNTRACKED = 3'd2;
  localparam logic [2:0] KIND_UNMATCHED = 3'd3;
  localparam logic [2:0] KIND_MALFORMED = 3'd4;

  // Pending-table operations
  typedef enum logic [1:0] {
    OP_QUERY     = 2'd0,
    OP_RESPONSE  = 2'd1,
    OP_MALFORMED = 2'd2,
    OP_SCRUB     = 2'd3
  } operation_t;

  // Beat of the input queue
  typedef struct packed {
    logic [BEAT_BITS-1:0]  data;
    logic [4:0]            bytes;
    logic                  first;
    logic                  last;
    logic [KEY_BITS-1:0]   key;
    logic [STAMP_BITS-1:0] stamp;
  } beat_t;

  // Header fields kept per slot
  typedef struct packed {
    logic [TXID_BITS-1:0]  txid;
    logic                  response;
    logic [1:0]            rclass;
    logic [STAMP_BITS-1:0] stamp;
    logic [KEY_BITS-1:0]   key;
  } header_t;

  // Hop handed from a walk to its hash
  typedef struct packed {
    logic                  valid;
    logic [SLOT_BITS-1:0]  slot;
    logic [5:0]            first_lane;
    logic [4:0]            last_lane;
    logic [5:0]            position;
    logic [5:0]            length;
    logic                  label_start;
    logic                  label_end;
    logic                  name_start;
    logic                  name_end;
  } hop_item_t;

  // Signature of a finished name
  typedef struct packed {
    logic                     valid;
    logic [SLOT_BITS-1:0]     slot;
    logic                     tracked;
    logic [BUCKET_BITS-1:0]   bucket;
    logic [SET_BITS-1:0]      set;
    logic [TAG_HASH_BITS-1:0] tag_hash;
  } signature_t;

  // Finished message handed to the pending table
  typedef struct packed {
    operation_t                 operation;
    logic [SET_BITS-1:0]        set;
    logic [TAG_BITS-1:0]        tag;
    logic [STAMP_BITS-1:0]      stamp;
    logic [BUCKET_BITS-1:0]     bucket;
    logic [1:0]                 rclass;
    logic [RECORD_KEY_BITS-1:0] key;
  } message_t;

  // Pending-table entry
  typedef struct packed {
    logic                   valid;
    logic [TAG_BITS-1:0]    tag;
    logic [STAMP_BITS-1:0]  stamp;
    logic [BUCKET_BITS-1:0] bucket;
  } entry_t;

  // Expired entry that gives a TIMEOUT result
  typedef struct packed {
    logic [TXID_BITS-1:0]   txid;
    logic [STAMP_BITS-1:0]  stamp;
    logic [BUCKET_BITS-1:0] bucket;
  } expired_t;

  // Result record, interface section 4.1
  typedef struct packed {
    logic [2:0]                 kind;
    logic [1:0]                 rclass;
    logic [BUCKET_BITS-1:0]     bucket;
    logic [STAMP_BITS-1:0]      latency;
    logic [TXID_BITS-1:0]       txid;
    logic [STAMP_BITS-1:0]      stamp;
    logic [RECORD_KEY_BITS-1:0] key;
  } result_t;

  // xorshift step
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value >> 33);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    x = x ^ (x >> 29);
    return x;
  endfunction

  function automatic logic [63:0] rotl64(input logic [63:0] value, input logic [5:0] amount);
    return (value << amount) | (value >> (7'd64 - {1'b0, amount}));
  endfunction

  function automatic logic [7:0] lowercase(input logic [7:0] value);
    logic upper;
    upper = (value >= 8'h41) && (value <= 8'h5A);
    return upper ? (value | 8'h20) : value;
  endfunction

  // RCODE class of a response
  function automatic logic [1:0] rcode_class(input logic [3:0] rcode);
    logic [1:0] class_code;
    case (rcode)
      4'd0:    class_code = 2'd0;
      4'd3:    class_code = 2'd1;
      4'd2:    class_code = 2'd2;
      default: class_code = 2'd3;
    endcase
    return class_code;
  endfunction

endpackage
