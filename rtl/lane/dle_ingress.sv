// ============================================================================
// dle_ingress.sv : input queue, header decode and buffer loader
// ============================================================================

module dle_ingress
  import dle_lane_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Beat pins
  input  logic                   in_valid,
  input  logic [BEAT_BITS-1:0]   in_data,
  input  logic [4:0]             in_bytes,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [KEY_BITS-1:0]    in_key,
  input  logic [STAMP_BITS-1:0]  in_stamp,
  output logic                   in_credit,

  // Slot allocation
  input  logic                   alloc_ready,
  input  logic [SLOT_BITS-1:0]   alloc_slot,
  output logic                   alloc_take,
  output header_t                alloc_header,

  // Buffer writes
  output logic                   load_write,
  output logic [SLOT_BITS-1:0]   load_slot,
  output logic [WORD_BITS-1:0]   load_word,
  output logic [BEAT_BITS-1:0]   load_data,

  // Last beat of a message
  output logic                   load_done,
  output logic [LENGTH_BITS-1:0] load_bound
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH) + 1;

  logic                    pin_valid;
  beat_t                   pin_beat;
  beat_t                   queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    queue_empty;
  logic                    queue_full;
  beat_t                   head;
  logic                    pop;

  logic [SLOT_BITS-1:0]    message_slot;
  logic [4:0]              message_index;
  logic [LENGTH_BITS-1:0]  message_length;
  logic                    message_no_question;

  logic [4:0]              beat_index;
  logic                    beat_stored;
  logic [5:0]              beat_bytes;
  logic [LENGTH_BITS-1:0]  length_sum;
  logic                    no_question;

  // Pin registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_beat.data  <= in_data;
    pin_beat.bytes <= in_bytes;
    pin_beat.first <= in_first;
    pin_beat.last  <= in_last;
    pin_beat.key   <= in_key;
    pin_beat.stamp <= in_stamp;
  end

  // Input queue
  assign queue_empty = write_pointer == read_pointer;
  assign queue_full  = write_pointer == (read_pointer ^ POINTER_BITS'(QUEUE_DEPTH));
  assign head        = queue[read_pointer[POINTER_BITS-2:0]];

  always_ff @(posedge core_clk) begin
    if (pin_valid) begin
      queue[write_pointer[POINTER_BITS-2:0]] <= pin_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pin_valid);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
    end
  end

  // A first beat waits in the queue until a slot is free
  assign pop = !queue_empty && (!head.first || alloc_ready);

  // Beat position and length
  assign beat_index  = head.first ? 5'd0 : message_index;
  assign beat_stored = beat_index < 5'(SLOT_WORDS);
  assign beat_bytes  = (head.last && head.bytes != 5'd0) ? {1'b0, head.bytes} : 6'(BEAT_BYTES);
  assign length_sum  = (head.first ? '0 : message_length)
                     + (beat_stored ? LENGTH_BITS'(beat_bytes) : '0);

  // Header of the first beat
  assign alloc_header.txid     = {head.data[7:0], head.data[15:8]};
  assign alloc_header.response = head.data[23];
  assign alloc_header.rclass   = head.data[23] ? rcode_class(head.data[27:24]) : 2'd0;
  assign alloc_header.stamp    = head.stamp;
  assign alloc_header.key      = head.key;
  assign no_question = head.first ? (head.data[47:32] == 16'd0) : message_no_question;

  // Loader
  assign alloc_take = pop && head.first;
  assign load_write = pop && beat_stored;
  assign load_slot  = head.first ? alloc_slot : message_slot;
  assign load_word  = beat_index[WORD_BITS-1:0];
  assign load_data  = head.data;
  assign load_done  = pop && head.last;

  // A message without a question gets bound 0, so its first hop is malformed
  assign load_bound = no_question ? '0 : length_sum;

  always_ff @(posedge core_clk) begin
    if (pop) begin
      message_slot        <= load_slot;
      message_index       <= beat_stored ? beat_index + 5'd1 : beat_index;
      message_length      <= length_sum;
      message_no_question <= no_question;
    end
  end

  // Credit return
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
    end
  end

`ifndef SYNTHESIS
  // Checks start at the first reset. Registers power up in any state, and
  // the synchronised reset reaches this unit a few cycles after the raw
  // one, so gate-level runs from random states would fire them before it.
  bit checks_on = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  // The credits keep the queue from overflowing
  a_queue_no_overflow : assert property (@(posedge core_clk)
    !(checks_on && core_rst_n && pin_valid && queue_full));
`endif

endmodule
