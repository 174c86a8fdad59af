// ============================================================================
// lane_x_check_tb.sv : four-state reset check of the dle_lane netlist
// ============================================================================

// Every flop and SRAM word starts at X. The lane's reset is synchronous and
// comes from a register of the top (interface specification, section 5); it
// is held for RESET_CYCLES, the 64 ns minimum of its section 1.2 at 1.0 GHz,
// with the inputs idle and the configuration at its reset values. After the
// release every output port is checked for X or Z at every cycle: through
// the init pass, until lane_ready rises, and for IDLE_CYCLES after it.

`timescale 1ns/1ps

module lane_x_check_tb;
  import x_check_pkg::*;

  localparam time HALF_PERIOD   = 0.5ns;
  localparam int  RESET_CYCLES  = 64;
  // Reset register at the pin, then the lane's own reset tree
  localparam int  RESET_LATENCY = 4;
  // The init pass takes 256 cycles
  localparam int  READY_LIMIT   = 2000;
  localparam int  IDLE_CYCLES   = 256;
  // Register reset values of the interface specification, section 6.1
  localparam logic [22:0] TIMEOUT_RESET = 23'd5_000_000;
  localparam int  CYCLES_PER_US = 1000;

  logic          core_clk   = 1'b0;
  logic          core_rst_n = 1'b0;
  logic [23:0]   time_us    = '0;
  wire           in_credit;
  wire           res_valid;
  wire  [124:0]  res_data;
  wire           lane_ready;
  wire  [3:0]    scan_out;

  dle_lane u_lane (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out),
    .in_valid         (1'b0),
    .in_data          ('0),
    .in_bytes         ('0),
    .in_first         (1'b0),
    .in_last          (1'b0),
    .in_key           ('0),
    .in_dir           (1'b0),
    .in_stamp         ('0),
    .in_credit        (in_credit),
    .time_us          (time_us),
    .cfg_timeout      (TIMEOUT_RESET),
    .cfg_sample_mask  ('0),
    .cfg_sample_value ('0),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_credit       (1'b0),
    .lane_ready       (lane_ready)
  );

  always #HALF_PERIOD core_clk = ~core_clk;

  // The time bus counts microseconds
  always @(posedge core_clk) begin : time_bus
    static int cycle = 0;
    cycle++;
    if (cycle % CYCLES_PER_US == 0) begin
      time_us <= time_us + 1'b1;
    end
  end

  // res_data means something only with res_valid (interface specification,
  // section 5), and scan_out only in the shift mode; in the functional mode
  // both may hold registers that no reset clears.
  function automatic void check_outputs(string when);
    check_known("in_credit",  in_credit,  1,   when);
    check_known("res_valid",  res_valid,  1,   when);
    if (res_valid !== 1'b0) begin
      check_known("res_data", res_data,   125, when);
    end
    check_known("lane_ready", lane_ready, 1,   when);
  endfunction

  initial begin
    int cycle;
    bit ready;

    // Reset; inputs change on the falling edge, away from the flops' edge
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("x check: reset released at %0t", $time);
    repeat (RESET_LATENCY) @(negedge core_clk);

    // Init pass
    ready = 1'b0;
    for (cycle = 0; cycle < READY_LIMIT && !ready; cycle++) begin
      @(negedge core_clk);
      check_outputs($sformatf("in the init pass, cycle %0d after release", cycle + RESET_LATENCY));
      ready = (lane_ready === 1'b1);
    end
    if (!ready) begin
      $display("FAIL: lane_ready is %b %0d cycles after release", lane_ready, READY_LIMIT);
      unknown_bits++;
    end else begin
      $display("x check: lane_ready %0d cycles after release", cycle + RESET_LATENCY);
    end

    // Idle
    for (cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs($sformatf("at idle cycle %0d", cycle));
    end

    report_unknown();
    if (unknown_bits != 0) begin
      $fatal(1, "X CHECK FAIL: %0d unknown bits in %0d port checks", unknown_bits, checks);
    end
    $display("X CHECK PASS: %0d port checks, no X or Z", checks);
    $finish;
  end

endmodule
