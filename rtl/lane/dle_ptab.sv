// ============================================================================
// dle_ptab.sv : four-way pending table and its pipeline
// ============================================================================

module dle_ptab
  import dle_lane_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // Time and configuration
  input  logic [STAMP_BITS-1:0]   now,
  input  logic [TIMEOUT_BITS-1:0] timeout,

  // Finished messages in lane order
  input  logic                    exit_valid,
  input  message_t                exit_message,
  output logic                    exit_take,

  // Scrubber
  input  logic                    scrub_request,
  input  logic [SET_BITS-1:0]     scrub_set,
  output logic                    scrub_grant,

  // Result queue
  input  logic [3:0]              result_free,
  output logic [WAYS-1:0]         push_timeouts,
  output expired_t [WAYS-1:0]     push_expired,
  output logic                    push_message,
  output result_t                 push_result,

  // Init pass
  output logic                    init_done
);

  // Operation in a stage of the pipeline
  typedef struct packed {
    logic       valid;
    logic       table_use;
    logic [2:0] worst;
    message_t   message;
  } stage_t;

  // Init pass
  logic                     init_active;
  logic [SET_BITS-1:0]      init_set;

  // Issue
  logic [3:0]               reserved;
  logic [3:0]               room;
  logic                     bank_write;
  logic                     exit_table;
  logic [2:0]               exit_worst;
  logic                     scrub_go;
  logic                     exit_go;
  logic                     issue;
  stage_t                   issue_stage;
  logic [SET_BITS-1:0]      bank_address;
  logic                     bank_enable;

  // Pipeline stages: SRAM read, decide, write
  stage_t                   read_stage;
  stage_t                   decide_stage;
  stage_t                   write_stage;

  // Banks
  logic [WAYS-1:0][63:0]    bank_data;
  entry_t [WAYS-1:0]        entries;

  // Window of live stamps: [now - TIMEOUT, now], modulo 2^24
  logic [STAMP_BITS-1:0]    window_high;
  logic [STAMP_BITS-1:0]    window_low;
  logic                     window_wrap;

  // Decide
  logic [WAYS-1:0]          way_valid;
  logic [WAYS-1:0]          way_match;
  logic [WAYS-1:0]          way_expired;
  logic [WAYS-1:0][STAMP_BITS-1:0] way_latency;
  logic [WAYS-1:0]          hit_way;
  logic [WAYS-1:0]          free_way;
  logic [WAYS-1:0]          expired_way;
  logic [WAYS-1:0]          live_match_way;
  logic [WAYS-1:0]          old_match_way;
  logic [WAYS-1:0]          decide_write;
  logic [WAYS-1:0]          decide_insert;
  logic [WAYS-1:0]          decide_timeouts;
  entry_t                   decide_entry;
  logic                     message_result_valid;
  result_t                  message_result;
  logic [BUCKET_BITS-1:0]   hit_bucket;
  logic [BUCKET_BITS-1:0]   live_bucket;
  logic [STAMP_BITS-1:0]    live_stamp;
  logic [STAMP_BITS-1:0]    live_latency;

  // Write register
  logic [WAYS-1:0]          write_enable;
  logic [WAYS-1:0]          write_insert;
  entry_t                   write_entry;

  // Lowest set bit of a way mask
  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] mask);
    return mask & (~mask + WAYS'(1));
  endfunction

  // Same set in a later stage
  function automatic logic set_busy(input logic valid, input logic table_use,
                                    input logic [SET_BITS-1:0] stage_set,
                                    input logic [SET_BITS-1:0] set);
    return valid && table_use && (stage_set == set);
  endfunction

  // Init pass: every set of every bank written to 0
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
    end else if (init_active) begin
      init_set <= init_set + SET_BITS'(1);
      if (init_set == SET_BITS'(SETS - 1)) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

  // Issue: a pending scrub wins; an operation waits while its set is in
  // flight, while the banks are being written, and until the result queue
  // has room for its worst case
  assign room        = result_free - reserved;
  assign bank_write  = write_stage.valid && (write_enable != '0);
  assign exit_table  = exit_message.operation != OP_MALFORMED;
  assign exit_worst  = (exit_message.operation == OP_RESPONSE) ? 3'd2 : 3'd1;

  assign scrub_go = init_done
                 && scrub_request
                 && !bank_write
                 && (room >= 4'd4)
                 && !set_busy(read_stage.valid, read_stage.table_use, read_stage.message.set, scrub_set)
                 && !set_busy(decide_stage.valid, decide_stage.table_use, decide_stage.message.set, scrub_set)
                 && !set_busy(write_stage.valid, write_stage.table_use, write_stage.message.set, scrub_set);

  assign exit_go = init_done
                && !scrub_request
                && exit_valid
                && (room >= 4'(exit_worst))
                && (!exit_table
                    || (!bank_write
                        && !set_busy(read_stage.valid, read_stage.table_use, read_stage.message.set, exit_message.set)
                        && !set_busy(decide_stage.valid, decide_stage.table_use, decide_stage.message.set, exit_message.set)
                        && !set_busy(write_stage.valid, write_stage.table_use, write_stage.message.set, exit_message.set)));

  assign issue       = scrub_go || exit_go;
  assign exit_take   = exit_go;
  assign scrub_grant = scrub_go;

  always_comb begin
    issue_stage.valid     = issue;
    issue_stage.table_use = scrub_go || exit_table;
    issue_stage.worst     = scrub_go ? 3'd4 : exit_worst;
    issue_stage.message   = exit_message;
    if (scrub_go) begin
      issue_stage.message.operation = OP_SCRUB;
      issue_stage.message.set       = scrub_set;
    end
  end

  // Reservations of result-queue entries for operations in flight
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved
                + (issue ? 4'(issue_stage.worst) : 4'd0)
                - (write_stage.valid ? 4'(write_stage.worst) : 4'd0);
    end
  end

  // Bank port: init pass, then a write, then a read
  always_comb begin
    if (init_active) begin
      bank_address = init_set;
    end else if (bank_write) begin
      bank_address = write_stage.message.set;
    end else begin
      bank_address = issue_stage.message.set;
    end
  end

  assign bank_enable = init_active || bank_write || (issue && issue_stage.table_use);

  for (genvar w = 0; w < WAYS; w++) begin : g_bank
    logic        way_write;
    logic [63:0] way_data;

    assign way_write = init_active || (bank_write && write_enable[w]);
    assign way_data  = (!init_active && write_insert[w]) ? write_entry : 64'd0;

    dle_sram_256x64 u_bank (
      .clk        (core_clk),
      .enable     (bank_enable),
      .write      (way_write),
      .address    (bank_address),
      .write_data (way_data),
      .read_data  (bank_data[w])
    );
  end

  // Stage valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_stage.valid   <= 1'b0;
      decide_stage.valid <= 1'b0;
      write_stage.valid  <= 1'b0;
    end else begin
      read_stage.valid   <= issue_stage.valid;
      decide_stage.valid <= read_stage.valid;
      write_stage.valid  <= decide_stage.valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_stage.table_use   <= issue_stage.table_use;
    read_stage.worst       <= issue_stage.worst;
    read_stage.message     <= issue_stage.message;
    decide_stage.table_use <= read_stage.table_use;
    decide_stage.worst     <= read_stage.worst;
    decide_stage.message   <= read_stage.message;
    write_stage.table_use  <= decide_stage.table_use;
    write_stage.worst      <= decide_stage.worst;
    write_stage.message    <= decide_stage.message;
  end

  // Read register
  always_ff @(posedge core_clk) begin
    if (read_stage.valid) begin
      entries <= bank_data;
    end
  end

  // A stamp is live if (now - stamp) mod 2^24 <= TIMEOUT, that is if it lies
  // in the window. The window is registered, so two compares replace a
  // subtract and a compare in the decide stage; it lags now by one cycle.
  always_ff @(posedge core_clk) begin
    window_high <= now;
    window_low  <= now - STAMP_BITS'(timeout);
    window_wrap <= now < STAMP_BITS'(timeout);
  end

  // Decide: compare, age and latency of each way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic above_low;
      logic below_high;
      above_low      = entries[w].stamp >= window_low;
      below_high     = entries[w].stamp <= window_high;
      way_valid[w]   = entries[w].valid;
      way_match[w]   = entries[w].tag == decide_stage.message.tag;
      way_expired[w] = entries[w].valid
                    && !(window_wrap ? (above_low || below_high) : (above_low && below_high));
      way_latency[w] = decide_stage.message.stamp - entries[w].stamp;
    end
  end

  assign hit_way        = lowest(way_valid & way_match);
  assign free_way       = lowest(~way_valid);
  assign expired_way    = lowest(way_expired);
  assign live_match_way = lowest(way_valid & ~way_expired & way_match);
  assign old_match_way  = lowest(way_expired & way_match);

  always_comb begin
    hit_bucket   = '0;
    live_bucket  = '0;
    live_stamp   = '0;
    live_latency = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_way[w]) begin
        hit_bucket = entries[w].bucket;
      end
      if (live_match_way[w]) begin
        live_bucket  = entries[w].bucket;
        live_stamp   = entries[w].stamp;
        live_latency = way_latency[w];
      end
    end
  end

  // Decide: outcome of the operation, interface section 3.7
  always_comb begin
    decide_write         = '0;
    decide_insert        = '0;
    decide_timeouts      = '0;
    decide_entry.valid   = 1'b1;
    decide_entry.tag     = decide_stage.message.tag;
    decide_entry.stamp   = decide_stage.message.stamp;
    decide_entry.bucket  = decide_stage.message.bucket;
    message_result_valid   = 1'b0;
    message_result.kind    = KIND_MALFORMED;
    message_result.rclass  = decide_stage.message.rclass;
    message_result.bucket  = '0;
    message_result.latency = '0;
    message_result.txid    = decide_stage.message.tag[TAG_BITS-1:TAG_HASH_BITS];
    message_result.stamp   = decide_stage.message.stamp;
    message_result.key     = decide_stage.message.key;
    case (decide_stage.message.operation)
      OP_QUERY: begin
        if (hit_way != '0) begin
          decide_write        = hit_way;
          decide_insert       = hit_way;
          decide_entry.bucket = hit_bucket;
        end else if (free_way != '0) begin
          decide_write        = free_way;
          decide_insert       = free_way;
        end else if (expired_way != '0) begin
          decide_write        = expired_way;
          decide_insert       = expired_way;
          decide_timeouts     = expired_way;
        end else begin
          message_result_valid  = 1'b1;
          message_result.kind   = KIND_UNTRACKED;
          message_result.bucket = decide_stage.message.bucket;
        end
      end
      OP_RESPONSE: begin
        message_result_valid = 1'b1;
        if (live_match_way != '0) begin
          decide_write           = live_match_way;
          message_result.kind    = KIND_ANSWERED;
          message_result.bucket  = live_bucket;
          message_result.latency = live_latency;
          message_result.stamp   = live_stamp;
        end else begin
          decide_write           = old_match_way;
          decide_timeouts        = old_match_way;
          message_result.kind    = KIND_UNMATCHED;
          message_result.bucket  = decide_stage.message.bucket;
        end
      end
      OP_SCRUB: begin
        decide_write    = way_expired;
        decide_timeouts = way_expired;
      end
      default: begin
        message_result_valid = 1'b1;
      end
    endcase
  end

  // Write register; the result queue orders the timeouts by way, then the
  // message's own result
  always_ff @(posedge core_clk) begin
    if (decide_stage.valid) begin
      write_enable <= decide_write;
      write_insert <= decide_insert;
      write_entry  <= decide_entry;
      push_result  <= message_result;
      for (int w = 0; w < WAYS; w++) begin
        push_expired[w].txid   <= entries[w].tag[TAG_BITS-1:TAG_HASH_BITS];
        push_expired[w].stamp  <= entries[w].stamp;
        push_expired[w].bucket <= entries[w].bucket;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_timeouts <= '0;
      push_message  <= 1'b0;
    end else begin
      push_timeouts <= decide_stage.valid ? decide_timeouts : '0;
      push_message  <= decide_stage.valid && message_result_valid;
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

  // One operation per set in flight
  a_one_operation_per_set : assert property (@(posedge core_clk)
    !(checks_on && core_rst_n && (
        set_busy(read_stage.valid && decide_stage.valid,
                 read_stage.table_use && decide_stage.table_use,
                 read_stage.message.set, decide_stage.message.set)
     || set_busy(read_stage.valid && write_stage.valid,
                 read_stage.table_use && write_stage.table_use,
                 read_stage.message.set, write_stage.message.set)
     || set_busy(decide_stage.valid && write_stage.valid,
                 decide_stage.table_use && write_stage.table_use,
                 decide_stage.message.set, write_stage.message.set))));
`endif

endmodule
