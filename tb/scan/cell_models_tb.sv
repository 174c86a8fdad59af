// ============================================================================
// cell_models_tb.sv : behaviour of the scan flop and clock gate models
// ============================================================================

// The gate-level benches rest on the run-time L and SL cell models. This
// bench checks, on every scan flop and clock gate cell of both flavours, the
// behaviour that scan and reset rest on: a scan flop starts at X, takes D
// in function and SI in shift, and inverts; a clock gate passes the clock
// when enabled or in test, holds it low otherwise, and does not cut a high
// phase short; the asynchronous reset flop clears at once.

`timescale 1ns/1ps

`define SCAN_FLOP(cell, bit) \
  cell u_``cell (.QN(flop_qn[bit]), .D(flop_d), .SE(flop_se), .SI(flop_si), .CLK(clk));

`define CLOCK_GATE(cell, bit) \
  cell u_``cell (.GCLK(gate_clk[bit]), .ENA(gate_ena), .SE(gate_se), .CLK(clk));

`define RESET_FLOP(cell, bit) \
  cell u_``cell (.QN(reset_qn[bit]), .D(1'b1), .RESETN(reset_n), .SETN(1'b1), .CLK(clk));

module cell_models_tb;

  localparam int SCAN_FLOPS  = 8;
  localparam int CLOCK_GATES = 20;
  localparam int RESET_FLOPS = 2;
  localparam time HALF_PERIOD = 5ns;
  // Less than the models' clock-to-output delay
  localparam time BEFORE_OUTPUT = 5ps;

  logic clk = 1'b0;
  logic flop_d, flop_se, flop_si;
  logic gate_ena, gate_se;
  logic reset_n;
  wire [SCAN_FLOPS-1:0]  flop_qn;
  wire [CLOCK_GATES-1:0] gate_clk;
  wire [RESET_FLOPS-1:0] reset_qn;
  int errors = 0;

  `SCAN_FLOP(SDFHx1_ASAP7_75t_L,  0)
  `SCAN_FLOP(SDFHx2_ASAP7_75t_L,  1)
  `SCAN_FLOP(SDFHx3_ASAP7_75t_L,  2)
  `SCAN_FLOP(SDFHx4_ASAP7_75t_L,  3)
  `SCAN_FLOP(SDFHx1_ASAP7_75t_SL, 4)
  `SCAN_FLOP(SDFHx2_ASAP7_75t_SL, 5)
  `SCAN_FLOP(SDFHx3_ASAP7_75t_SL, 6)
  `SCAN_FLOP(SDFHx4_ASAP7_75t_SL, 7)

  `CLOCK_GATE(ICGx1_ASAP7_75t_L,        0)
  `CLOCK_GATE(ICGx2_ASAP7_75t_L,        1)
  `CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L,   2)
  `CLOCK_GATE(ICGx3_ASAP7_75t_L,        3)
  `CLOCK_GATE(ICGx4DC_ASAP7_75t_L,      4)
  `CLOCK_GATE(ICGx4_ASAP7_75t_L,        5)
  `CLOCK_GATE(ICGx5_ASAP7_75t_L,        6)
  `CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L,   7)
  `CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L,   8)
  `CLOCK_GATE(ICGx8DC_ASAP7_75t_L,      9)
  `CLOCK_GATE(ICGx1_ASAP7_75t_SL,      10)
  `CLOCK_GATE(ICGx2_ASAP7_75t_SL,      11)
  `CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL, 12)
  `CLOCK_GATE(ICGx3_ASAP7_75t_SL,      13)
  `CLOCK_GATE(ICGx4DC_ASAP7_75t_SL,    14)
  `CLOCK_GATE(ICGx4_ASAP7_75t_SL,      15)
  `CLOCK_GATE(ICGx5_ASAP7_75t_SL,      16)
  `CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL, 17)
  `CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL, 18)
  `CLOCK_GATE(ICGx8DC_ASAP7_75t_SL,    19)

  `RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L,  0)
  `RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL, 1)

  // Four-state comparison: X or Z in the value fails
  task automatic expect_bits(string what, logic [31:0] value, logic [31:0] expected, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== expected[bit_index]) begin
        $display("FAIL %s, bit %0d: %b, expected %b", what, bit_index, value[bit_index], expected[bit_index]);
        errors++;
      end
    end
  endtask

  task automatic rise();
    #HALF_PERIOD clk = 1'b1;
  endtask

  task automatic fall();
    #HALF_PERIOD clk = 1'b0;
  endtask

  initial begin
    flop_d = 1'b0;
    flop_se = 1'b0;
    flop_si = 1'b0;
    gate_ena = 1'b0;
    gate_se = 1'b0;
    reset_n = 1'b1;

    // Flops start unknown, as the reset check needs
    #1ns;
    expect_bits("scan flop before any clock is X", flop_qn, {32{1'bx}}, SCAN_FLOPS);
    expect_bits("reset flop before any clock is X", reset_qn, {32{1'bx}}, RESET_FLOPS);

    // Function: QN takes ~D, and only after the clock-to-output delay
    flop_d = 1'b1;
    rise();
    #BEFORE_OUTPUT;
    expect_bits("scan flop output before its delay", flop_qn, {32{1'bx}}, SCAN_FLOPS);
    #HALF_PERIOD;
    expect_bits("scan flop, SE 0, D 1", flop_qn, '0, SCAN_FLOPS);
    fall();
    flop_d = 1'b0;
    flop_si = 1'b0;
    rise();
    #1ns;
    expect_bits("scan flop, SE 0, D 0", flop_qn, '1, SCAN_FLOPS);
    fall();

    // Shift: QN takes ~SI whatever D is
    flop_se = 1'b1;
    flop_si = 1'b1;
    flop_d = 1'b0;
    rise();
    #1ns;
    expect_bits("scan flop, SE 1, SI 1, D 0", flop_qn, '0, SCAN_FLOPS);
    fall();
    flop_si = 1'b0;
    flop_d = 1'b1;
    rise();
    #1ns;
    expect_bits("scan flop, SE 1, SI 0, D 1", flop_qn, '1, SCAN_FLOPS);
    fall();

    // Clock gates: disabled, the gated clock stays low
    #1ns;
    rise();
    #1ns;
    expect_bits("clock gate, ENA 0, SE 0, clock high", gate_clk, '0, CLOCK_GATES);
    fall();

    // Enabled in the low phase: the next high phase passes
    gate_ena = 1'b1;
    rise();
    #1ns;
    expect_bits("clock gate, ENA 1, clock high", gate_clk, '1, CLOCK_GATES);
    // Disabled in the high phase: the phase is not cut short
    gate_ena = 1'b0;
    #1ns;
    expect_bits("clock gate, ENA falls in the high phase", gate_clk, '1, CLOCK_GATES);
    fall();
    #1ns;
    expect_bits("clock gate, clock low", gate_clk, '0, CLOCK_GATES);
    rise();
    #1ns;
    expect_bits("clock gate, ENA 0 after the low phase", gate_clk, '0, CLOCK_GATES);
    fall();

    // Test enable alone passes the clock
    gate_se = 1'b1;
    rise();
    #1ns;
    expect_bits("clock gate, SE 1, ENA 0, clock high", gate_clk, '1, CLOCK_GATES);
    fall();
    #1ns;
    expect_bits("clock gate, SE 1, clock low", gate_clk, '0, CLOCK_GATES);

    // Asynchronous reset: QN rises at once, without a clock, and holds
    reset_n = 1'b0;
    #1ns;
    expect_bits("reset flop, RESETN 0", reset_qn, '1, RESET_FLOPS);
    rise();
    #1ns;
    expect_bits("reset flop, RESETN 0, clocked", reset_qn, '1, RESET_FLOPS);
    fall();
    reset_n = 1'b1;
    rise();
    #1ns;
    expect_bits("reset flop released, D 1", reset_qn, '0, RESET_FLOPS);

    if (errors != 0) begin
      $fatal(1, "FAIL cell models: %0d errors", errors);
    end
    $display("PASS cell models: %0d scan flops, %0d clock gates, %0d reset flops",
             SCAN_FLOPS, CLOCK_GATES, RESET_FLOPS);
    $finish;
  end

endmodule
