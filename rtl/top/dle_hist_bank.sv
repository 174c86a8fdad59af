// ============================================================================
// dle_hist_bank.sv : one histogram bank and its read-modify-write
// ============================================================================

module dle_hist_bank
  import dle_top_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // Operation issue
  input  logic                  issue_valid,
  input  logic                  issue_clear,
  input  logic [7:0]            issue_word,
  input  logic [HIST_COUNTERS-1:0] issue_increment,
  output logic                  busy,

  // Init pass
  input  logic                  init_write,
  input  logic [7:0]            init_word,

  // Word read by a clearing operation, valid in its write cycle
  output logic                  read_valid,
  output logic [WORD_WIDTH-1:0] read_word
);

  localparam logic [HIST_COUNTER_WIDTH-1:0] COUNTER_FULL = '1;

  // Read stage
  logic                     read_stage_valid;
  logic                     read_stage_clear;
  logic [7:0]               read_stage_word;
  logic [HIST_COUNTERS-1:0] read_stage_increment;

  // Write stage
  logic                     write_stage_valid;
  logic                     write_stage_clear;
  logic [7:0]               write_stage_word;
  logic [HIST_COUNTERS-1:0] write_stage_increment;

  // SRAM pins
  logic                     sram_enable;
  logic                     sram_write;
  logic [7:0]               sram_address;
  logic [WORD_WIDTH-1:0]    sram_write_data;
  logic [WORD_WIDTH-1:0]    sram_read_data;
  logic [WORD_WIDTH-1:0]    updated_word;

  // --------------------------------------------------------------------------
  // Operation stages: read, then modify and write
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_stage_valid  <= 1'b0;
      write_stage_valid <= 1'b0;
    end else begin
      read_stage_valid  <= issue_valid;
      write_stage_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_valid) begin
      read_stage_clear     <= issue_clear;
      read_stage_word      <= issue_word;
      read_stage_increment <= issue_increment;
    end
    if (read_stage_valid) begin
      write_stage_clear     <= read_stage_clear;
      write_stage_word      <= read_stage_word;
      write_stage_increment <= read_stage_increment;
    end
  end

  // An operation in the read stage writes in the next cycle, so a new read
  // must wait: the read then always sees the last write and no bypass is needed
  assign busy = read_stage_valid;

  // --------------------------------------------------------------------------
  // Modify: saturating increments, at the bank pins
  // --------------------------------------------------------------------------

  always_comb begin
    logic [HIST_COUNTER_WIDTH-1:0] counter;
    for (int index = 0; index < HIST_COUNTERS; index++) begin
      counter = sram_read_data[HIST_COUNTER_WIDTH*index +: HIST_COUNTER_WIDTH];
      if (write_stage_increment[index] && counter != COUNTER_FULL) begin
        counter = counter + 1'b1;
      end
      updated_word[HIST_COUNTER_WIDTH*index +: HIST_COUNTER_WIDTH] = counter;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  assign sram_enable     = init_write | read_stage_valid | write_stage_valid;
  assign sram_write      = init_write | write_stage_valid;
  assign sram_address    = init_write        ? init_word        :
                           write_stage_valid ? write_stage_word : read_stage_word;
  assign sram_write_data = (init_write | write_stage_clear) ? '0 : updated_word;

  dle_sram_256x256 u_sram (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  assign read_valid = write_stage_valid & write_stage_clear;
  assign read_word  = sram_read_data;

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

  one_operation : assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                                   !(issue_valid && read_stage_valid));

  init_alone : assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                                !(init_write && (read_stage_valid || write_stage_valid)));
`endif

endmodule
