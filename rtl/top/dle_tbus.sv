// ============================================================================
// dle_tbus.sv : time bus register and lane copies
// ============================================================================

module dle_tbus
  import dle_top_pkg::*;
(
  input  logic                             core_clk,
  input  logic [TIME_WIDTH-1:0]            time_us,
  output logic [LANES-1:0][TIME_WIDTH-1:0] lane_time
);

  logic [TIME_WIDTH-1:0] time_register;

  // Time is data that follows the bus, so these registers have no reset
  always_ff @(posedge core_clk) begin
    time_register <= time_us;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_time[lane] <= time_register;
    end
  end

endmodule
