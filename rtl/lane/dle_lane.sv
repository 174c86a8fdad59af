// ============================================================================
// dle_lane.sv : lane partition of Sitarel-DLE
// ============================================================================

module dle_lane
  import dle_lane_pkg::*;
#(
  parameter int N_CTX = 2
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // Scan, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out,

  // Beats from the top
  input  logic                    in_valid,
  input  logic [BEAT_BITS-1:0]    in_data,
  input  logic [4:0]              in_bytes,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [KEY_BITS-1:0]     in_key,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    in_dir,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STAMP_BITS-1:0]   in_stamp,
  output logic                    in_credit,

  // Time and configuration
  input  logic [STAMP_BITS-1:0]   time_us,
  input  logic [TIMEOUT_BITS-1:0] cfg_timeout,
  input  logic [SAMPLE_BITS-1:0]  cfg_sample_mask,
  input  logic [SAMPLE_BITS-1:0]  cfg_sample_value,

  // Results to the top
  output logic                    res_valid,
  output logic [RESULT_BITS-1:0]  res_data,
  input  logic                    res_credit,
  output logic                    lane_ready
);

  // Pin registers of time and configuration
  logic [STAMP_BITS-1:0]   now;
  logic [TIMEOUT_BITS-1:0] timeout;
  logic [SAMPLE_BITS-1:0]  sample_mask;
  logic [SAMPLE_BITS-1:0]  sample_value;

  // Ingress to order and buffers
  logic                    alloc_ready;
  logic [SLOT_BITS-1:0]    alloc_slot;
  logic                    alloc_take;
  header_t                 alloc_header;
  logic                    load_write;
  logic [SLOT_BITS-1:0]    load_slot;
  logic [WORD_BITS-1:0]    load_word;
  logic [BEAT_BITS-1:0]    load_data;
  logic                    load_done;
  logic [LENGTH_BITS-1:0]  load_bound;

  // Walks
  logic [N_CTX-1:0]                          walk_valid;
  logic [N_CTX-1:0][SLOT_BITS-1:0]           walk_slot;
  logic [N_CTX-1:0][LENGTH_BITS-1:0]         walk_bound;
  logic [N_CTX-1:0]                          walk_take;
  logic [N_CTX-1:0]                          walk_fail;
  logic [N_CTX-1:0][SLOT_BITS-1:0]           walk_fail_slot;
  logic [N_CTX-1:0]                          read_enable;
  logic [N_CTX-1:0][SLOT_BITS+WORD_BITS-1:0] read_address;
  logic [N_CTX-1:0][BEAT_BITS-1:0]           read_data;
  logic [N_CTX-1:0]                          port_busy;
  logic [N_CTX-1:0][BEAT_BITS-1:0]           read_word;
  hop_item_t [N_CTX-1:0]                     hop_item;

  // Hashes
  logic [N_CTX-1:0][SLOT_BITS-1:0]           lookup_slot;
  logic [N_CTX-1:0][KEY_BITS-1:0]            lookup_key;
  logic [N_CTX-1:0][TXID_BITS-1:0]           lookup_txid;
  signature_t [N_CTX-1:0]                    signature;

  // Pending table, scrubber and results
  logic                    exit_valid;
  message_t                exit_message;
  logic                    exit_take;
  logic                    scrub_request;
  logic [SET_BITS-1:0]     scrub_set;
  logic                    scrub_grant;
  logic [3:0]              result_free;
  logic [WAYS-1:0]         push_timeouts;
  expired_t [WAYS-1:0]     push_expired;
  logic                    push_message;
  result_t                 push_result;
  logic                    init_done;
  logic                    reset_n;

  // The flow stitches the chains; the direction bit is not needed here
  assign scan_out = 4'd0;

  // The reset is registered at the pin like every other input, so that its
  // tree to every register of the lane has a whole cycle
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    now          <= time_us;
    timeout      <= cfg_timeout;
    sample_mask  <= cfg_sample_mask;
    sample_value <= cfg_sample_value;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= init_done;
    end
  end

  // Units
  dle_ingress u_ingress (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_bytes     (in_bytes),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_key       (in_key),
    .in_stamp     (in_stamp),
    .in_credit    (in_credit),
    .alloc_ready  (alloc_ready),
    .alloc_slot   (alloc_slot),
    .alloc_take   (alloc_take),
    .alloc_header (alloc_header),
    .load_write   (load_write),
    .load_slot    (load_slot),
    .load_word    (load_word),
    .load_data    (load_data),
    .load_done    (load_done),
    .load_bound   (load_bound)
  );

  dle_buf #(
    .N_CTX (N_CTX)
  ) u_buf (
    .core_clk     (core_clk),
    .load_write   (load_write),
    .load_slot    (load_slot),
    .load_word    (load_word),
    .load_data    (load_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .port_busy    (port_busy)
  );

  for (genvar c = 0; c < N_CTX; c++) begin : g_context
    dle_walk u_walk (
      .core_clk     (core_clk),
      .core_rst_n   (reset_n),
      .next_valid   (walk_valid[c]),
      .next_slot    (walk_slot[c]),
      .next_bound   (walk_bound[c]),
      .next_take    (walk_take[c]),
      .port_busy    (port_busy[c]),
      .read_enable  (read_enable[c]),
      .read_address (read_address[c]),
      .read_data    (read_data[c]),
      .read_word    (read_word[c]),
      .fail         (walk_fail[c]),
      .fail_slot    (walk_fail_slot[c]),
      .item         (hop_item[c])
    );

    dle_hash u_hash (
      .core_clk     (core_clk),
      .core_rst_n   (reset_n),
      .item         (hop_item[c]),
      .read_word    (read_word[c]),
      .sample_mask  (sample_mask),
      .sample_value (sample_value),
      .lookup_slot  (lookup_slot[c]),
      .lookup_key   (lookup_key[c]),
      .lookup_txid  (lookup_txid[c]),
      .signature    (signature[c])
    );
  end

  dle_order #(
    .N_CTX (N_CTX)
  ) u_order (
    .core_clk       (core_clk),
    .core_rst_n     (reset_n),
    .alloc_ready    (alloc_ready),
    .alloc_slot     (alloc_slot),
    .alloc_take     (alloc_take),
    .alloc_header   (alloc_header),
    .load_done      (load_done),
    .load_slot      (load_slot),
    .load_bound     (load_bound),
    .walk_valid     (walk_valid),
    .walk_slot      (walk_slot),
    .walk_bound     (walk_bound),
    .walk_take      (walk_take),
    .walk_fail      (walk_fail),
    .walk_fail_slot (walk_fail_slot),
    .lookup_slot    (lookup_slot),
    .lookup_key     (lookup_key),
    .lookup_txid    (lookup_txid),
    .signature      (signature),
    .exit_valid     (exit_valid),
    .exit_message   (exit_message),
    .exit_take      (exit_take)
  );

  dle_scrub u_scrub (
    .core_clk   (core_clk),
    .core_rst_n (reset_n),
    .enable     (init_done),
    .grant      (scrub_grant),
    .request    (scrub_request),
    .set        (scrub_set)
  );

  dle_ptab u_ptab (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .now           (now),
    .timeout       (timeout),
    .exit_valid    (exit_valid),
    .exit_message  (exit_message),
    .exit_take     (exit_take),
    .scrub_request (scrub_request),
    .scrub_set     (scrub_set),
    .scrub_grant   (scrub_grant),
    .result_free   (result_free),
    .push_timeouts (push_timeouts),
    .push_expired  (push_expired),
    .push_message  (push_message),
    .push_result   (push_result),
    .init_done     (init_done)
  );

  dle_result u_result (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .push_timeouts (push_timeouts),
    .push_expired  (push_expired),
    .push_message  (push_message),
    .push_result   (push_result),
    .result_free   (result_free),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit)
  );

endmodule
