// ============================================================================
// dle_result.sv : result queue and credit output to the top
// ============================================================================

module dle_result
  import dle_lane_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Results of the pending table: timeouts by way, then the message's own
  input  logic [WAYS-1:0]        push_timeouts,
  input  expired_t [WAYS-1:0]    push_expired,
  input  logic                   push_message,
  input  result_t                push_result,
  output logic [3:0]             result_free,

  // Output pins
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_credit
);

  localparam int POINTER_BITS = $clog2(RESULT_DEPTH);
  localparam int COUNT_BITS   = POINTER_BITS + 1;
  localparam int CREDIT_BITS  = $clog2(RESULT_CREDITS) + 1;

  result_t                 queue [RESULT_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_pin;
  logic                    send;
  result_t [WAYS-1:0]      push_records;
  logic [2:0]              push_count;

  assign result_free = 4'(RESULT_DEPTH) - 4'(count);
  assign send        = (count != '0) && (credits != '0);

  // Results in order, at most four: a scrub gives up to four timeouts, a
  // response one timeout and its own result
  always_comb begin
    push_records = '0;
    push_count   = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (push_timeouts[w]) begin
        push_records[push_count[1:0]].kind   = KIND_TIMEOUT;
        push_records[push_count[1:0]].txid   = push_expired[w].txid;
        push_records[push_count[1:0]].stamp  = push_expired[w].stamp;
        push_records[push_count[1:0]].bucket = push_expired[w].bucket;
        push_count = push_count + 3'd1;
      end
    end
    if (push_message) begin
      push_records[push_count[1:0]] = push_result;
      push_count = push_count + 3'd1;
    end
  end

  // Writes at the tail, in order
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      logic [POINTER_BITS-1:0] position;
      position = POINTER_BITS'(i) - tail;
      if (position < push_count) begin
        queue[i] <= push_records[position[1:0]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else begin
      head    <= head + POINTER_BITS'(send);
      tail    <= tail + POINTER_BITS'(push_count);
      count   <= count + COUNT_BITS'(push_count) - COUNT_BITS'(send);
      credits <= credits + CREDIT_BITS'(credit_pin) - CREDIT_BITS'(send);
    end
  end

  // Pin registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_pin <= 1'b0;
      res_valid  <= 1'b0;
    end else begin
      credit_pin <= res_credit;
      res_valid  <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      res_data <= queue[head];
    end
  end

`ifndef SYNTHESIS
  // Checks start at the first reset. Registers power up in any state, and
  // the synchronised reset reaches this unit a few cycles after the raw
  // one, so gate-level runs from random states would fire them before it.
  bit checks_on = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  // The issue stage reserves room, so the queue never overflows
  a_result_no_overflow : assert property (@(posedge core_clk)
    !(checks_on && core_rst_n && (32'(count) + 32'(push_count) > RESULT_DEPTH)));
`endif

endmodule
