// ============================================================================
// dle_regs.sv : APB3 slave and register map
// ============================================================================

module dle_regs
  import dle_top_pkg::*;
(
  input  logic                                   apb_clk,
  input  logic                                   apb_rst_n,
  input  logic                                   handshake_rst_n,
  input  logic                                   core_ready,

  // APB3
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [11:0]                            apb_paddr,
  input  logic [31:0]                            apb_pwdata,
  output logic [31:0]                            apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr,

  // Configuration transfer
  output logic                                   config_start,
  output logic [CONFIG_WIDTH-1:0]                config_data,
  input  logic                                   config_busy,

  // Snapshot
  output logic                                   snapshot_start,
  input  logic                                   snapshot_busy,
  input  logic [COUNTERS-1:0][COUNTER_WIDTH-1:0] snapshot,

  // Window read
  output logic                                   window_start,
  output logic [BUCKET_WIDTH-1:0]                window_bucket,
  input  logic                                   window_busy,
  input  logic [WORD_WIDTH-1:0]                  window_word,

  // Clear engine
  output logic                                   clear_start,
  input  logic                                   clear_busy
);

  // Register map
  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL            = 12'h004;
  localparam logic [11:0] ADDRESS_TIMEOUT         = 12'h008;
  localparam logic [11:0] ADDRESS_BIN_SHIFT       = 12'h00C;
  localparam logic [11:0] ADDRESS_SAMPLE          = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h014;
  localparam logic [11:0] ADDRESS_SNAPSHOT        = 12'h020;
  localparam logic [11:0] ADDRESS_COUNTER_FIRST   = 12'h040;
  localparam logic [11:0] ADDRESS_COUNTER_LAST    = 12'h06C;
  localparam logic [11:0] ADDRESS_HIST_SELECT     = 12'h100;
  localparam logic [11:0] ADDRESS_HIST_DATA_FIRST = 12'h120;
  localparam logic [11:0] ADDRESS_HIST_DATA_LAST  = 12'h13C;
  localparam logic [11:0] ADDRESS_CORE_FIRST      = 12'h020;
  localparam logic [11:0] ADDRESS_CORE_LAST       = 12'h13C;
  localparam logic [31:0] ID_VALUE                = 32'h444C_4541;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DONE,
    ACCESS_WAIT
  } access_state_t;

  // Access
  access_state_t           access_state;
  logic                    access_ready;
  logic                    access_wait_window;
  logic                    core_ready_seen;
  logic [11:0]             address;
  logic                    address_counter;
  logic                    address_window_data;
  logic                    address_listed;
  logic                    access_start;
  logic                    access_error;
  logic                    access_waits;
  logic [31:0]             read_value;
  logic [3:0]              counter_index;
  logic [2:0]              window_index;

  // Registers
  logic [TIMEOUT_WIDTH-1:0] timeout;
  logic [SHIFT_WIDTH-1:0]   bin_shift;
  logic [SAMPLE_WIDTH-1:0]  sample_mask;
  logic [SAMPLE_WIDTH-1:0]  sample_value;
  logic                     config_pending;
  logic                     config_write;
  logic                     clear_pending;
  logic                     clear_write;

  // APB inputs the map does not need: the enable, since every access is
  // decided in its first cycle, the ignored address bits and the unused
  // high bits of write data
  logic                     unused_inputs;

  assign unused_inputs = ^{apb_penable, apb_paddr[1:0], apb_pwdata[31:TIMEOUT_WIDTH]};

  // --------------------------------------------------------------------------
  // Core ready, synchronised
  // --------------------------------------------------------------------------

  dle_sync u_core_ready_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign address             = {apb_paddr[11:2], 2'b00};
  assign address_counter     = (address >= ADDRESS_COUNTER_FIRST) & (address <= ADDRESS_COUNTER_LAST);
  assign address_window_data = (address >= ADDRESS_HIST_DATA_FIRST) & (address <= ADDRESS_HIST_DATA_LAST);
  assign counter_index       = 4'((address - ADDRESS_COUNTER_FIRST) >> 2);
  assign window_index        = 3'((address - ADDRESS_HIST_DATA_FIRST) >> 2);

  always_comb begin
    case (address)
      ADDRESS_ID,
      ADDRESS_CTRL,
      ADDRESS_TIMEOUT,
      ADDRESS_BIN_SHIFT,
      ADDRESS_SAMPLE,
      ADDRESS_STATUS,
      ADDRESS_SNAPSHOT,
      ADDRESS_HIST_SELECT: address_listed = 1'b1;
      default:             address_listed = address_counter | address_window_data;
    endcase
  end

  // An access phase seen in the idle state is one whose setup phase was lost
  // to a reset; it is taken as a new access rather than left to hang
  assign access_start = (access_state == ACCESS_IDLE) & apb_psel;
  assign access_error = !address_listed
                        | ((address >= ADDRESS_CORE_FIRST) & (address <= ADDRESS_CORE_LAST) & !core_ready_seen);
  assign access_waits = apb_pwrite & ((address == ADDRESS_SNAPSHOT) | (address == ADDRESS_HIST_SELECT));

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Counters and the window word are core registers read as held data: they
  // change only between a request and its acknowledge, while APB waits
  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID:        read_value = ID_VALUE;
      ADDRESS_CTRL:      read_value[0] = clear_pending | clear_busy;
      ADDRESS_TIMEOUT:   read_value[TIMEOUT_WIDTH-1:0] = timeout;
      ADDRESS_BIN_SHIFT: read_value[SHIFT_WIDTH-1:0] = bin_shift;
      ADDRESS_SAMPLE:    read_value[15:0] = {sample_value, sample_mask};
      ADDRESS_STATUS:    read_value[1:0] = {config_pending | config_busy, core_ready_seen};
      default: begin
        if (address_counter) begin
          read_value = snapshot[counter_index];
        end else if (address_window_data) begin
          read_value = window_word[32*window_index +: 32];
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Access sequence: one cycle, or a wait on the core
  // --------------------------------------------------------------------------

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      access_state       <= ACCESS_IDLE;
      access_wait_window <= 1'b0;
      access_ready       <= 1'b0;
      apb_pslverr        <= 1'b0;
      apb_prdata         <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            apb_prdata <= '0;
            if (access_error) begin
              access_state <= ACCESS_DONE;
              access_ready <= 1'b1;
              apb_pslverr  <= 1'b1;
            end else if (access_waits) begin
              access_state       <= ACCESS_WAIT;
              access_wait_window <= address == ADDRESS_HIST_SELECT;
            end else begin
              access_state <= ACCESS_DONE;
              access_ready <= 1'b1;
              if (!apb_pwrite) begin
                apb_prdata <= read_value;
              end
            end
          end
        end
        ACCESS_WAIT: begin
          if (!handshake_rst_n | !core_ready_seen) begin
            access_state <= ACCESS_DONE;
            access_ready <= 1'b1;
            apb_pslverr  <= 1'b1;
          end else if (!(access_wait_window ? window_busy : snapshot_busy)) begin
            access_state <= ACCESS_DONE;
            access_ready <= 1'b1;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
          access_ready <= 1'b0;
          apb_pslverr  <= 1'b0;
        end
      endcase
    end
  end

  // The register alone would stay 1 until the first edge after the reset
  // asserts, and a master that is not reset with the slave would complete
  // its transfer at that edge. The synchronised reset asserts at once, so
  // the slave holds the master from the assertion and serves the transfer
  // after the release.
  assign apb_pready = access_ready & apb_rst_n;

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  assign config_write = access_start & !access_error & apb_pwrite
                        & ((address == ADDRESS_TIMEOUT)
                           | (address == ADDRESS_BIN_SHIFT)
                           | (address == ADDRESS_SAMPLE));
  assign clear_write  = access_start & !access_error & apb_pwrite
                        & (address == ADDRESS_CTRL) & apb_pwdata[0];

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      timeout      <= TIMEOUT_RESET;
      bin_shift    <= '0;
      sample_mask  <= '0;
      sample_value <= '0;
    end else if (access_start & !access_error & apb_pwrite) begin
      case (address)
        ADDRESS_TIMEOUT:   timeout <= apb_pwdata[TIMEOUT_WIDTH-1:0];
        ADDRESS_BIN_SHIFT: bin_shift <= apb_pwdata[SHIFT_WIDTH-1:0];
        ADDRESS_SAMPLE: begin
          sample_mask  <= apb_pwdata[7:0];
          sample_value <= apb_pwdata[15:8];
        end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer: a full reload after either reset, then one
  // transfer for each run of writes
  // --------------------------------------------------------------------------

  assign config_start = config_pending & !config_busy;

  always_ff @(posedge apb_clk) begin
    if (!handshake_rst_n) begin
      config_pending <= 1'b1;
    end else if (config_write) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  // Held data: stable from the request to the acknowledge
  always_ff @(posedge apb_clk) begin
    if (config_start) begin
      config_data <= {timeout, bin_shift, sample_value, sample_mask};
    end
  end

  // --------------------------------------------------------------------------
  // Clear engine request
  // --------------------------------------------------------------------------

  // A clear written while the core is in reset is kept: the request waits
  // for the handshake's ends to leave reset, and the core runs it after its
  // init pass. Only an APB reset drops it.
  assign clear_start = clear_pending & !clear_busy & handshake_rst_n;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_write) begin
      clear_pending <= 1'b1;
    end else if (clear_start) begin
      clear_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot and window requests
  // --------------------------------------------------------------------------

  assign snapshot_start = access_start & !access_error & access_waits & (address == ADDRESS_SNAPSHOT);
  assign window_start   = access_start & !access_error & access_waits & (address == ADDRESS_HIST_SELECT);

  // Held data: stable from the request to the acknowledge
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      window_bucket <= '0;
    end else if (window_start) begin
      window_bucket <= apb_pwdata[BUCKET_WIDTH-1:0];
    end
  end

endmodule
