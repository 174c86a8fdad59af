// ============================================================================
// lane_scan_flush_tb.sv : scan flush test of the dle_lane netlist
// ============================================================================

// Shift mode: test_mode and scan_en at 1 throughout. The lane's reset is
// synchronous and reaches the flops only through their D pins, which shift
// does not use; it is held inactive. Functional inputs are held at 0.

`timescale 1ns/1ps

module lane_scan_flush_tb;

  localparam int CHAINS = 4;

  logic              core_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_flush_checker #(
    .CHAINS (CHAINS)
  ) u_checker (
    .shift_clk (core_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  dle_lane u_lane (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_valid         (1'b0),
    .in_data          ('0),
    .in_bytes         ('0),
    .in_first         (1'b0),
    .in_last          (1'b0),
    .in_key           ('0),
    .in_dir           (1'b0),
    .in_stamp         ('0),
    .in_credit        (),
    .time_us          ('0),
    .cfg_timeout      ('0),
    .cfg_sample_mask  ('0),
    .cfg_sample_value ('0),
    .res_valid        (),
    .res_data         (),
    .res_credit       (1'b0),
    .lane_ready       ()
  );

endmodule
