// ============================================================================
// dle_scrub.sv : scrubber request, one table cycle in eight
// ============================================================================

module dle_scrub
  import dle_lane_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                enable,
  input  logic                grant,
  output logic                request,
  output logic [SET_BITS-1:0] set
);

  localparam int PERIOD_BITS = $clog2(SCRUB_PERIOD);

  logic [PERIOD_BITS-1:0] period_count;
  logic                   tick;

  assign tick = enable && (period_count == PERIOD_BITS'(SCRUB_PERIOD - 1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      period_count <= '0;
      request      <= 1'b0;
      set          <= '0;
    end else begin
      if (enable) begin
        period_count <= period_count + PERIOD_BITS'(1);
      end
      request <= tick || (request && !grant);
      if (grant) begin
        set <= set + SET_BITS'(1);
      end
    end
  end

endmodule
