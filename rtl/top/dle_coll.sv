// ============================================================================
// dle_coll.sv : result queues per lane and round-robin collector
// ============================================================================

module dle_coll
  import dle_top_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // Lane results
  input  logic [LANES-1:0]                   res_valid,
  input  logic [LANES-1:0][RECORD_WIDTH-1:0] res_data,
  output logic [LANES-1:0]                   res_credit,

  // Selected result, held until accepted
  output logic                               result_valid,
  output logic [RECORD_WIDTH-1:0]            result_record,
  output logic [1:0]                         result_lane,
  input  logic                               result_accept
);

  localparam int DEPTH         = 4;
  localparam int POINTER_WIDTH = 2;
  localparam int COUNT_WIDTH   = 3;

  logic [LANES-1:0][DEPTH-1:0][RECORD_WIDTH-1:0] queue;
  logic [LANES-1:0][POINTER_WIDTH-1:0]           write_pointer;
  logic [LANES-1:0][POINTER_WIDTH-1:0]           read_pointer;
  logic [LANES-1:0][COUNT_WIDTH-1:0]             count;
  logic [LANES-1:0]                              not_empty;
  logic [LANES-1:0]                              pop;
  logic [1:0]                                    last_lane;
  logic [1:0]                                    pick_lane;
  logic                                          pick_valid;
  logic                                          load;

  // --------------------------------------------------------------------------
  // Result queues: the entries are the top-end registers of the lane paths
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_valid[lane]) begin
        queue[lane][write_pointer[lane]] <= res_data[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_pointer[lane] <= write_pointer[lane] + POINTER_WIDTH'(res_valid[lane]);
        read_pointer[lane]  <= read_pointer[lane] + POINTER_WIDTH'(pop[lane]);
        count[lane]         <= count[lane]
                               + COUNT_WIDTH'(res_valid[lane])
                               - COUNT_WIDTH'(pop[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      not_empty[lane] = count[lane] != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin pick, starting after the lane served last
  // --------------------------------------------------------------------------

  assign load = !result_valid | result_accept;

  always_comb begin
    logic [1:0] candidate;
    pick_valid = 1'b0;
    pick_lane  = last_lane;
    for (int offset = 1; offset <= LANES; offset++) begin
      candidate = last_lane + 2'(offset);
      if (!pick_valid && not_empty[candidate]) begin
        pick_valid = 1'b1;
        pick_lane  = candidate;
      end
    end
  end

  always_comb begin
    pop = '0;
    if (load & pick_valid) begin
      pop[pick_lane] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Result register and credit return
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
      last_lane    <= '0;
      res_credit   <= '0;
    end else begin
      if (load) begin
        result_valid <= pick_valid;
      end
      if (load & pick_valid) begin
        last_lane <= pick_lane;
      end
      res_credit <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load & pick_valid) begin
      result_record <= queue[pick_lane][read_pointer[pick_lane]];
      result_lane   <= pick_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset. Registers power up in any state, and
  // the synchronised reset reaches this unit a few cycles after the raw
  // one, so gate-level runs from random states would fire them before it.
  bit checks_on = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue_check
    queue_overflow : assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                                      !(res_valid[lane] && count[lane] == COUNT_WIDTH'(DEPTH)));
  end
`endif

endmodule
