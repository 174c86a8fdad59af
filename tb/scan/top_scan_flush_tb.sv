// ============================================================================
// top_scan_flush_tb.sv : scan flush test of the dle_top netlist
// ============================================================================

// Shift mode: test_mode and scan_en at 1 throughout. core_clk and apb_clk
// both run at the shift rate, from the tester's one shift clock; no chain
// crosses between them. With test_mode at 1 the reset ports drive the
// resets directly; they are held inactive, so that the asynchronous reset
// synchronisers, which are not on a chain, stay released. Functional inputs
// are held at 0. The lanes are the lane's own gate-level netlist.

`timescale 1ns/1ps

module top_scan_flush_tb;

  localparam int CHAINS = 21;

  logic              shift_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_flush_checker #(
    .CHAINS (CHAINS)
  ) u_checker (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  dle_top u_top (
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .time_us       ('0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .apb_clk       (shift_clk),
    .apb_rst_n     (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
