// ============================================================================
// dle_top.sv : top level of Sitarel-DLE
// ============================================================================

module dle_top
  import dle_top_pkg::*;
#(
  parameter int BRANCH_STAGES = 0
) (
  // Stream input
  input  logic [BEAT_WIDTH-1:0]   s_axis_tdata,
  input  logic [KEEP_WIDTH-1:0]   s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic [TUSER_WIDTH-1:0]  s_axis_tuser,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  // Time bus
  input  logic [31:0]             time_us,

  // Event output
  output logic [EVENT_WIDTH-1:0]  m_axis_tdata,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,

  // Clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,

  // APB3
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [20:0]             scan_in,
  output logic [20:0]             scan_out
);

  // Resets
  logic                                   core_rst_sync_n;
  logic                                   apb_rst_sync_n;
  logic                                   core_rst_in_apb_n;
  logic                                   apb_rst_in_core_n;
  logic                                   core_end_rst_n;
  logic                                   apb_end_rst_n;
  logic [LANES-1:0]                       lane_rst_n;

  // Lane paths
  logic [LANES-1:0]                       lane_valid;
  logic [LANES-1:0][BEAT_WIDTH-1:0]       lane_data;
  logic [LANES-1:0][4:0]                  lane_bytes;
  logic [LANES-1:0]                       lane_first;
  logic [LANES-1:0]                       lane_last;
  logic [LANES-1:0][KEY_WIDTH-1:0]        lane_key;
  logic [LANES-1:0]                       lane_dir;
  logic [LANES-1:0][TIME_WIDTH-1:0]       lane_stamp;
  logic [LANES-1:0]                       lane_credit;
  logic [LANES-1:0][TIME_WIDTH-1:0]       lane_time;
  logic [LANES-1:0]                       res_valid;
  logic [LANES-1:0][RECORD_WIDTH-1:0]     res_data;
  logic [LANES-1:0]                       res_credit;
  logic [LANES-1:0]                       lane_ready;

  // Configuration
  logic [TIMEOUT_WIDTH-1:0]               cfg_timeout;
  logic [SHIFT_WIDTH-1:0]                 cfg_bin_shift;
  logic [SAMPLE_WIDTH-1:0]                cfg_sample_mask;
  logic [SAMPLE_WIDTH-1:0]                cfg_sample_value;
  logic                                   core_ready;
  logic                                   init_done;

  // Results
  logic                                   result_valid;
  logic [RECORD_WIDTH-1:0]                result_record;
  logic [1:0]                             result_lane;
  logic                                   result_accept;
  logic                                   result_fire;

  // Counter events
  logic                                   count_message;
  logic                                   count_query;
  logic                                   count_response;
  logic                                   count_discard;
  logic                                   count_stall;
  logic                                   count_sent;
  logic                                   count_dropped;

  // Crossings
  logic                                   config_start;
  logic                                   config_busy;
  logic                                   config_request;
  logic                                   config_done;
  logic [CONFIG_WIDTH-1:0]                config_data;
  logic                                   snapshot_start;
  logic                                   snapshot_busy;
  logic                                   snapshot_request;
  logic                                   snapshot_done;
  logic [COUNTERS-1:0][COUNTER_WIDTH-1:0] snapshot;
  logic                                   window_start;
  logic                                   window_busy;
  logic                                   window_request;
  logic                                   window_done;
  logic [BUCKET_WIDTH-1:0]                window_bucket;
  logic [WORD_WIDTH-1:0]                  window_word;
  logic                                   clear_start;
  logic                                   clear_busy;
  logic                                   clear_request;
  logic                                   clear_done;

  // Inputs that the design does not use: time bits 31:24, and the scan inputs
  // of the top chains until the flow stitches them
  logic                                   unused_inputs;

  assign unused_inputs = ^{time_us[31:TIME_WIDTH], scan_in[20:16]};

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  dle_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  dle_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_sync_n)
  );

  // Each reset port also enters the other domain by a reset synchroniser of
  // its own, so that both ends of every handshake enter reset at the
  // assertion of either port. An end that learnt of the other domain's reset
  // only through a synchroniser of the synchronised reset could see the other
  // end's toggle fall before its own reset, and take it as a request.
  dle_reset_sync u_core_reset_in_apb_sync (
    .clk         (apb_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_in_apb_n)
  );

  dle_reset_sync u_apb_reset_in_core_sync (
    .clk         (core_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_in_core_n)
  );

  assign apb_end_rst_n  = apb_rst_sync_n & core_rst_in_apb_n;
  assign core_end_rst_n = core_rst_sync_n & apb_rst_in_core_n;

  // One reset register per lane, placed near its lane
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {LANES{core_rst_sync_n}};
  end

  // --------------------------------------------------------------------------
  // Stream input and lane paths
  // --------------------------------------------------------------------------

  dle_dist #(
    .BRANCH_STAGES (BRANCH_STAGES)
  ) u_dist (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_ready     (core_ready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .time_us        (time_us[TIME_WIDTH-1:0]),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_bytes     (lane_bytes),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_key       (lane_key),
    .lane_dir       (lane_dir),
    .lane_stamp     (lane_stamp),
    .lane_credit    (lane_credit),
    .count_message  (count_message),
    .count_query    (count_query),
    .count_response (count_response),
    .count_discard  (count_discard),
    .count_stall    (count_stall)
  );

  dle_tbus u_tbus (
    .core_clk  (core_clk),
    .time_us   (time_us[TIME_WIDTH-1:0]),
    .lane_time (lane_time)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  dle_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .in_valid         (lane_valid[0]),
    .in_data          (lane_data[0]),
    .in_bytes         (lane_bytes[0]),
    .in_first         (lane_first[0]),
    .in_last          (lane_last[0]),
    .in_key           (lane_key[0]),
    .in_dir           (lane_dir[0]),
    .in_stamp         (lane_stamp[0]),
    .in_credit        (lane_credit[0]),
    .time_us          (lane_time[0]),
    .cfg_timeout      (cfg_timeout),
    .cfg_sample_mask  (cfg_sample_mask),
    .cfg_sample_value (cfg_sample_value),
    .res_valid        (res_valid[0]),
    .res_data         (res_data[0]),
    .res_credit       (res_credit[0]),
    .lane_ready       (lane_ready[0])
  );

  dle_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .in_valid         (lane_valid[1]),
    .in_data          (lane_data[1]),
    .in_bytes         (lane_bytes[1]),
    .in_first         (lane_first[1]),
    .in_last          (lane_last[1]),
    .in_key           (lane_key[1]),
    .in_dir           (lane_dir[1]),
    .in_stamp         (lane_stamp[1]),
    .in_credit        (lane_credit[1]),
    .time_us          (lane_time[1]),
    .cfg_timeout      (cfg_timeout),
    .cfg_sample_mask  (cfg_sample_mask),
    .cfg_sample_value (cfg_sample_value),
    .res_valid        (res_valid[1]),
    .res_data         (res_data[1]),
    .res_credit       (res_credit[1]),
    .lane_ready       (lane_ready[1])
  );

  dle_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .in_valid         (lane_valid[2]),
    .in_data          (lane_data[2]),
    .in_bytes         (lane_bytes[2]),
    .in_first         (lane_first[2]),
    .in_last          (lane_last[2]),
    .in_key           (lane_key[2]),
    .in_dir           (lane_dir[2]),
    .in_stamp         (lane_stamp[2]),
    .in_credit        (lane_credit[2]),
    .time_us          (lane_time[2]),
    .cfg_timeout      (cfg_timeout),
    .cfg_sample_mask  (cfg_sample_mask),
    .cfg_sample_value (cfg_sample_value),
    .res_valid        (res_valid[2]),
    .res_data         (res_data[2]),
    .res_credit       (res_credit[2]),
    .lane_ready       (lane_ready[2])
  );

  dle_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .in_valid         (lane_valid[3]),
    .in_data          (lane_data[3]),
    .in_bytes         (lane_bytes[3]),
    .in_first         (lane_first[3]),
    .in_last          (lane_last[3]),
    .in_key           (lane_key[3]),
    .in_dir           (lane_dir[3]),
    .in_stamp         (lane_stamp[3]),
    .in_credit        (lane_credit[3]),
    .time_us          (lane_time[3]),
    .cfg_timeout      (cfg_timeout),
    .cfg_sample_mask  (cfg_sample_mask),
    .cfg_sample_value (cfg_sample_value),
    .res_valid        (res_valid[3]),
    .res_data         (res_data[3]),
    .res_credit       (res_credit[3]),
    .lane_ready       (lane_ready[3])
  );

  // Top chains: tied until the flow stitches them
  assign scan_out[20:16] = '0;

  // --------------------------------------------------------------------------
  // Results: collector, histograms, events, counters
  // --------------------------------------------------------------------------

  dle_coll u_coll (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .result_valid  (result_valid),
    .result_record (result_record),
    .result_lane   (result_lane),
    .result_accept (result_accept)
  );

  assign result_fire = result_valid & result_accept;

  dle_hist u_hist (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .clear_rst_n    (core_end_rst_n),
    .bin_shift      (cfg_bin_shift),
    .result_valid   (result_valid),
    .result_kind    (result_record[RECORD_KIND_LSB +: 3]),
    .result_rclass  (result_record[RECORD_RCLASS_LSB +: 2]),
    .result_bucket  (result_record[RECORD_BUCKET_LSB +: BUCKET_WIDTH]),
    .result_latency (result_record[RECORD_LATENCY_LSB +: TIME_WIDTH]),
    .result_accept  (result_accept),
    .window_request (window_request),
    .window_bucket  (window_bucket),
    .window_done    (window_done),
    .window_word    (window_word),
    .clear_request  (clear_request),
    .clear_done     (clear_done),
    .init_done      (init_done)
  );

  dle_evt u_evt (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .result_fire   (result_fire),
    .result_record (result_record),
    .result_lane   (result_lane),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .count_sent    (count_sent),
    .count_dropped (count_dropped)
  );

  dle_stats u_stats (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .count_message    (count_message),
    .count_query      (count_query),
    .count_response   (count_response),
    .result_fire      (result_fire),
    .result_kind      (result_record[RECORD_KIND_LSB +: 3]),
    .count_sent       (count_sent),
    .count_dropped    (count_dropped),
    .count_stall      (count_stall),
    .count_discard    (count_discard),
    .snapshot_request (snapshot_request),
    .snapshot_done    (snapshot_done),
    .snapshot         (snapshot)
  );

  // --------------------------------------------------------------------------
  // Configuration and readiness
  // --------------------------------------------------------------------------

  dle_config u_config (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .config_request   (config_request),
    .config_data      (config_data),
    .config_done      (config_done),
    .cfg_timeout      (cfg_timeout),
    .cfg_bin_shift    (cfg_bin_shift),
    .cfg_sample_mask  (cfg_sample_mask),
    .cfg_sample_value (cfg_sample_value),
    .init_done        (init_done),
    .lane_ready       (lane_ready),
    .core_ready       (core_ready)
  );

  // --------------------------------------------------------------------------
  // APB registers and the crossings
  // --------------------------------------------------------------------------

  dle_regs u_regs (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_sync_n),
    .handshake_rst_n (apb_end_rst_n),
    .core_ready      (core_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .config_start    (config_start),
    .config_data     (config_data),
    .config_busy     (config_busy),
    .snapshot_start  (snapshot_start),
    .snapshot_busy   (snapshot_busy),
    .snapshot        (snapshot),
    .window_start    (window_start),
    .window_bucket   (window_bucket),
    .window_busy     (window_busy),
    .window_word     (window_word),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy)
  );

  dle_cdc_handshake u_config_handshake (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_end_rst_n),
    .apb_start    (config_start),
    .apb_busy     (config_busy),
    .core_clk     (core_clk),
    .core_rst_n   (core_end_rst_n),
    .core_request (config_request),
    .core_done    (config_done)
  );

  dle_cdc_handshake u_snapshot_handshake (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_end_rst_n),
    .apb_start    (snapshot_start),
    .apb_busy     (snapshot_busy),
    .core_clk     (core_clk),
    .core_rst_n   (core_end_rst_n),
    .core_request (snapshot_request),
    .core_done    (snapshot_done)
  );

  dle_cdc_handshake u_window_handshake (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_end_rst_n),
    .apb_start    (window_start),
    .apb_busy     (window_busy),
    .core_clk     (core_clk),
    .core_rst_n   (core_end_rst_n),
    .core_request (window_request),
    .core_done    (window_done)
  );

  dle_cdc_handshake u_clear_handshake (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_end_rst_n),
    .apb_start    (clear_start),
    .apb_busy     (clear_busy),
    .core_clk     (core_clk),
    .core_rst_n   (core_end_rst_n),
    .core_request (clear_request),
    .core_done    (clear_done)
  );

endmodule
