// ============================================================================
// dle_hist.sv : histogram banks, service slots, init and clear
// ============================================================================

module dle_hist
  import dle_top_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    clear_rst_n,
  input  logic [SHIFT_WIDTH-1:0]  bin_shift,

  // Results from coll
  input  logic                    result_valid,
  input  logic [2:0]              result_kind,
  input  logic [1:0]              result_rclass,
  input  logic [BUCKET_WIDTH-1:0] result_bucket,
  input  logic [TIME_WIDTH-1:0]   result_latency,
  output logic                    result_accept,

  // Window read and clear, from the APB handshakes
  input  logic                    window_request,
  input  logic [BUCKET_WIDTH-1:0] window_bucket,
  output logic                    window_done,
  output logic [WORD_WIDTH-1:0]   window_word,
  input  logic                    clear_request,
  output logic                    clear_done,

  output logic                    init_done
);

  localparam int         BANKS         = 4;
  localparam int         WORDS         = 256;
  localparam logic [2:0] PHASE_ARM     = 3'd7;
  localparam logic [7:0] WORD_LAST     = 8'(WORDS - 1);

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_PENDING,
    WINDOW_READ,
    WINDOW_WRITE
  } window_state_t;

  // Bit length of a latency, 0 for 0
  function automatic logic [4:0] bit_length(input logic [TIME_WIDTH-1:0] value);
    logic [4:0] length;
    length = '0;
    for (int index = 0; index < TIME_WIDTH; index++) begin
      if (value[index]) begin
        length = 5'(index + 1);
      end
    end
    return length;
  endfunction

  // Init pass
  logic                             init_active;
  logic [7:0]                       init_word;

  // Service slots
  logic [2:0]                       slot_phase;
  logic [BANKS-1:0]                 service_banks;
  logic [BANKS-1:0]                 armed_banks;
  logic                             armed_window;
  logic [7:0]                       service_word;
  logic [BANKS-1:0]                 blocked_banks;

  // Window read
  window_state_t                    window_state;
  logic [BUCKET_WIDTH-1:0]          window_address;

  // Clear engine
  logic                             clear_active;
  logic [7:0]                       clear_word;

  // Update
  logic                             result_counted;
  logic [4:0]                       latency_length;
  logic [3:0]                       latency_bin;
  logic [HIST_COUNTERS-1:0]         increment;

  // Banks
  logic [BANKS-1:0]                 bank_ready;
  logic [BANKS-1:0]                 bank_busy;
  logic [BANKS-1:0]                 update_issue;
  logic [BANKS-1:0]                 issue_valid;
  logic [BANKS-1:0][7:0]            issue_word;
  logic [BANKS-1:0]                 read_valid;
  logic [BANKS-1:0][WORD_WIDTH-1:0] read_word;

  // --------------------------------------------------------------------------
  // Init pass: zero every word of every bank, 256 cycles
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_active <= 1'b1;
      init_word   <= '0;
    end else if (init_active) begin
      init_word <= init_word + 1'b1;
      if (init_word == WORD_LAST) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

  // --------------------------------------------------------------------------
  // Service slots: the choice is armed in phase 7 and issues in phase 0
  // --------------------------------------------------------------------------

  always_comb begin
    service_banks = '0;
    if (window_state == WINDOW_PENDING) begin
      service_banks[window_address[1:0]] = 1'b1;
    end else if (clear_active) begin
      service_banks = '1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_phase   <= '0;
      armed_banks  <= '0;
      armed_window <= 1'b0;
    end else begin
      slot_phase   <= slot_phase + 1'b1;
      armed_banks  <= (slot_phase == PHASE_ARM) ? service_banks : '0;
      armed_window <= window_state == WINDOW_PENDING;
    end
  end

  // Updates keep off a bank in the cycle before its slot, so the bank is free
  // when the service operation issues
  assign blocked_banks = armed_banks | ((slot_phase == PHASE_ARM) ? service_banks : '0);
  assign service_word  = armed_window ? window_address[9:2] : clear_word;

  // --------------------------------------------------------------------------
  // Window read: read and clear one word for HIST_SELECT
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_state <= WINDOW_IDLE;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_request & !init_active) begin
            window_state <= WINDOW_PENDING;
          end
        end
        WINDOW_PENDING: begin
          if (armed_window & (armed_banks != '0)) begin
            window_state <= WINDOW_READ;
          end
        end
        WINDOW_READ: begin
          window_state <= WINDOW_WRITE;
        end
        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  // The bucket is held APB data, stable while the request is up
  always_ff @(posedge core_clk) begin
    if ((window_state == WINDOW_IDLE) & window_request) begin
      window_address <= window_bucket;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_word <= '0;
    end else if (window_state == WINDOW_WRITE) begin
      window_word <= read_word[window_address[1:0]];
    end
  end

  assign window_done = window_state == WINDOW_WRITE;

  // --------------------------------------------------------------------------
  // Clear engine: one word of every bank in each free slot
  // --------------------------------------------------------------------------

  // The engine stops when the core end of its handshake enters reset, with
  // either reset. The APB end, which holds CTRL, is reset with it, so CTRL
  // reads what the engine does, and a later request gets a full pass of its
  // own rather than the end of this one. The word is kept when the engine
  // stops: a slot armed in that cycle still clears the word that the pass
  // had reached.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_active <= 1'b0;
      clear_word   <= '0;
    end else if (!clear_active) begin
      clear_active <= clear_request & !init_active & clear_rst_n;
      clear_word   <= '0;
    end else if (!clear_rst_n) begin
      clear_active <= 1'b0;
    end else if (!armed_window & (armed_banks != '0)) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == WORD_LAST) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_done = clear_active & !armed_window & (armed_banks != '0) & (clear_word == WORD_LAST);

  // --------------------------------------------------------------------------
  // Update: counters of one result
  // --------------------------------------------------------------------------

  assign result_counted = (result_kind == KIND_ANSWERED) | (result_kind == KIND_TIMEOUT);

  // Bin: bit length of (latency >> shift), taken as bit length minus shift
  assign latency_length = bit_length(result_latency);

  always_comb begin
    logic [4:0] shifted_length;
    shifted_length = latency_length - 5'(bin_shift);
    if (latency_length <= 5'(bin_shift)) begin
      latency_bin = '0;
    end else if (shifted_length > 5'(BIN_LAST)) begin
      latency_bin = 4'(BIN_LAST);
    end else begin
      latency_bin = shifted_length[3:0];
    end
  end

  always_comb begin
    increment = '0;
    if (result_kind == KIND_ANSWERED) begin
      increment[latency_bin] = 1'b1;
      case (result_rclass)
        2'd1:    increment[COUNTER_NXDOMAIN] = 1'b1;
        2'd2:    increment[COUNTER_SERVFAIL] = 1'b1;
        2'd3:    increment[COUNTER_OTHER]    = 1'b1;
        default: ;
      endcase
    end else if (result_kind == KIND_TIMEOUT) begin
      increment[COUNTER_TIMEOUT] = 1'b1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ready[bank]   = !bank_busy[bank] & !blocked_banks[bank] & !init_active;
      update_issue[bank] = result_valid & result_counted
                           & (result_bucket[1:0] == 2'(bank)) & bank_ready[bank];
      issue_valid[bank]  = update_issue[bank] | armed_banks[bank];
      issue_word[bank]   = armed_banks[bank] ? service_word : result_bucket[9:2];
    end
  end

  assign result_accept = !result_counted | bank_ready[result_bucket[1:0]];

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    dle_hist_bank u_bank (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .issue_valid     (issue_valid[bank]),
      .issue_clear     (armed_banks[bank]),
      .issue_word      (issue_word[bank]),
      .issue_increment (increment),
      .busy            (bank_busy[bank]),
      .init_write      (init_active),
      .init_word       (init_word),
      .read_valid      (read_valid[bank]),
      .read_word       (read_word[bank])
    );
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

  slot_free : assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                               (armed_banks & bank_busy) == '0);

  window_word_read : assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                                      (window_state != WINDOW_WRITE) || read_valid[window_address[1:0]]);
`endif

endmodule
