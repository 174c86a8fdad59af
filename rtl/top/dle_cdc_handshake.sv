// ============================================================================
// dle_cdc_handshake.sv : toggle request and acknowledge between clock domains
// ============================================================================

module dle_cdc_handshake (
  // APB end
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic apb_start,
  output logic apb_busy,

  // Core end
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_request,
  input  logic core_done
);

  logic request_toggle;
  logic request_seen;
  logic acknowledge_toggle;
  logic acknowledge_seen;

  // --------------------------------------------------------------------------
  // APB end: a start while busy is ignored
  // --------------------------------------------------------------------------

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (apb_start & !apb_busy) begin
      request_toggle <= !request_toggle;
    end
  end

  dle_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  assign apb_busy = request_toggle != acknowledge_seen;

  // --------------------------------------------------------------------------
  // Core end: the request stays up until the core reports it done
  // --------------------------------------------------------------------------

  dle_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (core_done & core_request) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  assign core_request = request_seen != acknowledge_toggle;

endmodule
