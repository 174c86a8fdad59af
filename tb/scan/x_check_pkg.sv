// ============================================================================
// x_check_pkg.sv : four-state checks of the reset benches
// ============================================================================

// Icarus Verilog keeps X, so a register that no reset reaches shows as X.
// These tasks count and name the X and Z bits of a port or read value.

`timescale 1ns/1ps

package x_check_pkg;

  // The widest port checked: dle_top's m_axis_tdata
  localparam int MAX_WIDTH = 512;
  // Bits named in the log for one port at one check; the count is complete
  localparam int SHOWN_BITS = 4;

  int unknown_bits = 0;
  int checks       = 0;

  // Ports and read values checked, each with its width, the bits found
  // unknown so far and the check that first found each
  localparam int MAX_PORTS = 32;
  int                   port_count = 0;
  string                port_names [MAX_PORTS];
  int                   port_widths[MAX_PORTS];
  logic [MAX_WIDTH-1:0] port_seen  [MAX_PORTS];
  string                port_first [MAX_PORTS][MAX_WIDTH];

  function automatic int port_index(string name, int width);
    for (int index = 0; index < port_count; index++) begin
      if (port_names[index] == name) begin
        return index;
      end
    end
    if (port_count == MAX_PORTS) begin
      $fatal(1, "x check: more than %0d ports", MAX_PORTS);
    end
    port_names[port_count]  = name;
    port_widths[port_count] = width;
    port_seen[port_count]   = '0;
    port_count++;
    return port_count - 1;
  endfunction

  function automatic string bit_name(string name, int width, int bit_index);
    if (width == 1) begin
      return name;
    end
    return $sformatf("%s[%0d]", name, bit_index);
  endfunction

  // Counts the X and Z bits of value[width-1:0] and names the first few,
  // as the netlist names the port's bits
  function automatic void check_known(string name, logic [MAX_WIDTH-1:0] value, int width,
                                      string when);
    int shown = 0;
    int index;
    checks++;
    index = port_index(name, width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (!$isunknown(value[bit_index])) begin
        continue;
      end
      if (shown < SHOWN_BITS) begin
        $display("FAIL X: %s is %b %s", bit_name(name, width, bit_index), value[bit_index], when);
      end
      if (!port_seen[index][bit_index]) begin
        port_seen[index][bit_index]  = 1'b1;
        port_first[index][bit_index] = when;
      end
      shown++;
      unknown_bits++;
    end
    if (shown > SHOWN_BITS) begin
      $display("FAIL X: %s has %0d unknown bits %s", name, shown, when);
    end
  endfunction

  // One line a port bit found unknown, for the path report
  function automatic void report_unknown();
    for (int index = 0; index < port_count; index++) begin
      for (int bit_index = 0; bit_index < port_widths[index]; bit_index++) begin
        if (port_seen[index][bit_index]) begin
          $display("X PORT %s first %s", bit_name(port_names[index], port_widths[index], bit_index),
                   port_first[index][bit_index]);
        end
      end
    end
  endfunction

endpackage
