// ============================================================================
// dle_stats.sv : core counters and their snapshot
// ============================================================================

module dle_stats
  import dle_top_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,

  // Counter events
  input  logic                                    count_message,
  input  logic                                    count_query,
  input  logic                                    count_response,
  input  logic                                    result_fire,
  input  logic [2:0]                              result_kind,
  input  logic                                    count_sent,
  input  logic                                    count_dropped,
  input  logic                                    count_stall,
  input  logic                                    count_discard,

  // Snapshot, from the APB handshake; held data for APB reads
  input  logic                                    snapshot_request,
  output logic                                    snapshot_done,
  output logic [COUNTERS-1:0][COUNTER_WIDTH-1:0]  snapshot
);

  logic [COUNTERS-1:0]                     increment;
  logic [COUNTERS-1:0][COUNTER_WIDTH-1:0]  counter;

  // --------------------------------------------------------------------------
  // Increment register: decoded events, one cycle ahead of the counters
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      increment <= '0;
    end else begin
      increment[COUNT_MESSAGES]       <= count_message;
      increment[COUNT_QUERIES]        <= count_query;
      increment[COUNT_RESPONSES]      <= count_response;
      increment[COUNT_ANSWERED]       <= result_fire & (result_kind == KIND_ANSWERED);
      increment[COUNT_TIMEOUTS]       <= result_fire & (result_kind == KIND_TIMEOUT);
      increment[COUNT_UNTRACKED]      <= result_fire & (result_kind == KIND_UNTRACKED);
      increment[COUNT_UNMATCHED]      <= result_fire & (result_kind == KIND_UNMATCHED);
      increment[COUNT_MALFORMED]      <= result_fire & (result_kind == KIND_MALFORMED);
      increment[COUNT_EVENTS_SENT]    <= count_sent;
      increment[COUNT_EVENTS_DROPPED] <= count_dropped;
      increment[COUNT_STALL_CYCLES]   <= count_stall;
      increment[COUNT_DISCARDS]       <= count_discard;
    end
  end

  // --------------------------------------------------------------------------
  // Counters: 32 bits, wrapping
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= counter[index] + COUNTER_WIDTH'(increment[index]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot: taken in the cycle the request is seen
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot <= '0;
    end else if (snapshot_request) begin
      snapshot <= counter;
    end
  end

  assign snapshot_done = snapshot_request;

endmodule
