// ============================================================================
// scan_flush_checker.sv : scan flush tester of one level
// ============================================================================

// The tester's side of a flush test. It reads each chain's length and
// inversion parity from the chain file that the netlist writer traced from
// the database (plusarg +chains=FILE), clocks the level at the shift rate,
// shifts a pseudo-random pattern into every chain at once and compares each
// scan_out with its scan_in delayed by the chain's length and inverted by
// its parity. Every chain is compared over at least FLUSH_LENGTHS chain
// lengths of bits. Nothing about the chains is taken from the simulation.

`timescale 1ns/1ps

module scan_flush_checker #(
  parameter int CHAINS = 4
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift at 100 MHz: interface specification, section 1.1
  localparam time HALF_PERIOD   = 5ns;
  localparam int  FLUSH_LENGTHS = 2;
  localparam int  SHOWN_ERRORS  = 8;
  // Seeds of the per-chain xorshift generators; never zero
  localparam logic [31:0] SEED_BASE = 32'h6A09_E667;
  localparam logic [31:0] SEED_STEP = 32'h9E37_79B9;

  int          flops  [CHAINS];
  logic        parity [CHAINS];
  logic [31:0] state  [CHAINS];
  // Applied bits, chain by chain: bit of cycle c of chain k at k * cycles + c
  logic        history[];
  int          compared[CHAINS];
  int          errors  [CHAINS];
  int          longest;
  int          cycles;

  // Chain file: lines "chain <index> <flops> <parity> ..."; others are
  // comments. Every chain must appear exactly once with a length.
  task automatic read_chain_file();
    string file_name;
    string line;
    int    file;
    int    index, length, inverted;
    bit    seen[CHAINS];

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan flush: no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan flush: cannot read %s", file_name);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %d %d", index, length, inverted) != 3) begin
        continue;
      end
      if (index < 0 || index >= CHAINS || seen[index] || length <= 0 || inverted < 0 || inverted > 1) begin
        $fatal(1, "scan flush: bad chain line in %s: %s", file_name, line);
      end
      seen[index]   = 1'b1;
      flops[index]  = length;
      parity[index] = inverted[0];
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        $fatal(1, "scan flush: chain %0d is not in %s", chain, file_name);
      end
    end
  endtask

  // 32-bit xorshift: one pattern bit a cycle for each chain
  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // scan_out of a chain, after cycle shifts, against the bit that entered
  // its length of cycles earlier
  task automatic compare(int chain, int cycle);
    logic expected;
    if (cycle < flops[chain]) begin
      return;
    end
    expected = history[chain * cycles + cycle - flops[chain]] ^ parity[chain];
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < SHOWN_ERRORS) begin
        $display("FAIL chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                 scan_out[chain], expected);
      end
      errors[chain]++;
    end
  endtask

  initial begin
    int total_errors;

    shift_clk = 1'b0;
    scan_in   = '0;
    read_chain_file();

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = flops[chain] > longest ? flops[chain] : longest;
    end
    // The longest chain fills, then every chain shows FLUSH_LENGTHS of its
    // lengths or more
    cycles = longest * (1 + FLUSH_LENGTHS);
    history = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]    = SEED_BASE + SEED_STEP * chain;
      compared[chain] = 0;
      errors[chain]   = 0;
    end
    $display("scan flush: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // In each cycle, with the clock low: compare, then apply the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, cycle);
        state[chain]          = xorshift(state[chain]);
        history[chain * cycles + cycle] = state[chain][0];
        scan_in[chain]        = state[chain][0];
      end
      #HALF_PERIOD shift_clk = 1'b1;
      #HALF_PERIOD shift_clk = 1'b0;
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits compared, %0d errors",
               chain, flops[chain], parity[chain], compared[chain], errors[chain]);
      if (compared[chain] < FLUSH_LENGTHS * flops[chain]) begin
        $display("FAIL chain %0d: fewer than %0d lengths compared", chain, FLUSH_LENGTHS);
        total_errors++;
      end
      total_errors += errors[chain];
    end
    if (total_errors != 0) begin
      $fatal(1, "SCAN FLUSH FAIL: %0d errors", total_errors);
    end
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
