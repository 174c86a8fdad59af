// ============================================================================
// dle_dist.sv : stream distributor, steering and lane credits
// ============================================================================

module dle_dist
  import dle_top_pkg::*;
#(
  parameter int BRANCH_STAGES = 0
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             core_ready,

  // Stream input
  input  logic [BEAT_WIDTH-1:0]            s_axis_tdata,
  input  logic [KEEP_WIDTH-1:0]            s_axis_tkeep,
  input  logic                             s_axis_tlast,
  input  logic [TUSER_WIDTH-1:0]           s_axis_tuser,
  input  logic                             s_axis_tvalid,
  output logic                             s_axis_tready,
  input  logic [TIME_WIDTH-1:0]            time_us,

  // Lane paths
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][BEAT_WIDTH-1:0] lane_data,
  output logic [LANES-1:0][4:0]            lane_bytes,
  output logic [LANES-1:0]                 lane_first,
  output logic [LANES-1:0]                 lane_last,
  output logic [LANES-1:0][KEY_WIDTH-1:0]  lane_key,
  output logic [LANES-1:0]                 lane_dir,
  output logic [LANES-1:0][TIME_WIDTH-1:0] lane_stamp,
  input  logic [LANES-1:0]                 lane_credit,

  // Counter events
  output logic                             count_message,
  output logic                             count_query,
  output logic                             count_response,
  output logic                             count_discard,
  output logic                             count_stall
);

  localparam int         CREDIT_WIDTH = 3;
  localparam logic [2:0] CREDIT_RESET = 3'd4;
  localparam int         QR_BIT       = 23;

  typedef struct packed {
    logic [BEAT_WIDTH-1:0]  data;
    logic [KEEP_WIDTH-1:0]  keep;
    logic                   last;
    logic [TUSER_WIDTH-1:0] tuser;
    logic [TIME_WIDTH-1:0]  stamp;
  } input_beat_t;

  // Byte count of a contiguous keep; 32 wraps to 0 as the lane expects
  function automatic logic [4:0] keep_bytes(input logic [KEEP_WIDTH-1:0] keep);
    logic [4:0] count;
    count = '0;
    for (int k = 0; k < KEEP_WIDTH; k++) begin
      if (keep[k]) begin
        count = 5'(k + 1);
      end
    end
    return count;
  endfunction

  // XOR of the five 64-bit pieces of a canonical tuple
  function automatic logic [KEY_WIDTH-1:0] fold_tuple(input logic [2*ENDPOINT_WIDTH-1:0] canon);
    logic [KEY_WIDTH-1:0] folded;
    folded = canon[63:0];
    folded = folded ^ canon[127:64];
    folded = folded ^ canon[191:128];
    folded = folded ^ canon[255:192];
    folded = folded ^ {32'b0, canon[287:256]};
    return folded;
  endfunction

  // Input skid
  input_beat_t pin_beat;
  input_beat_t main_beat;
  input_beat_t skid_beat;
  logic        main_valid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        main_free;
  logic        accept;
  logic        ready;

  // Message framing
  logic        in_message;
  logic        head_take;
  logic        head_start;
  logic        head_discard;

  // Stage 1: endpoint compare and folds
  logic                      stage1_free;
  logic                      stage1_valid;
  logic [BEAT_WIDTH-1:0]     stage1_data;
  logic [4:0]                stage1_bytes;
  logic                      stage1_last;
  logic                      stage1_start;
  logic                      stage1_response;
  logic [TIME_WIDTH-1:0]     stage1_stamp;
  logic                      stage1_dir;
  logic [KEY_WIDTH-1:0]      stage1_fold_forward;
  logic [KEY_WIDTH-1:0]      stage1_fold_swapped;
  logic [ENDPOINT_WIDTH-1:0] source_endpoint;
  logic [ENDPOINT_WIDTH-1:0] destination_endpoint;

  // Stage 2: key and lane select
  logic                      stage2_free;
  logic                      stage2_send;
  logic                      stage2_valid;
  logic [BEAT_WIDTH-1:0]     stage2_data;
  logic [4:0]                stage2_bytes;
  logic                      stage2_last;
  logic                      stage2_start;
  logic                      stage2_response;
  logic [TIME_WIDTH-1:0]     stage2_stamp;
  logic                      stage2_dir;
  logic [KEY_WIDTH-1:0]      stage2_key;
  logic [1:0]                stage2_lane;
  logic [1:0]                message_lane;

  // Beat register and credits
  logic [LANES-1:0]                   beat_valid;
  logic [BEAT_WIDTH-1:0]              beat_data;
  logic [4:0]                         beat_bytes;
  logic                               beat_first;
  logic                               beat_last;
  logic [KEY_WIDTH-1:0]               beat_key;
  logic                               beat_dir;
  logic [TIME_WIDTH-1:0]              beat_stamp;
  logic [LANES-1:0][CREDIT_WIDTH-1:0] credit;
  logic [LANES-1:0]                   credit_return;
  logic [LANES-1:0]                   credit_available;

  // --------------------------------------------------------------------------
  // Input skid: two entries, so that s_axis_tready is a register
  // --------------------------------------------------------------------------

  assign pin_beat.data  = s_axis_tdata;
  assign pin_beat.keep  = s_axis_tkeep;
  assign pin_beat.last  = s_axis_tlast;
  assign pin_beat.tuser = s_axis_tuser;
  assign pin_beat.stamp = time_us;

  assign accept          = s_axis_tvalid & s_axis_tready;
  assign main_free       = !main_valid | head_take;
  assign skid_valid_next = skid_valid ? !main_free : (accept & !main_free);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready      <= !skid_valid_next & core_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_free & (skid_valid | accept)) begin
      main_beat <= skid_valid ? skid_beat : pin_beat;
    end
    if (accept & !main_free) begin
      skid_beat <= pin_beat;
    end
  end

  // The register alone would stay 1 until the first edge after the reset
  // asserts, and a beat taken at that edge would be lost to the reset. The
  // synchronised reset asserts at once, so it closes the port from the
  // assertion.
  assign s_axis_tready = ready & core_rst_n;

  // --------------------------------------------------------------------------
  // Message framing: first-beat flag and discards
  // --------------------------------------------------------------------------

  assign head_take    = main_valid & stage1_free;
  assign head_start   = !in_message & main_beat.tuser[TUSER_FIRST];
  assign head_discard = !in_message & !main_beat.tuser[TUSER_FIRST];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_message <= 1'b0;
    end else if (head_take & !head_discard) begin
      in_message <= !main_beat.last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: endpoint compare and the folds of both orders
  // --------------------------------------------------------------------------

  assign source_endpoint      = {main_beat.tuser[287:160], main_beat.tuser[31:16]};
  assign destination_endpoint = {main_beat.tuser[159:32],  main_beat.tuser[15:0]};
  assign stage1_free          = !stage1_valid | stage2_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else if (stage1_free) begin
      stage1_valid <= head_take & !head_discard;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_take & !head_discard) begin
      stage1_data         <= main_beat.data;
      stage1_bytes        <= keep_bytes(main_beat.keep);
      stage1_last         <= main_beat.last;
      stage1_start        <= head_start;
      stage1_response     <= main_beat.data[QR_BIT];
      stage1_stamp        <= main_beat.stamp;
      stage1_dir          <= source_endpoint > destination_endpoint;
      stage1_fold_forward <= fold_tuple({source_endpoint, destination_endpoint});
      stage1_fold_swapped <= fold_tuple({destination_endpoint, source_endpoint});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: key, lane select and credit check
  // --------------------------------------------------------------------------

  assign stage2_lane = stage2_start ? stage2_key[63:62] : message_lane;
  assign stage2_send = stage2_valid & credit_available[stage2_lane];
  assign stage2_free = !stage2_valid | stage2_send;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_free) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage2_free & stage1_valid) begin
      stage2_data     <= stage1_data;
      stage2_bytes    <= stage1_bytes;
      stage2_last     <= stage1_last;
      stage2_start    <= stage1_start;
      stage2_response <= stage1_response;
      stage2_stamp    <= stage1_stamp;
      stage2_dir      <= stage1_dir;
      stage2_key      <= mix64(stage1_dir ? stage1_fold_swapped : stage1_fold_forward);
    end
  end

  // --------------------------------------------------------------------------
  // Beat register: one register drives the four lane paths
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid   <= '0;
      message_lane <= '0;
    end else begin
      beat_valid <= '0;
      if (stage2_send) begin
        beat_valid[stage2_lane] <= 1'b1;
      end
      if (stage2_send & stage2_start) begin
        message_lane <= stage2_lane;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage2_send) begin
      beat_data  <= stage2_data;
      beat_bytes <= stage2_bytes;
      beat_first <= stage2_start;
      beat_last  <= stage2_last;
      beat_key   <= stage2_key;
      beat_dir   <= stage2_dir;
      beat_stamp <= stage2_stamp;
    end
  end

  // Credits: four beat slots a lane, returned by in_credit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_return <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= CREDIT_RESET;
      end
    end else begin
      credit_return <= lane_credit;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= credit[lane]
                        - CREDIT_WIDTH'(stage2_send && stage2_lane == 2'(lane))
                        + CREDIT_WIDTH'(credit_return[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_available[lane] = credit[lane] != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane path branches
  // --------------------------------------------------------------------------

  if (BRANCH_STAGES == 0) begin : gen_branch_direct
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign lane_valid[lane] = beat_valid[lane];
      assign lane_data[lane]  = beat_data;
      assign lane_bytes[lane] = beat_bytes;
      assign lane_first[lane] = beat_first;
      assign lane_last[lane]  = beat_last;
      assign lane_key[lane]   = beat_key;
      assign lane_dir[lane]   = beat_dir;
      assign lane_stamp[lane] = beat_stamp;
    end
  end else begin : gen_branch_register
    // One more stage per branch, for a spine that placed timing finds too long
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        lane_valid <= '0;
      end else begin
        lane_valid <= beat_valid;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      always_ff @(posedge core_clk) begin
        if (beat_valid[lane]) begin
          lane_data[lane]  <= beat_data;
          lane_bytes[lane] <= beat_bytes;
          lane_first[lane] <= beat_first;
          lane_last[lane]  <= beat_last;
          lane_key[lane]   <= beat_key;
          lane_dir[lane]   <= beat_dir;
          lane_stamp[lane] <= beat_stamp;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_message  <= 1'b0;
      count_query    <= 1'b0;
      count_response <= 1'b0;
      count_discard  <= 1'b0;
      count_stall    <= 1'b0;
    end else begin
      count_message  <= stage2_send & stage2_start;
      count_query    <= stage2_send & stage2_start & !stage2_response;
      count_response <= stage2_send & stage2_start & stage2_response;
      count_discard  <= head_take & head_discard;
      count_stall    <= s_axis_tvalid & !ready & core_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset. Registers power up in any state, and
  // the synchronised reset reaches this unit a few cycles after the raw
  // one, so gate-level runs from random states would fire them before it.
  bit checks_on = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_credit_check
    credit_bound : assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                                    credit[lane] <= CREDIT_RESET);
  end
`endif

endmodule
