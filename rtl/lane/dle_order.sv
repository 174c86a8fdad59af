// ============================================================================
// dle_order.sv : slots, finished-message records and lane order
// ============================================================================

module dle_order
  import dle_lane_pkg::*;
#(
  parameter int N_CTX = 2
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // Slot allocation
  output logic                                alloc_ready,
  output logic [SLOT_BITS-1:0]                alloc_slot,
  input  logic                                alloc_take,
  input  header_t                             alloc_header,

  // Last beat of a message
  input  logic                                load_done,
  input  logic [SLOT_BITS-1:0]                load_slot,
  input  logic [LENGTH_BITS-1:0]              load_bound,

  // Walks
  output logic [N_CTX-1:0]                    walk_valid,
  output logic [N_CTX-1:0][SLOT_BITS-1:0]     walk_slot,
  output logic [N_CTX-1:0][LENGTH_BITS-1:0]   walk_bound,
  input  logic [N_CTX-1:0]                    walk_take,
  input  logic [N_CTX-1:0]                    walk_fail,
  input  logic [N_CTX-1:0][SLOT_BITS-1:0]     walk_fail_slot,

  // Hashes
  input  logic [N_CTX-1:0][SLOT_BITS-1:0]     lookup_slot,
  output logic [N_CTX-1:0][KEY_BITS-1:0]      lookup_key,
  output logic [N_CTX-1:0][TXID_BITS-1:0]     lookup_txid,
  input  signature_t [N_CTX-1:0]              signature,

  // Finished messages in lane order
  output logic                                exit_valid,
  output message_t                            exit_message,
  input  logic                                exit_take
);

  localparam int SLOTS_PER_CTX = TOTAL_SLOTS / N_CTX;
  localparam int LOCAL_BITS    = $clog2(SLOTS_PER_CTX);
  localparam int RING_BITS     = LOCAL_BITS + 1;
  localparam int ORDER_BITS    = SLOT_BITS + 1;

  // Slot number of a context's ring position
  function automatic logic [SLOT_BITS-1:0] slot_of(input int context_index,
                                                   input logic [LOCAL_BITS-1:0] position);
    return SLOT_BITS'(context_index * SLOTS_PER_CTX) + SLOT_BITS'(position);
  endfunction

  // Per context rings
  logic [RING_BITS-1:0]   alloc_pointer [N_CTX];
  logic [RING_BITS-1:0]   walk_pointer  [N_CTX];
  logic [RING_BITS-1:0]   free_pointer  [N_CTX];
  logic [RING_BITS-1:0]   occupancy     [N_CTX];
  int                     chosen;

  // Per slot state
  header_t                header     [TOTAL_SLOTS];
  logic [LENGTH_BITS-1:0] bound      [TOTAL_SLOTS];
  logic                   loaded     [TOTAL_SLOTS];
  logic                   done       [TOTAL_SLOTS];
  logic                   malformed  [TOTAL_SLOTS];
  logic                   tracked    [TOTAL_SLOTS];
  logic [BUCKET_BITS-1:0] bucket     [TOTAL_SLOTS];
  logic [SET_BITS-1:0]    set        [TOTAL_SLOTS];
  logic [TAG_HASH_BITS-1:0] tag_hash [TOTAL_SLOTS];

  // Order FIFO of context numbers
  logic                   order_fifo [TOTAL_SLOTS];
  logic [ORDER_BITS-1:0]  order_write;
  logic [ORDER_BITS-1:0]  order_read;
  logic                   order_empty;

  // Head of the lane
  int                     head_context;
  logic [SLOT_BITS-1:0]   head_slot;
  logic                   head_done;
  logic                   head_kept;
  logic                   exit_space;
  logic                   retire;
  message_t               head_message;

  // Allocation: the context with fewer occupied slots, tie to the lower one
  always_comb begin
    chosen = 0;
    for (int c = 0; c < N_CTX; c++) begin
      occupancy[c] = alloc_pointer[c] - free_pointer[c];
    end
    for (int c = 1; c < N_CTX; c++) begin
      if (occupancy[c] < occupancy[chosen]) begin
        chosen = c;
      end
    end
  end

  assign alloc_ready = occupancy[chosen] != RING_BITS'(SLOTS_PER_CTX);
  assign alloc_slot  = slot_of(chosen, alloc_pointer[chosen][LOCAL_BITS-1:0]);

  // Walk offers
  always_comb begin
    for (int c = 0; c < N_CTX; c++) begin
      walk_slot[c]  = slot_of(c, walk_pointer[c][LOCAL_BITS-1:0]);
      walk_valid[c] = (walk_pointer[c] != alloc_pointer[c]) && loaded[walk_slot[c]];
      walk_bound[c] = bound[walk_slot[c]];
    end
  end

  // Hash look-ups
  always_comb begin
    for (int c = 0; c < N_CTX; c++) begin
      lookup_key[c]  = header[lookup_slot[c]].key;
      lookup_txid[c] = header[lookup_slot[c]].txid;
    end
  end

  // Head of the lane
  assign order_empty  = order_write == order_read;
  assign head_context = (N_CTX > 1) ? int'(order_fifo[order_read[SLOT_BITS-1:0]]) : 0;
  assign head_slot    = slot_of(head_context, free_pointer[head_context][LOCAL_BITS-1:0]);
  assign head_done    = !order_empty && done[head_slot];
  assign head_kept    = malformed[head_slot] || tracked[head_slot];
  assign exit_space   = !exit_valid || exit_take;

  // A sampled-out record leaves without using the exit register
  assign retire = head_done && (!head_kept || exit_space);

  always_comb begin
    if (malformed[head_slot]) begin
      head_message.operation = OP_MALFORMED;
    end else if (header[head_slot].response) begin
      head_message.operation = OP_RESPONSE;
    end else begin
      head_message.operation = OP_QUERY;
    end
    head_message.set    = set[head_slot];
    head_message.tag    = {header[head_slot].txid, tag_hash[head_slot]};
    head_message.stamp  = header[head_slot].stamp;
    head_message.bucket = bucket[head_slot];
    head_message.rclass = header[head_slot].rclass;
    head_message.key    = header[head_slot].key[RECORD_KEY_BITS-1:0];
  end

  // Pointers and the order FIFO
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < N_CTX; c++) begin
        alloc_pointer[c] <= '0;
        walk_pointer[c]  <= '0;
        free_pointer[c]  <= '0;
      end
      order_write <= '0;
      order_read  <= '0;
    end else begin
      for (int c = 0; c < N_CTX; c++) begin
        if (alloc_take && chosen == c) begin
          alloc_pointer[c] <= alloc_pointer[c] + RING_BITS'(1);
        end
        if (walk_take[c]) begin
          walk_pointer[c] <= walk_pointer[c] + RING_BITS'(1);
        end
        if (retire && head_context == c) begin
          free_pointer[c] <= free_pointer[c] + RING_BITS'(1);
        end
      end
      order_write <= order_write + ORDER_BITS'(alloc_take);
      order_read  <= order_read + ORDER_BITS'(retire);
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc_take) begin
      order_fifo[order_write[SLOT_BITS-1:0]] <= chosen[0];
    end
  end

  // Slot flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < TOTAL_SLOTS; s++) begin
        loaded[s] <= 1'b0;
        done[s]   <= 1'b0;
      end
    end else begin
      if (load_done) begin
        loaded[load_slot] <= 1'b1;
      end
      for (int c = 0; c < N_CTX; c++) begin
        if (walk_fail[c]) begin
          done[walk_fail_slot[c]] <= 1'b1;
        end
        if (signature[c].valid) begin
          done[signature[c].slot] <= 1'b1;
        end
      end
      if (retire) begin
        loaded[head_slot] <= 1'b0;
        done[head_slot]   <= 1'b0;
      end
    end
  end

  // Slot records
  always_ff @(posedge core_clk) begin
    if (alloc_take) begin
      header[alloc_slot] <= alloc_header;
    end
    if (load_done) begin
      bound[load_slot] <= load_bound;
    end
    for (int c = 0; c < N_CTX; c++) begin
      if (walk_fail[c]) begin
        malformed[walk_fail_slot[c]] <= 1'b1;
      end
      if (signature[c].valid) begin
        malformed[signature[c].slot] <= 1'b0;
        tracked[signature[c].slot]   <= signature[c].tracked;
        bucket[signature[c].slot]    <= signature[c].bucket;
        set[signature[c].slot]       <= signature[c].set;
        tag_hash[signature[c].slot]  <= signature[c].tag_hash;
      end
    end
  end

  // Exit register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      exit_valid <= 1'b0;
    end else if (retire && head_kept) begin
      exit_valid <= 1'b1;
    end else if (exit_take) begin
      exit_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (retire && head_kept) begin
      exit_message <= head_message;
    end
  end

endmodule
