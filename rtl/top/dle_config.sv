// ============================================================================
// dle_config.sv : core configuration registers and core ready
// ============================================================================

module dle_config
  import dle_top_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // Configuration transfer, from the APB handshake
  input  logic                     config_request,
  input  logic [CONFIG_WIDTH-1:0]  config_data,
  output logic                     config_done,

  // Configuration to hist and the lanes
  output logic [TIMEOUT_WIDTH-1:0] cfg_timeout,
  output logic [SHIFT_WIDTH-1:0]   cfg_bin_shift,
  output logic [SAMPLE_WIDTH-1:0]  cfg_sample_mask,
  output logic [SAMPLE_WIDTH-1:0]  cfg_sample_value,

  // Readiness
  input  logic                     init_done,
  input  logic [LANES-1:0]         lane_ready,
  output logic                     core_ready
);

  logic             config_loaded;
  logic [LANES-1:0] lane_ready_register;

  // --------------------------------------------------------------------------
  // Configuration: reset values until the first transfer lands
  // --------------------------------------------------------------------------

  // The data is held by the APB end while the request is up
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_timeout      <= TIMEOUT_RESET;
      cfg_bin_shift    <= '0;
      cfg_sample_mask  <= '0;
      cfg_sample_value <= '0;
      config_loaded    <= 1'b0;
    end else if (config_request) begin
      {cfg_timeout, cfg_bin_shift, cfg_sample_value, cfg_sample_mask} <= config_data;
      config_loaded <= 1'b1;
    end
  end

  assign config_done = config_request;

  // --------------------------------------------------------------------------
  // Core ready: init pass of the top and of every lane, and the reload
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_ready_register <= '0;
      core_ready          <= 1'b0;
    end else begin
      lane_ready_register <= lane_ready;
      core_ready          <= init_done & (&lane_ready_register) & config_loaded;
    end
  end

endmodule
