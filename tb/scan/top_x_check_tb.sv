// ============================================================================
// top_x_check_tb.sv : four-state reset check of the dle_top netlist
// ============================================================================

// Every flop and SRAM word starts at X; the lanes are the lane's own
// gate-level netlist. The reset sequence of the interface specification,
// section 1.2, runs: core_rst_n and apb_rst_n low together for RESET_HOLD,
// over the 64 ns minimum, with both clocks running and the inputs idle,
// then released. From RESET_LATENCY cycles after the release, every output
// port is checked for X or Z at every core_clk cycle: through the init pass
// and the configuration reload, for IDLE_CYCLES once s_axis_tready is 1, and
// through APB reads of a few registers, whose data must be known and equal
// to the reset values of its section 6.1.

`timescale 1ns/1ps

module top_x_check_tb;
  import x_check_pkg::*;

  localparam time CORE_HALF_PERIOD = 0.5ns;
  // apb_clk at 125 MHz, started apart from core_clk: the two are asynchronous
  localparam time APB_HALF_PERIOD  = 4ns;
  localparam time APB_START        = 3.217ns;
  localparam time RESET_HOLD       = 80ns;
  // Two synchroniser stages, the lane reset register and the port register
  localparam int  RESET_LATENCY    = 4;
  // Init pass of 256 cycles and the configuration reload through the
  // crossing
  localparam int  READY_LIMIT      = 4000;
  localparam int  IDLE_CYCLES      = 256;
  localparam int  CYCLES_PER_US    = 1000;

  // Registers and reset values: interface specification, section 6.1
  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL        = 12'h004;
  localparam logic [11:0] ADDRESS_TIMEOUT     = 12'h008;
  localparam logic [11:0] ADDRESS_BIN_SHIFT   = 12'h00C;
  localparam logic [11:0] ADDRESS_SAMPLE      = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h014;
  localparam logic [11:0] ADDRESS_SNAPSHOT    = 12'h020;
  localparam logic [11:0] ADDRESS_MESSAGES    = 12'h040;
  localparam logic [11:0] ADDRESS_DISCARDS    = 12'h06C;
  localparam logic [11:0] ADDRESS_HIST_SELECT = 12'h100;
  localparam logic [11:0] ADDRESS_HIST_DATA0  = 12'h120;
  localparam logic [31:0] ID_VALUE            = 32'h444C_4541;
  localparam logic [31:0] TIMEOUT_RESET       = 32'd5_000_000;
  // STATUS: core_ready 1, config_busy 0
  localparam logic [31:0] STATUS_READY        = 32'h1;

  logic          core_clk      = 1'b0;
  logic          apb_clk       = 1'b0;
  logic          core_rst_n    = 1'b0;
  logic          apb_rst_n     = 1'b0;
  logic [31:0]   time_us       = '0;
  logic          apb_psel      = 1'b0;
  logic          apb_penable   = 1'b0;
  logic          apb_pwrite    = 1'b0;
  logic [11:0]   apb_paddr     = '0;
  logic [31:0]   apb_pwdata    = '0;
  wire           s_axis_tready;
  wire  [127:0]  m_axis_tdata;
  wire           m_axis_tvalid;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [20:0]   scan_out;
  bit            watching      = 1'b0;
  string         phase         = "in reset";
  int            read_errors   = 0;

  dle_top u_top (
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .time_us       (time_us),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #CORE_HALF_PERIOD core_clk = ~core_clk;

  initial begin : apb_clock
    #APB_START;
    forever #APB_HALF_PERIOD apb_clk = ~apb_clk;
  end

  // The time bus counts microseconds
  always @(posedge core_clk) begin : time_bus
    static int cycle = 0;
    cycle++;
    if (cycle % CYCLES_PER_US == 0) begin
      time_us <= time_us + 1'b1;
    end
  end

  // Every output port at every core_clk cycle, away from the clock edge
  always @(negedge core_clk) begin : output_watch
    if (watching) begin
      check_known("s_axis_tready", s_axis_tready, 1,   phase);
      // m_axis_tdata means something only with m_axis_tvalid (AXI4-Stream),
      // and scan_out only in the shift mode
      check_known("m_axis_tvalid", m_axis_tvalid, 1,   phase);
      if (m_axis_tvalid !== 1'b0) begin
        check_known("m_axis_tdata", m_axis_tdata, 128, phase);
      end
      check_known("apb_prdata",    apb_prdata,    32,  phase);
      check_known("apb_pready",    apb_pready,    1,   phase);
      check_known("apb_pslverr",   apb_pslverr,   1,   phase);
    end
  end

  // One APB3 transfer, driven on the falling edge of apb_clk. The access
  // phase with apb_pready at 1 completes on the next rising edge, with the
  // apb_prdata and apb_pslverr seen here.
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      if ($isunknown(apb_pready)) begin
        $display("FAIL: apb_pready is %b in the access to 0x%03h", apb_pready, address);
        read_errors++;
        break;
      end
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(string name, logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, value, read_data, error);
    if (error !== 1'b0) begin
      $display("FAIL: write of %s: apb_pslverr %b", name, error);
      read_errors++;
    end
  endtask

  task automatic apb_read(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b0, address, '0, read_data, error);
    check_known({"read of ", name}, read_data, 32, "");
    if (error !== 1'b0 || read_data !== expected) begin
      $display("FAIL: read of %s: %h, apb_pslverr %b; expected %h, apb_pslverr 0",
               name, read_data, error, expected);
      read_errors++;
    end else begin
      $display("x check: read of %s: %h", name, read_data);
    end
  endtask

  initial begin
    int cycle;
    bit ready;

    // Reset of both domains, released away from either clock's edge
    #RESET_HOLD;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    $display("x check: resets released at %0t", $time);
    repeat (RESET_LATENCY) @(negedge core_clk);
    watching = 1'b1;

    // Init pass and configuration reload
    phase = "in the init pass";
    ready = 1'b0;
    for (cycle = 0; cycle < READY_LIMIT && !ready; cycle++) begin
      @(negedge core_clk);
      ready = (s_axis_tready === 1'b1);
    end
    if (!ready) begin
      $display("FAIL: s_axis_tready is %b %0d cycles after release", s_axis_tready, READY_LIMIT);
      read_errors++;
    end else begin
      $display("x check: s_axis_tready %0d cycles after release", cycle + RESET_LATENCY);
    end

    phase = "at idle";
    repeat (IDLE_CYCLES) @(negedge core_clk);

    phase = "in APB reads";
    apb_read("ID",        ADDRESS_ID,        ID_VALUE);
    apb_read("CTRL",      ADDRESS_CTRL,      '0);
    apb_read("TIMEOUT",   ADDRESS_TIMEOUT,   TIMEOUT_RESET);
    apb_read("BIN_SHIFT", ADDRESS_BIN_SHIFT, '0);
    apb_read("SAMPLE",    ADDRESS_SAMPLE,    '0);
    apb_read("STATUS",    ADDRESS_STATUS,    STATUS_READY);
    // Core counters reset to 0, through the snapshot
    apb_write("SNAPSHOT", ADDRESS_SNAPSHOT, '0);
    apb_read("MESSAGES",  ADDRESS_MESSAGES,  '0);
    apb_read("DISCARDS",  ADDRESS_DISCARDS,  '0);
    // Histogram words are zeroed by the init pass, through the window
    apb_write("HIST_SELECT", ADDRESS_HIST_SELECT, '0);
    apb_read("HIST_DATA0", ADDRESS_HIST_DATA0, '0);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    watching = 1'b0;

    report_unknown();
    if (unknown_bits != 0 || read_errors != 0) begin
      $fatal(1, "X CHECK FAIL: %0d unknown bits in %0d checks, %0d failed reads",
             unknown_bits, checks, read_errors);
    end
    $display("X CHECK PASS: %0d checks, no X or Z", checks);
    $finish;
  end

endmodule
