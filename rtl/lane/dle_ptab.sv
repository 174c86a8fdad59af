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
  output logic [2:0]              push_count,
  output result_t [WAYS-1:0]      push_records,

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
  result_t [WAYS-1:0]       decide_records;
  logic [2:0]               decide_count;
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

  // Result records
  function automatic result_t timeout_result(input logic [TXID_BITS-1:0] txid,
                                             input logic [STAMP_BITS-1:0] stamp,
                                             input logic [BUCKET_BITS-1:0] bucket);
    result_t record;
    record.kind    = KIND_TIMEOUT;
    record.rclass  = 2'd0;
    record.bucket  = bucket;
    record.latency = '0;
    record.txid    = txid;
    record.stamp   = stamp;
    record.key     = '0;
    return record;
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

  // Decide: compare, age and latency of each way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w]   = entries[w].valid;
      way_match[w]   = entries[w].tag == decide_stage.message.tag;
      way_expired[w] = entries[w].valid
                    && ((now - entries[w].stamp) > {1'b0, timeout});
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

  // Results in order: timeouts by way, then the message's own
  always_comb begin
    decide_records = '0;
    decide_count   = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (decide_timeouts[w]) begin
        decide_records[decide_count[1:0]] = timeout_result(entries[w].tag[TAG_BITS-1:TAG_HASH_BITS], entries[w].stamp,
                                                           entries[w].bucket);
        decide_count = decide_count + 3'd1;
      end
    end
    if (message_result_valid) begin
      decide_records[decide_count[1:0]] = message_result;
      decide_count = decide_count + 3'd1;
    end
  end

  // Write register
  always_ff @(posedge core_clk) begin
    if (decide_stage.valid) begin
      write_enable <= decide_write;
      write_insert <= decide_insert;
      write_entry  <= decide_entry;
      push_records <= decide_records;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_count <= 3'd0;
    end else begin
      push_count <= decide_stage.valid ? decide_count : 3'd0;
    end
  end

  // One operation per set in flight
  a_one_operation_per_set : assert property (@(posedge core_clk)
    !(core_rst_n && (
        set_busy(read_stage.valid && decide_stage.valid,
                 read_stage.table_use && decide_stage.table_use,
                 read_stage.message.set, decide_stage.message.set)
     || set_busy(read_stage.valid && write_stage.valid,
                 read_stage.table_use && write_stage.table_use,
                 read_stage.message.set, write_stage.message.set)
     || set_busy(decide_stage.valid && write_stage.valid,
                 decide_stage.table_use && write_stage.table_use,
                 decide_stage.message.set, write_stage.message.set))));

endmodule
