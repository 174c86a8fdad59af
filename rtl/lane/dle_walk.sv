// ============================================================================
// dle_walk.sv : name walk of one context
// ============================================================================

module dle_walk
  import dle_lane_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // Next loaded slot of the context
  input  logic                           next_valid,
  input  logic [SLOT_BITS-1:0]           next_slot,
  input  logic [LENGTH_BITS-1:0]         next_bound,
  output logic                           next_take,

  // Buffer port
  input  logic                           port_busy,
  output logic                           read_enable,
  output logic [SLOT_BITS+WORD_BITS-1:0] read_address,
  input  logic [BEAT_BITS-1:0]           read_data,
  output logic [BEAT_BITS-1:0]           read_word,

  // Malformed end of a walk
  output logic                           fail,
  output logic [SLOT_BITS-1:0]           fail_slot,

  // Hop handed to the hash
  output hop_item_t                      item
);

  typedef enum logic [1:0] {
    PHASE_IDLE   = 2'd0,
    PHASE_ISSUE  = 2'd1,
    PHASE_READ   = 2'd2,
    PHASE_DECODE = 2'd3
  } phase_t;

  // HEAD reads a length byte, LABEL continues a label in the next word,
  // POINTER reads the second byte of a pointer split over a word boundary
  typedef enum logic [1:0] {
    MODE_HEAD    = 2'd0,
    MODE_LABEL   = 2'd1,
    MODE_POINTER = 2'd2
  } mode_t;

  localparam int LANES = BEAT_BYTES;

  // Walk state
  phase_t                  phase;
  mode_t                   mode;
  logic [SLOT_BITS-1:0]    slot;
  logic [OFFSET_BITS-1:0]  offset;
  logic [LENGTH_BITS-1:0]  bound;
  logic [8:0]              name_length;
  logic [HOP_BITS-1:0]     hops;
  logic [OFFSET_BITS-1:0]  label_last;
  logic [5:0]              label_position;
  logic [5:0]              label_length;
  logic [5:0]              pointer_high;
  logic                    item_sent;

  // Read register and values decoded a cycle early
  logic [BEAT_BITS-1:0]    word;
  logic [LANES-1:0]        lane_select;
  logic [LANES-1:0]        next_lane_select;
  logic                    lane_last;
  logic [4:0]              word_space;
  logic                    bound_fail;
  logic                    pointer_bound_fail;
  logic                    room_small;
  logic [5:0]              room;
  logic                    name_small;
  logic [5:0]              name_slack;
  logic                    hop_last;
  logic [OFFSET_BITS-1:0]  offset_next;
  logic [WORD_BITS-1:0]    word_next;
  logic [OFFSET_BITS-1:0]  pointer_limit;
  logic                    label_end_here;
  logic [WORD_BITS-1:0]    label_word;

  // Values of the read cycle
  logic [OFFSET_BITS-1:0]  available;
  logic [8:0]              slack;
  logic [OFFSET_BITS-1:0]  label_after;

  // Values of the decode cycle
  logic [7:0]              length_byte;
  logic [7:0]              next_byte;
  logic [5:0]              length;
  logic                    is_root;
  logic                    is_pointer;
  logic                    is_reserved;
  logic                    is_label;
  logic                    name_fail;
  logic                    room_fail;
  logic                    label_inside;
  logic                    label_reaches_next;
  logic [5:0]              target_high;
  logic [7:0]              target_low;
  logic [13:0]             target;
  logic                    target_ok;
  logic                    hop_fail;
  logic                    hop_root;
  logic                    finish;
  logic                    malformed;
  logic [WORD_BITS-1:0]    continue_word;
  logic                    start;
  logic                    issue;
  logic                    item_ready;

  // Next walk state of the decode cycle
  mode_t                   decode_mode;
  logic [OFFSET_BITS-1:0]  decode_offset;
  logic [8:0]              decode_name_length;
  logic [OFFSET_BITS-1:0]  decode_label_last;
  logic [5:0]              decode_label_position;
  logic [5:0]              decode_label_length;
  logic [5:0]              decode_pointer_high;

  assign read_word = word;

  // Byte select at the offset
  always_comb begin
    length_byte = '0;
    next_byte   = '0;
    for (int j = 0; j < LANES; j++) begin
      length_byte = length_byte | ({8{lane_select[j]}} & word[8*j +: 8]);
      next_byte   = next_byte | ({8{next_lane_select[j]}} & word[8*j +: 8]);
    end
  end

  // Label or pointer decode
  assign length             = length_byte[5:0];
  assign is_root            = length_byte == 8'd0;
  assign is_pointer         = length_byte[7:6] == 2'b11;
  assign is_reserved        = length_byte[7] != length_byte[6];
  assign is_label           = (length_byte[7:6] == 2'b00) && !is_root;
  assign name_fail          = name_small && (length >= name_slack);
  assign room_fail          = room_small && (length >= room);
  assign label_inside       = length <= {1'b0, word_space};
  assign label_reaches_next = length >= {1'b0, word_space};

  // Pointer target: inline, or split with the high bits from the last hop
  assign target_high = (mode == MODE_POINTER) ? pointer_high : length_byte[5:0];
  assign target_low  = (mode == MODE_POINTER) ? length_byte : next_byte;
  assign target      = {target_high, target_low};
  assign target_ok   = (target >= 14'(MIN_POINTER)) && (target < 14'(pointer_limit));

  // End of the walk
  always_comb begin
    hop_fail = 1'b0;
    hop_root = 1'b0;
    case (mode)
      MODE_HEAD: begin
        hop_fail = bound_fail
                 || is_reserved
                 || (is_pointer && (pointer_bound_fail || (!lane_last && !target_ok)))
                 || (is_label && (name_fail || room_fail));
        hop_root = !bound_fail && is_root;
      end
      MODE_POINTER: begin
        hop_fail = !target_ok;
      end
      default: begin
      end
    endcase
  end

  assign finish    = hop_fail || hop_root || hop_last;
  assign malformed = hop_fail || (hop_last && !hop_root);

  // Next offset and word when the walk goes on
  always_comb begin
    decode_mode           = MODE_HEAD;
    decode_offset         = offset;
    decode_name_length    = name_length;
    decode_label_last     = label_last;
    decode_label_position = label_position;
    decode_label_length   = label_length;
    decode_pointer_high   = pointer_high;
    continue_word         = word_next;
    case (mode)
      MODE_HEAD: begin
        if (is_pointer && lane_last) begin
          decode_mode         = MODE_POINTER;
          decode_offset       = offset_next;
          decode_pointer_high = length_byte[5:0];
          continue_word       = word_next;
        end else if (is_pointer) begin
          decode_offset       = target[OFFSET_BITS-1:0];
          continue_word       = target[8:5];
        end else if (label_inside) begin
          decode_offset       = offset_next + OFFSET_BITS'(length);
          decode_name_length  = name_length + 9'(length) + 9'd1;
          continue_word       = label_reaches_next ? word_next : offset[8:5];
        end else begin
          decode_mode           = MODE_LABEL;
          decode_offset         = {offset[OFFSET_BITS-1:5] + 5'd1, 5'd0};
          decode_name_length    = name_length + 9'(length) + 9'd1;
          decode_label_last     = offset + OFFSET_BITS'(length);
          decode_label_position = {1'b0, word_space};
          decode_label_length   = length;
          continue_word         = word_next;
        end
      end
      MODE_LABEL: begin
        if (label_end_here) begin
          decode_offset         = label_after;
        end else begin
          decode_mode           = MODE_LABEL;
          decode_offset         = offset + OFFSET_BITS'(BEAT_BYTES);
          decode_label_position = label_position + 6'(BEAT_BYTES);
        end
        continue_word = label_word;
      end
      default: begin
        decode_offset = target[OFFSET_BITS-1:0];
        continue_word = target[8:5];
      end
    endcase
  end

  // Buffer read: the next hop, a pending read, or the first word of the next slot
  assign start       = next_valid && ((phase == PHASE_IDLE) || ((phase == PHASE_DECODE) && finish));
  assign next_take   = start;
  assign read_enable = (phase == PHASE_ISSUE) || (phase == PHASE_DECODE) || ((phase == PHASE_IDLE) && next_valid);
  assign issue       = !port_busy && (start || (phase == PHASE_ISSUE) || ((phase == PHASE_DECODE) && !finish));

  always_comb begin
    if (phase == PHASE_ISSUE) begin
      read_address = {slot, offset[8:5]};
    end else if ((phase == PHASE_DECODE) && !finish) begin
      read_address = {slot, continue_word};
    end else begin
      read_address = {next_slot, WORD_BITS'(0)};
    end
  end

  // Phase and walk state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= issue ? PHASE_READ : PHASE_ISSUE;
          end
        end
        PHASE_ISSUE: begin
          if (issue) begin
            phase <= PHASE_READ;
          end
        end
        PHASE_READ: begin
          phase <= PHASE_DECODE;
        end
        default: begin
          if (finish && !start) begin
            phase <= PHASE_IDLE;
          end else begin
            phase <= issue ? PHASE_READ : PHASE_ISSUE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      slot           <= next_slot;
      bound          <= next_bound;
      mode           <= MODE_HEAD;
      offset         <= OFFSET_BITS'(NAME_START);
      name_length    <= 9'd1;
      hops           <= issue ? HOP_BITS'(1) : HOP_BITS'(0);
      item_sent      <= 1'b0;
    end else begin
      if ((phase == PHASE_DECODE) && !finish) begin
        mode           <= decode_mode;
        offset         <= decode_offset;
        name_length    <= decode_name_length;
        label_last     <= decode_label_last;
        label_position <= decode_label_position;
        label_length   <= decode_label_length;
        pointer_high   <= decode_pointer_high;
      end
      if (issue) begin
        hops <= hops + HOP_BITS'(1);
      end
      if (item_ready) begin
        item_sent <= 1'b1;
      end
    end
  end

  // Read cycle: read register and pre-decode for the decode cycle
  assign available       = bound - offset;
  assign slack           = 9'(NAME_LIMIT) - name_length;
  assign label_after     = label_last + OFFSET_BITS'(1);

  always_ff @(posedge core_clk) begin
    if (phase == PHASE_READ) begin
      word               <= read_data;
      lane_select        <= LANES'(1) << offset[4:0];
      next_lane_select   <= LANES'(1) << (offset[4:0] + 5'd1);
      lane_last          <= offset[4:0] == 5'd31;
      word_space         <= ~offset[4:0];
      bound_fail         <= offset >= bound;
      pointer_bound_fail <= offset + OFFSET_BITS'(1) >= bound;
      room_small         <= available < OFFSET_BITS'(64);
      room               <= available[5:0];
      name_small         <= slack < 9'd64;
      name_slack         <= slack[5:0];
      hop_last           <= hops == HOP_BITS'(HOP_LIMIT);
      offset_next        <= offset + OFFSET_BITS'(1);
      word_next          <= offset[8:5] + WORD_BITS'(1);
      pointer_limit      <= (mode == MODE_POINTER) ? offset - OFFSET_BITS'(1) : offset;
      label_end_here     <= label_last[OFFSET_BITS-1:5] == offset[OFFSET_BITS-1:5];
      label_word         <= (label_last[OFFSET_BITS-1:5] == offset[OFFSET_BITS-1:5])
                            ? label_after[8:5] : offset[8:5] + WORD_BITS'(1);
    end
  end

  // Malformed end
  assign fail      = (phase == PHASE_DECODE) && malformed;
  assign fail_slot = slot;

  // Hop item for the hash: label bytes of this hop, or the root label
  assign item_ready = (phase == PHASE_DECODE) && !malformed
                   && (((mode == MODE_HEAD) && (hop_root || is_label)) || (mode == MODE_LABEL));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      item.valid <= 1'b0;
    end else begin
      item.valid <= item_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    item.slot       <= slot;
    item.name_start <= !item_sent;
    item.name_end   <= (mode == MODE_HEAD) && hop_root;
    if (mode == MODE_HEAD) begin
      item.first_lane  <= is_root ? 6'(LANES) : {1'b0, offset[4:0]} + 6'd1;
      item.last_lane   <= label_inside ? offset[4:0] + length[4:0] : 5'd31;
      item.position    <= 6'd0;
      item.length      <= length;
      item.label_start <= !is_root;
      item.label_end   <= !is_root && label_inside;
    end else begin
      item.first_lane  <= 6'd0;
      item.last_lane   <= label_end_here ? label_last[4:0] : 5'd31;
      item.position    <= label_position;
      item.length      <= label_length;
      item.label_start <= 1'b0;
      item.label_end   <= label_end_here;
    end
  end

endmodule
