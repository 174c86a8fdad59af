// ============================================================================
// dle_sync.sv : two-stage synchroniser of one bit
// ============================================================================

module dle_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage  <= async_in;
      second_stage <= first_stage;
    end
  end

  assign sync_out = second_stage;

endmodule
