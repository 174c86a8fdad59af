// ============================================================================
// dle_top_tb.sv : self-checking testbench of dle_top
// ============================================================================
`timescale 1ns/1ps

module dle_top_tb;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------
  localparam int  MAX_COMMANDS       = 262144;
  localparam int  MAX_EVENTS         = 131072;
  localparam int  BUCKETS            = 1024;
  localparam int  COUNTERS           = 16;
  localparam int  LANES              = 4;
  localparam int  APB_WAIT_LIMIT     = 40;
  localparam int  DRAIN_LIMIT        = 200000;
  localparam int  READY_LIMIT        = 2000;
  localparam int  INIT_PASS_CYCLES   = 256;
  localparam int  WATCHDOG_CYCLES    = 4000000;
  localparam real MIN_MSGS_PER_CYCLE = 0.4;

  // The APB side needs two apb_clk cycles out of reset before a reload.
  localparam real RELOAD_MIN_NS      = 16.0;

  // --------------------------------------------------------------------------
  // Clocks and the start-up reset
  // --------------------------------------------------------------------------
  // An apb_clk period of 8.003 ns drifts 3 ps a cycle against core_clk,
  // so the crossings see every phase within 2.7 us.
  localparam real APB_HIGH_NS        = 4.001;
  localparam real APB_LOW_NS         = 4.002;
  localparam real APB_START_NS       = 3.217;
  localparam real RESET_HOLD_NS      = 80.0;
  localparam real RESET_STAGGER_NS   = 37.0;

  // --------------------------------------------------------------------------
  // Command codes
  // --------------------------------------------------------------------------
  localparam logic [7:0] OP_BEAT       = 8'h01;
  localparam logic [7:0] OP_WAIT       = 8'h02;
  localparam logic [7:0] OP_APB_WRITE  = 8'h03;
  localparam logic [7:0] OP_APB_READ   = 8'h04;
  localparam logic [7:0] OP_APB_SYNC   = 8'h05;
  localparam logic [7:0] OP_DRAIN      = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_APB_RESET  = 8'h08;
  localparam logic [7:0] OP_MREADY     = 8'h09;
  localparam logic [7:0] OP_HIST_READ  = 8'h0A;
  localparam logic [7:0] OP_HIST_CHECK = 8'h0B;
  localparam logic [7:0] OP_DROPS_OK   = 8'h0C;
  localparam logic [7:0] OP_FIGURE_ON  = 8'h0D;
  localparam logic [7:0] OP_FIGURE_OFF = 8'h0E;
  localparam logic [7:0] OP_FORGET     = 8'h0F;
  localparam logic [7:0] OP_WAIT_READY = 8'h10;
  localparam logic [7:0] OP_END        = 8'hFF;

  // --------------------------------------------------------------------------
  // Event kinds and register offsets
  // --------------------------------------------------------------------------
  localparam logic [2:0]   KIND_ANSWERED       = 3'd0;
  localparam logic [2:0]   KIND_TIMEOUT        = 3'd1;
  localparam logic [2:0]   KIND_UNTRACKED      = 3'd2;
  localparam logic [2:0]   KIND_UNMATCHED      = 3'd3;
  localparam logic [2:0]   KIND_MALFORMED      = 3'd4;

  localparam logic [11:0]  ADDR_CTRL           = 12'h004;
  localparam logic [11:0]  ADDR_TIMEOUT        = 12'h008;
  localparam logic [11:0]  ADDR_STATUS         = 12'h014;
  localparam logic [11:0]  ADDR_SNAPSHOT       = 12'h020;
  localparam logic [11:0]  ADDR_MESSAGES       = 12'h040;
  localparam logic [11:0]  ADDR_EVENTS_DROPPED = 12'h064;
  localparam logic [11:0]  ADDR_DISCARDS       = 12'h06C;
  localparam logic [11:0]  ADDR_HIST_SELECT    = 12'h100;
  localparam logic [11:0]  ADDR_HIST_DATA      = 12'h120;
  localparam int           HIST_DATA_WORDS     = 8;

  // Bit 127 of a real event is 0, so all ones marks an unused line.
  localparam logic [127:0] NO_EVENT            = '1;

  // --------------------------------------------------------------------------
  // Pending-table issue probe
  // --------------------------------------------------------------------------
  // The probe follows the collisions run, whose case ends with every lane
  // idle and every entry expired and scrubbed.
  localparam string        PROBE_RUN            = "collisions";

  // The lane's sign-off tests the lane at dut.u_lane0, so the probe loads
  // lane 0 alone; no other lane adds results to the collector.
  localparam logic [1:0]   PROBE_LANE           = 2'd0;

  // Design specification 2.2.6: an operation on a set issues no earlier than
  // cycle 4 of the operation before it on that set.
  localparam int           SAME_SET_CYCLES      = 4;

  // Interface specification 3.7 and design specification 2.2.6: the scrubber
  // takes one issue slot in eight cycles, which pushes an operation by at
  // most one cycle.
  localparam int           SCRUB_PERIOD         = 8;

  // Interface specification 3.7: four ways to a set
  localparam int           TABLE_WAYS           = 4;

  // Lead queries on the probe's set fill the lane's 8 slots, so that every
  // slot's record holds that set, and build a backlog; the check spans the
  // pairs after them.
  localparam int           PROBE_LEAD           = 16;
  localparam int           PROBE_PAIRS          = 48;
  localparam int           PROBE_DRAIN_LIMIT    = 20000;
  localparam int           PROBE_SETTLE_CYCLES  = 200;
  localparam int           PROBE_TXID_TRIES     = 65536;

  // Flow of the probe: documentation addresses (RFC 3849) and a server on
  // port 53. The client address is searched upwards from PROBE_CLIENT_FIRST
  // until the tuple key steers the flow to PROBE_LANE: its low bits move
  // key[63:62], which the client port's bits hardly reach.
  localparam logic [127:0] PROBE_CLIENT_FIRST   = 128'h2001_0DB8_0000_0000_0000_0000_0000_0001;
  localparam int           PROBE_CLIENT_TRIES   = 64;
  localparam logic [127:0] PROBE_SERVER         = 128'h2001_0DB8_0000_0000_0000_0000_0000_0053;
  localparam logic [15:0]  PROBE_CLIENT_PORT    = 16'd40000;
  localparam logic [15:0]  PROBE_SERVER_PORT    = 16'd53;

  // Transaction IDs: the query on the probe's set, the first candidate for
  // the query on another set, the malformed message, and the first
  // candidate for the queries that fill both sets.
  localparam logic [15:0]  PROBE_SAME_TXID      = 16'h5E75;
  localparam logic [15:0]  PROBE_OTHER_TXID     = 16'hA000;
  localparam logic [15:0]  PROBE_MALFORMED_TXID = 16'h3A1F;
  localparam logic [15:0]  PROBE_FILL_TXID      = 16'h0001;

  // One-beat DNS queries with the root name: header, one zero byte, QTYPE A
  // and QCLASS IN (interface specification 3.2 and 3.3).
  localparam int           PROBE_MESSAGE_BYTES  = 17;
  localparam logic [15:0]  DNS_FLAGS_QUERY      = 16'h0100;
  localparam logic [15:0]  DNS_QTYPE_A          = 16'd1;
  localparam logic [15:0]  DNS_QCLASS_IN        = 16'd1;

  // --------------------------------------------------------------------------
  // Reset edge checks
  // --------------------------------------------------------------------------
  // The run of these checks has no case file (test plan section 1.2).
  localparam string        EDGES_RUN            = "reset_edges";

  // Interface specification 1.2: the minimum assertion of either reset
  localparam real          RESET_MIN_NS         = 64.0;

  // A core reset of 400 ns with CTRL.clear written 150 core cycles into it,
  // well inside the reset and well before its release
  localparam real          CORE_RESET_LONG_NS   = 400.0;
  localparam int           CLEAR_WRITE_CYCLES   = 150;

  // Design specification 2.1.5: a full clear takes 256 slots, 2,048 cycles.
  // A clear may wait for one in flight, so the poll allows three passes.
  localparam int           CLEAR_PASS_CYCLES    = 2048;
  localparam int           CLEAR_LIMIT_CYCLES   = 3 * CLEAR_PASS_CYCLES;

  // The pairs and the second clear of the clear restart check follow 400
  // core cycles after the release of the APB reset, well inside the 2,048
  // cycles of a pass started before the reset.
  localparam int           RESTART_PAIRS_CYCLES = 400;

  // Each pair of a query and its NXDOMAIN response, with the time standing
  // still, counts once in latency bin 0 and once in counter 12 (interface
  // specification 3.9).
  localparam int           CHECK_PAIRS          = 3;
  localparam int           COUNTER_BIN_0        = 0;
  localparam int           COUNTER_NXDOMAIN     = 12;
  localparam logic [15:0]  DNS_FLAGS_NXDOMAIN   = 16'h8183;

  // Bounds of the waits for the events of the pairs and for the reload
  localparam int           EVENT_LIMIT_CYCLES   = 5000;
  localparam int           STATUS_POLL_LIMIT    = 100;

  // The APB reset of the handshake check is asserted at EDGE_PHASES points
  // of the last core_clk cycle before an apb_clk rising edge, each at least
  // EDGE_MARGIN_NS from both edges.
  localparam int           EDGE_PHASES          = 4;
  localparam real          EDGE_MARGIN_NS       = 0.1;
  localparam int           EDGE_SEARCH_LIMIT    = 1000;
  localparam real          EDGE_TOLERANCE_NS    = 0.0005;

  // The window handshake's toggle is set by a read of a bucket that no
  // check fills.
  localparam logic [9:0]   ARM_BUCKET           = 10'd1;

  // Buckets: the root name falls in bucket 0, word 0 (interface
  // specification 3.4). A clear pass clears one word of every bank in each
  // slot of 8 cycles (design specification 2.1.5), from word 0 up: it has
  // cleared the near bucket's word within 72 cycles and reaches the far
  // bucket's word last. Both are searched among labels "w0", "w1", and so on.
  localparam logic [9:0]   ROOT_BUCKET          = 10'd0;
  localparam int           NEAR_WORD_MAX        = 8;
  localparam int           FAR_WORD_MIN         = 240;
  localparam int           LABEL_TRIES          = 4096;

  // A label of 20 bytes makes a message of 38 bytes: two beats.
  localparam string        STREAM_LABEL         = "resetedgestreamlabel";
  localparam int           CHECK_MESSAGE_BYTES  = 64;
  localparam int           BEAT_BYTES           = 32;

  // A TIMEOUT value other than the reset value of 5,000,000
  localparam logic [22:0]  TIMEOUT_CHECK_VALUE  = 23'd1234567;

  // Transaction IDs of the pairs in the root, far and near buckets, and of
  // the two-beat query
  localparam logic [15:0]  ROOT_TXID            = 16'h1100;
  localparam logic [15:0]  FAR_TXID             = 16'h2200;
  localparam logic [15:0]  NEAR_TXID            = 16'h4400;
  localparam logic [15:0]  STREAM_TXID          = 16'h3300;

  // Flow of the checks: documentation addresses (RFC 3849), server port 53
  localparam logic [127:0] CHECK_CLIENT         = 128'h2001_0DB8_0000_0000_0000_0000_0000_00C1;
  localparam logic [127:0] CHECK_SERVER         = 128'h2001_0DB8_0000_0000_0000_0000_0000_0053;
  localparam logic [15:0]  CHECK_CLIENT_PORT    = 16'd41000;
  localparam logic [15:0]  CHECK_SERVER_PORT    = 16'd53;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic         core_clk        = 1'b0;
  wire          core_rst_n;
  logic         apb_clk         = 1'b0;
  wire          apb_rst_n;

  logic [255:0] s_axis_tdata    = '0;
  logic [31:0]  s_axis_tkeep    = '0;
  logic         s_axis_tlast    = 1'b0;
  logic [288:0] s_axis_tuser    = '0;
  logic         s_axis_tvalid   = 1'b0;
  wire          s_axis_tready;

  logic [31:0]  time_us         = '0;

  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready   = 1'b1;

  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [11:0]  apb_paddr       = '0;
  logic [31:0]  apb_pwdata      = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [20:0]  scan_in         = '0;
  wire  [20:0]  scan_out;

  dle_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .time_us       (time_us),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string        test_name            = "";
  real          core_period_ns       = 1.0;
  int unsigned  cycle_count          = 0;
  int unsigned  command_index        = 0;
  logic [7:0]   command_op           = '0;
  bit           failed               = 1'b0;

  // Case files
  logic [639:0] stim_commands   [MAX_COMMANDS];
  logic [127:0] expected_events [MAX_EVENTS];
  logic [255:0] expected_hist   [BUCKETS];
  int unsigned  expected_total       = 0;
  bit           hist_loaded          = 1'b0;

  // Event checking
  int unsigned  expected_count [logic [127:0]];
  int unsigned  next_order_line [LANES];
  int unsigned  forget_line          = 0;
  int unsigned  received_count       = 0;
  bit           drops_allowed        = 1'b0;
  int unsigned  drops_total          = 0;
  logic [31:0]  events_dropped_value = '0;
  bit           events_dropped_read  = 1'b0;

  // Histogram totals of the window reads
  int unsigned  hist_total [BUCKETS][COUNTERS];

  // Resets
  bit           core_released        = 1'b0;
  bit           apb_released         = 1'b0;
  int unsigned  core_reset_holds     = 0;
  int unsigned  apb_reset_holds      = 0;

  assign core_rst_n = core_released && (core_reset_holds == 0);
  assign apb_rst_n  = apb_released && (apb_reset_holds == 0);

  // m_axis_tready pattern
  logic [31:0]  mready_pattern       = '1;
  int unsigned  mready_start         = 0;

  // Throughput window
  int unsigned  first_beats_accepted = 0;
  int unsigned  figure_start_cycle   = 0;
  int unsigned  figure_start_beats   = 0;
  bit           figure_open          = 1'b0;

  // APB queue
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic        expect_error;
    logic        accumulate;
    logic [9:0]  bucket;
    logic [2:0]  word;
    logic [31:0] command;
  } apb_access_t;

  apb_access_t  apb_queue [$];
  bit           apb_busy             = 1'b0;
  logic [31:0]  apb_command          = '0;

  // Pending-table issue probe
  bit           probe_active         = 1'b0;
  logic [287:0] probe_flow           = '0;
  logic [63:0]  probe_key            = '0;
  logic [7:0]   probe_same_set       = '0;
  logic [7:0]   probe_other_set      = '0;
  logic [15:0]  probe_other_txid     = '0;
  int unsigned  probe_same_cycles [$];
  int unsigned  probe_other_events   = 0;
  int unsigned  probe_malformed_events = 0;

  // --------------------------------------------------------------------------
  // Failure report
  // --------------------------------------------------------------------------
  function automatic void bench_fail(int unsigned index, string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL command %0d cycle %0d: %s", index, cycle_count, reason);
    $finish;
  endfunction

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      {1'b0, KIND_ANSWERED}:  return "ANSWERED";
      {1'b0, KIND_TIMEOUT}:   return "TIMEOUT";
      {1'b0, KIND_UNTRACKED}: return "UNTRACKED";
      {1'b0, KIND_UNMATCHED}: return "UNMATCHED";
      {1'b0, KIND_MALFORMED}: return "MALFORMED";
      default:                return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic string describe_event(logic [127:0] value);
    return $sformatf("%032h (%s lane %0d bucket %0d txid 0x%04h stamp 0x%06h latency %0d)",
                     value, kind_name(value[127:124]), value[123:122], value[119:110],
                     value[85:70], value[69:46], value[109:86]);
  endfunction

  function automatic string op_name(logic [7:0] op);
    case (op)
      OP_BEAT:       return "BEAT";
      OP_WAIT:       return "WAIT";
      OP_APB_WRITE:  return "APB_WRITE";
      OP_APB_READ:   return "APB_READ";
      OP_APB_SYNC:   return "APB_SYNC";
      OP_DRAIN:      return "DRAIN";
      OP_CORE_RESET: return "CORE_RESET";
      OP_APB_RESET:  return "APB_RESET";
      OP_MREADY:     return "MREADY";
      OP_HIST_READ:  return "HIST_READ";
      OP_HIST_CHECK: return "HIST_CHECK";
      OP_DROPS_OK:   return "DROPS_OK";
      OP_FIGURE_ON:  return "FIGURE_ON";
      OP_FIGURE_OFF: return "FIGURE_OFF";
      OP_FORGET:     return "FORGET";
      OP_WAIT_READY: return "WAIT_READY";
      OP_END:        return "END";
      default:       return $sformatf("code 0x%02h", op);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};

    for (int line = 0; line < MAX_EVENTS; line++)
      expected_events[line] = NO_EVENT;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      expected_hist[bucket] = '0;
      for (int counter = 0; counter < COUNTERS; counter++)
        hist_total[bucket][counter] = 0;
    end

    if (!file_exists({folder, "stim.hex"})) begin
      bench_fail(0, {"missing ", folder, "stim.hex"});
      return;
    end
    $readmemh({folder, "stim.hex"}, stim_commands);

    if (file_exists({folder, "events.hex"}))
      $readmemh({folder, "events.hex"}, expected_events);
    expected_total = 0;
    while (expected_total < MAX_EVENTS && expected_events[expected_total] != NO_EVENT)
      expected_total++;

    if (file_exists({folder, "hist.hex"})) begin
      $readmemh({folder, "hist.hex"}, expected_hist);
      hist_loaded = 1'b1;
    end
  endfunction

  // Every run releases one reset first; the order alternates over the runs.
  function automatic bit core_released_first(string run);
    if (run == "pointers" || run == "collisions" || run == "apb" ||
        run == "reset_core" || run == "reset_both")
      return 1'b0;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Expected events
  // --------------------------------------------------------------------------
  function automatic void expect_from_line(int unsigned first_line);
    expected_count.delete();
    for (int unsigned line = first_line; line < expected_total; line++) begin
      if (expected_count.exists(expected_events[line]))
        expected_count[expected_events[line]] = expected_count[expected_events[line]] + 1;
      else
        expected_count[expected_events[line]] = 1;
    end
    for (int lane = 0; lane < LANES; lane++)
      next_order_line[lane] = first_line;
    forget_line    = first_line;
    received_count = 0;
  endfunction

  function automatic bit in_lane_order(logic [127:0] value, logic [1:0] lane);
    return value[123:122] == lane && value[126:124] != KIND_TIMEOUT;
  endfunction

  // Events of one lane keep the model's order, TIMEOUT events aside. With
  // drops allowed the received events of a lane form a subsequence of it.
  function automatic void check_lane_order(logic [127:0] value);
    logic [1:0]  lane;
    int unsigned line;
    int unsigned head;
    lane = value[123:122];

    head = next_order_line[lane];
    while (head < expected_total && !in_lane_order(expected_events[head], lane))
      head++;

    line = head;
    while (line < expected_total) begin
      if (in_lane_order(expected_events[line], lane)) begin
        if (expected_events[line] == value) begin
          next_order_line[lane] = line + 1;
          return;
        end
        if (!drops_allowed)
          break;
      end
      line++;
    end

    if (head < expected_total)
      bench_fail(command_index, $sformatf("lane %0d out of order: received %s, expected line %0d %s",
                                          lane, describe_event(value), head,
                                          describe_event(expected_events[head])));
    else
      bench_fail(command_index, $sformatf("lane %0d out of order: received %s after its last expected event",
                                          lane, describe_event(value)));
  endfunction

  function automatic void receive_event(logic [127:0] value);
    if (!expected_count.exists(value) || expected_count[value] == 0) begin
      bench_fail(command_index, {"unexpected event ", describe_event(value)});
      return;
    end
    expected_count[value] = expected_count[value] - 1;
    received_count++;
    if (value[127:124] != {1'b0, KIND_TIMEOUT})
      check_lane_order(value);
  endfunction

  function automatic void check_all_received();
    for (int unsigned line = forget_line; line < expected_total; line++) begin
      if (expected_count[expected_events[line]] != 0) begin
        bench_fail(command_index, $sformatf("events.hex line %0d not received: %s (%0d of %0d events received)",
                                            line, describe_event(expected_events[line]),
                                            received_count, expected_total - forget_line));
        return;
      end
    end
  endfunction

  function automatic void check_drops();
    if (!events_dropped_read) begin
      bench_fail(command_index, "DROPS_OK given but EVENTS_DROPPED (0x064) never read");
      return;
    end
    if (received_count + events_dropped_value != drops_total)
      bench_fail(command_index, $sformatf("%0d events received plus EVENTS_DROPPED %0d, expected %0d",
                                          received_count, events_dropped_value, drops_total));
  endfunction

  // --------------------------------------------------------------------------
  // Histogram totals
  // --------------------------------------------------------------------------
  function automatic void add_window_word(logic [9:0] bucket, logic [2:0] word, logic [31:0] value);
    hist_total[bucket][2 * word]     += 32'(value[15:0]);
    hist_total[bucket][2 * word + 1] += 32'(value[31:16]);
  endfunction

  function automatic void check_hist(int unsigned index, logic [9:0] first, logic [9:0] last);
    int unsigned expected;
    if (!hist_loaded) begin
      bench_fail(index, "HIST_CHECK without hist.hex");
      return;
    end
    for (int unsigned bucket = first; bucket <= last; bucket++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        expected = 32'(expected_hist[bucket][16 * counter +: 16]);
        if (hist_total[bucket][counter] != expected) begin
          bench_fail(index, $sformatf("bucket %0d counter %0d total %0d, expected %0d",
                                      bucket, counter, hist_total[bucket][counter], expected));
          return;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // APB queue
  // --------------------------------------------------------------------------
  function automatic void queue_apb(logic write, logic [11:0] address, logic [31:0] value,
                                    logic [31:0] mask, logic expect_error);
    apb_access_t access;
    access              = '0;
    access.write        = write;
    access.address      = address;
    access.value        = value;
    access.mask         = mask;
    access.expect_error = expect_error;
    access.command      = command_index;
    apb_queue.push_back(access);
  endfunction

  function automatic void queue_hist_read(logic [9:0] first, logic [9:0] last);
    apb_access_t access;
    for (int unsigned bucket = first; bucket <= last; bucket++) begin
      queue_apb(1'b1, ADDR_HIST_SELECT, bucket, '0, 1'b0);
      for (int word = 0; word < HIST_DATA_WORDS; word++) begin
        access            = '0;
        access.address    = ADDR_HIST_DATA + 12'(4 * word);
        access.accumulate = 1'b1;
        access.bucket     = bucket[9:0];
        access.word       = word[2:0];
        access.command    = command_index;
        apb_queue.push_back(access);
      end
    end
  endfunction

  function automatic void check_apb_result(apb_access_t access, logic [31:0] read_data, logic error);
    string what;
    if (access.write)
      what = $sformatf("APB write of 0x%03h", access.address);
    else
      what = $sformatf("APB read of 0x%03h", access.address);

    if (error != access.expect_error) begin
      bench_fail(access.command, $sformatf("%s: pslverr %0d, expected %0d", what, error, access.expect_error));
      return;
    end
    if (access.write || error)
      return;

    if (((read_data ^ access.value) & access.mask) != 0) begin
      bench_fail(access.command, $sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h",
                                           what, read_data, access.value, access.mask));
      return;
    end
    if (access.accumulate)
      add_window_word(access.bucket, access.word, read_data);
    else if (access.address[11:2] == ADDR_EVENTS_DROPPED[11:2]) begin
      events_dropped_value = read_data;
      events_dropped_read  = 1'b1;
    end
  endfunction

  task automatic wait_apb_idle();
    while (apb_queue.size() != 0 || apb_busy)
      @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The command interpreter and the APB master drive on the falling edge
  // and the monitors sample on the rising edge. Verilator lets a process
  // woken by a rising edge write inputs that the design's flip-flops see at
  // that same edge, so these processes never drive on a rising edge.
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    #(APB_START_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_HIGH_NS);
      apb_clk = 1'b0;
      #(APB_LOW_NS);
    end
  end

  always @(posedge core_clk) begin : watchdog
    cycle_count <= cycle_count + 1;
    if (cycle_count >= WATCHDOG_CYCLES)
      bench_fail(command_index, $sformatf("watchdog: %s still running after %0d cycles",
                                          op_name(command_op), cycle_count));
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // A reset changes a quarter period after a rising edge of the clock that
  // counts it: away from the synchronisers' sampling edge, and before the
  // falling edge on which the bench drives, so that an access can start in
  // the first cycle after a release.
  task automatic after_core_edge();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  task automatic after_apb_edge();
    @(posedge apb_clk);
    #(APB_HIGH_NS / 2.0);
  endtask

  task automatic hold_core_reset(logic [15:0] delay, logic [15:0] length);
    repeat (delay) @(negedge core_clk);
    after_core_edge();
    core_reset_holds++;
    repeat (length) after_core_edge();
    core_reset_holds--;
  endtask

  task automatic hold_apb_reset(logic [15:0] delay, logic [15:0] length);
    repeat (delay) @(negedge core_clk);
    after_core_edge();
    apb_reset_holds++;
    repeat (length) after_apb_edge();
    apb_reset_holds--;
  endtask

  // --------------------------------------------------------------------------
  // Stream input
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin : first_beat_count
    if (s_axis_tvalid && s_axis_tready && s_axis_tuser[288])
      first_beats_accepted++;
  end

  // s_axis_tready stays 0 from the reset until the init pass and a
  // configuration reload with both domains out of reset are done.
  int unsigned core_low_cycles   = 0;
  int unsigned core_high_cycles  = 0;
  int unsigned both_high_cycles  = 0;
  bit          core_ready_seen   = 1'b0;

  always @(posedge core_clk) begin : ready_check
    if (!core_rst_n) begin
      // Interface specification 1.2: s_axis_tready is 0 from the assertion,
      // so no edge with core_rst_n low may take a beat
      if (s_axis_tready)
        bench_fail(command_index, $sformatf("s_axis_tready is 1 with core_rst_n low for %0d cycles",
                                            core_low_cycles));
      core_low_cycles  = core_low_cycles + 1;
      core_high_cycles = 0;
      both_high_cycles = 0;
      core_ready_seen  = 1'b0;
    end
    else begin
      if (!core_ready_seen && s_axis_tready) begin
        if (core_high_cycles < INIT_PASS_CYCLES)
          bench_fail(command_index, $sformatf("s_axis_tready rose %0d cycles after the core reset release, within the init pass",
                                              core_high_cycles));
        else if (real'(both_high_cycles) * core_period_ns < RELOAD_MIN_NS)
          bench_fail(command_index, "s_axis_tready rose before a configuration reload could complete");
        core_ready_seen = 1'b1;
      end
      core_low_cycles  = 0;
      core_high_cycles = core_high_cycles + 1;
      if (apb_rst_n)
        both_high_cycles = both_high_cycles + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Event output
  // --------------------------------------------------------------------------
  // Clocked like a register, so the design sees each bit for one cycle
  always @(posedge core_clk) begin : mready_driver
    m_axis_tready <= mready_pattern[5'(cycle_count - mready_start)];
  end

  always @(posedge core_clk) begin : event_monitor
    if (core_rst_n && m_axis_tvalid && m_axis_tready && !failed) begin
      if (probe_active)
        probe_receive(m_axis_tdata);
      else if (edges_active)
        edges_receive(m_axis_tdata);
      else
        receive_event(m_axis_tdata);
    end
  end

  // AXI4-Stream hold rule
  m_axis_stable : assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                   m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata))
    else bench_fail(command_index, $sformatf("m_axis changed under m_axis_tready at 0: now tvalid %0d tdata %032h",
                                             m_axis_tvalid, m_axis_tdata));

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  // The access phase alone gives apb_pready, apb_pslverr and apb_prdata a
  // meaning, so they are sampled nowhere else.
  task automatic drop_apb_access(apb_access_t access);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!failed)
      $display("note: APB access of 0x%03h from command %0d lost to apb_rst_n at cycle %0d",
               access.address, access.command, cycle_count);
  endtask

  // An access phase whose apb_pready is 1 at a falling edge completes on
  // the next rising edge, with apb_prdata and apb_pslverr as seen here.
  task automatic run_apb_access(apb_access_t access);
    logic [31:0] read_data;
    logic        error;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = access.write;
    apb_paddr   = access.address;
    apb_pwdata  = access.write ? access.value : 32'h0;
    @(negedge apb_clk);
    if (!apb_rst_n) begin
      drop_apb_access(access);
      return;
    end

    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge apb_clk);
      if (!apb_rst_n) begin
        drop_apb_access(access);
        return;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    check_apb_result(access, read_data, error);
  endtask

  initial begin : apb_master
    apb_access_t access;
    forever begin
      @(negedge apb_clk);
      while (apb_rst_n && apb_queue.size() != 0 && !failed) begin
        access      = apb_queue.pop_front();
        apb_busy    = 1'b1;
        apb_command = access.command;
        run_apb_access(access);
        apb_busy    = 1'b0;
      end
    end
  end

  // Bounded APB wait
  int unsigned apb_access_cycles = 0;
  int unsigned apb_longest_access = 0;

  always @(posedge apb_clk) begin : apb_wait_count
    if (apb_rst_n && apb_psel && apb_penable && apb_pready && apb_access_cycles + 1 > apb_longest_access)
      apb_longest_access <= apb_access_cycles + 1;
    if (!apb_rst_n || !apb_psel || (apb_penable && apb_pready))
      apb_access_cycles <= 0;
    else
      apb_access_cycles <= apb_access_cycles + 1;
  end

  apb_bounded_wait : assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
                                      apb_access_cycles < APB_WAIT_LIMIT)
    else bench_fail(apb_command, $sformatf("APB access of 0x%03h took over %0d apb_clk cycles",
                                           apb_paddr, APB_WAIT_LIMIT));

  // --------------------------------------------------------------------------
  // Pending-table issue probe
  // --------------------------------------------------------------------------
  // Design specification 2.2.6 holds an operation at the issue stage only
  // while a later stage holds an operation on its set, while the write stage
  // uses the banks, or until the result queue has room for its worst case.
  // The probe fills two sets of lane PROBE_LANE with four live entries each;
  // a query with a fifth tag then gives UNTRACKED and writes nothing
  // (interface specification 3.7). It sends a stream of such queries on one
  // set, with a message between each two that holds neither: a malformed
  // message, which passes the table without reading it (design
  // specification 2.2.5), or such a query on the other set. Each of these
  // reserves one result entry and a scrub four, so the room rule holds none
  // of them while the queue of 8 drains (design specification 2.2.6 and
  // 2.2.7). The table then issues the queries on the probe's set
  // SAME_SET_CYCLES apart, stretched by at most one cycle in SCRUB_PERIOD.
  // No result of these kinds waits at the top (design specification 2.1.4),
  // so their events leave m_axis as far apart as the table issued them.

  // xorshift steps of interface specification 3.1
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value >> 33);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    x = x ^ (x >> 29);
    return x;
  endfunction

  // Tuple key of a first beat's metadata, interface specification 3.1
  function automatic logic [63:0] tuple_key(logic [287:0] flow);
    logic [143:0] source;
    logic [143:0] destination;
    logic [287:0] canonical;
    logic [63:0]  folded;
    source      = {flow[287:160], flow[31:16]};
    destination = {flow[159:32], flow[15:0]};
    if (source <= destination)
      canonical = {source, destination};
    else
      canonical = {destination, source};
    folded = 64'(canonical[287:256]);
    for (int k = 0; k < 4; k++)
      folded = folded ^ canonical[64 * k +: 64];
    return mix64(folded);
  endfunction

  // A root name has no label, so its name hash stays 0 (interface
  // specification 3.4), and its set is sig[7:0] of section 3.5.
  function automatic logic [7:0] root_name_set(logic [15:0] txid);
    logic [63:0] signature;
    signature = mix64(mix64(probe_key) ^ 64'(txid));
    return signature[7:0];
  endfunction

  // BEAT command of a one-beat query of the probe's flow with the root name
  function automatic logic [639:0] probe_query(logic [15:0] txid, logic [15:0] qdcount);
    logic [7:0]   message [PROBE_MESSAGE_BYTES];
    logic [639:0] command;
    message = '{txid[15:8], txid[7:0], DNS_FLAGS_QUERY[15:8], DNS_FLAGS_QUERY[7:0],
                qdcount[15:8], qdcount[7:0],
                8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                8'h00,
                DNS_QTYPE_A[15:8], DNS_QTYPE_A[7:0], DNS_QCLASS_IN[15:8], DNS_QCLASS_IN[7:0]};
    command = '0;
    command[639:632] = OP_BEAT;
    for (int k = 0; k < PROBE_MESSAGE_BYTES; k++)
      command[8 * k +: 8] = message[k];
    command[257 +: PROBE_MESSAGE_BYTES] = '1;
    command[256]        = 1'b1;
    command[289 +: 288] = probe_flow;
    command[577]        = 1'b1;
    return command;
  endfunction

  // Every event of the probe comes from PROBE_LANE and carries the bench's
  // tuple key, which confirms the sets that the bench computes from it.
  function automatic void probe_receive(logic [127:0] value);
    logic [2:0]  kind;
    logic [15:0] txid;
    kind = value[126:124];
    txid = value[85:70];
    if (value[123:122] != PROBE_LANE || value[45:0] != probe_key[45:0])
      bench_fail(command_index, {"table probe: event of another lane or key ", describe_event(value)});
    else if (kind == KIND_UNTRACKED && txid == PROBE_SAME_TXID)
      probe_same_cycles.push_back(cycle_count);
    else if (kind == KIND_UNTRACKED && txid == probe_other_txid)
      probe_other_events++;
    else if (kind == KIND_MALFORMED && txid == PROBE_MALFORMED_TXID)
      probe_malformed_events++;
    else
      bench_fail(command_index, {"table probe: unexpected event ", describe_event(value)});
  endfunction

  function automatic int unsigned probe_events();
    return probe_same_cycles.size() + probe_other_events + probe_malformed_events;
  endfunction

  // TABLE_WAYS queries whose tags differ from the probe's queries fill a
  // set with live entries, without an event. The time stands still during
  // the probe, so they stay live.
  task automatic probe_fill_set(logic [7:0] set);
    logic [15:0] txid;
    int unsigned filled;
    int unsigned tries;
    txid   = PROBE_FILL_TXID;
    filled = 0;
    tries  = 0;
    while (filled < TABLE_WAYS && tries < PROBE_TXID_TRIES) begin
      if (root_name_set(txid) == set && txid != PROBE_SAME_TXID && txid != probe_other_txid) begin
        offer_beat(probe_query(txid, 16'd1));
        filled++;
      end
      txid++;
      tries++;
    end
    if (filled < TABLE_WAYS)
      bench_fail(command_index, $sformatf("table probe: %0d transaction IDs fill set %0d", filled, set));
  endtask

  // PROBE_LEAD queries on the probe's set, then PROBE_PAIRS times a message
  // between and a query on the set. The check spans the PROBE_PAIRS
  // queries that each follow a message between.
  task automatic probe_burst(string between_name, bit malformed_between);
    logic [639:0] same_beat;
    logic [639:0] between_beat;
    int unsigned  expected;
    int unsigned  waited;
    int unsigned  span;
    real          limit;

    same_beat = probe_query(PROBE_SAME_TXID, 16'd1);
    // QDCOUNT 0 makes a message malformed without a walk (interface
    // specification 3.2); its record keeps the set of the slot's last name.
    if (malformed_between)
      between_beat = probe_query(PROBE_MALFORMED_TXID, 16'd0);
    else
      between_beat = probe_query(probe_other_txid, 16'd1);

    probe_same_cycles.delete();
    probe_other_events     = 0;
    probe_malformed_events = 0;
    expected = PROBE_LEAD + 2 * PROBE_PAIRS;

    for (int i = 0; i < PROBE_LEAD; i++)
      offer_beat(same_beat);
    for (int i = 0; i < PROBE_PAIRS; i++) begin
      offer_beat(between_beat);
      offer_beat(same_beat);
    end

    waited = 0;
    while (probe_events() < expected && !failed) begin
      @(negedge core_clk);
      waited++;
      if (waited > PROBE_DRAIN_LIMIT)
        bench_fail(command_index, $sformatf("table probe, %s: %0d of %0d events after %0d cycles",
                                            between_name, probe_events(), expected, PROBE_DRAIN_LIMIT));
    end
    // A late extra event shows in the counts below
    wait_cycles(PROBE_SETTLE_CYCLES);
    if (failed)
      return;
    if (probe_events() != expected || probe_same_cycles.size() != PROBE_LEAD + PROBE_PAIRS) begin
      bench_fail(command_index, $sformatf("table probe, %s: %0d events, %0d on the probe's set; expected %0d and %0d",
                                          between_name, probe_events(), probe_same_cycles.size(),
                                          expected, PROBE_LEAD + PROBE_PAIRS));
      return;
    end

    span  = probe_same_cycles[PROBE_LEAD + PROBE_PAIRS - 1] - probe_same_cycles[PROBE_LEAD - 1];
    limit = real'(SAME_SET_CYCLES) * real'(SCRUB_PERIOD + 1) / real'(SCRUB_PERIOD);
    $display("note: table probe, %s: %0d queries on set %0d in %0d cycles, %.3f cycles apart (limit %.3f)",
             between_name, PROBE_PAIRS, probe_same_set, span, real'(span) / real'(PROBE_PAIRS), limit);
    if (real'(span) / real'(PROBE_PAIRS) > limit)
      bench_fail(command_index, $sformatf("table probe, %s: queries on one set %.3f cycles apart, over %.3f",
                                          between_name, real'(span) / real'(PROBE_PAIRS), limit));
  endtask

  task automatic probe_table_issue();
    logic [127:0] client;
    int unsigned  tries;

    client = PROBE_CLIENT_FIRST;
    tries  = 0;
    do begin
      probe_flow = {client, PROBE_SERVER, PROBE_CLIENT_PORT, PROBE_SERVER_PORT};
      probe_key  = tuple_key(probe_flow);
      client++;
      tries++;
    end while (probe_key[63:62] != PROBE_LANE && tries < PROBE_CLIENT_TRIES);
    if (probe_key[63:62] != PROBE_LANE) begin
      bench_fail(command_index, $sformatf("table probe: no client address steers to lane %0d", PROBE_LANE));
      return;
    end

    probe_same_set   = root_name_set(PROBE_SAME_TXID);
    probe_other_txid = PROBE_OTHER_TXID;
    while (root_name_set(probe_other_txid) == probe_same_set)
      probe_other_txid++;
    probe_other_set  = root_name_set(probe_other_txid);

    mready_pattern = '1;
    mready_start   = cycle_count;
    probe_active   = 1'b1;
    probe_fill_set(probe_same_set);
    probe_fill_set(probe_other_set);
    wait_cycles(PROBE_SETTLE_CYCLES);
    if (!failed)
      probe_burst("malformed message between", 1'b1);
    if (!failed)
      probe_burst("query on another set between", 1'b0);
    probe_active   = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset edge checks
  // --------------------------------------------------------------------------
  // Black-box checks of how the resets meet the APB crossings and the ports
  // (interface specification 1.2, 2.1, 6.1 and 6.4). Each check starts from
  // a reset of both domains, so a failed check does not hide the next one:
  // it prints its BENCH FAIL line and the run goes on, then ends without
  // BENCH PASS.
  bit           edges_active         = 1'b0;
  int unsigned  edges_failed         = 0;
  int unsigned  edges_run            = 0;
  int unsigned  edge_answered [logic [9:0]];
  int unsigned  edge_other_events    = 0;
  logic [127:0] edge_last_other      = '0;
  string        near_label           = "";
  logic [9:0]   near_bucket          = '0;
  string        far_label            = "";
  logic [9:0]   far_bucket           = '0;

  // Message under construction
  logic [7:0]   check_message [CHECK_MESSAGE_BYTES];
  int unsigned  check_length         = 0;

  function automatic void check_fail(string check, string reason);
    edges_failed++;
    $display("BENCH FAIL check %s cycle %0d: %s", check, cycle_count, reason);
  endfunction

  // Every event of the checks is an ANSWERED event of one of their pairs.
  function automatic void edges_receive(logic [127:0] value);
    logic [9:0] bucket;
    bucket = value[119:110];
    if (value[126:124] == KIND_ANSWERED) begin
      if (edge_answered.exists(bucket))
        edge_answered[bucket] = edge_answered[bucket] + 1;
      else
        edge_answered[bucket] = 1;
    end
    else begin
      edge_other_events++;
      edge_last_other = value;
    end
  endfunction

  function automatic void forget_edge_events();
    edge_answered.delete();
    edge_other_events = 0;
  endfunction

  function automatic int unsigned answered_in(logic [9:0] bucket);
    if (edge_answered.exists(bucket))
      return edge_answered[bucket];
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Messages of the checks
  // --------------------------------------------------------------------------
  function automatic logic [63:0] rotl64(logic [63:0] value, int unsigned amount);
    int unsigned shift;
    shift = amount % 64;
    if (shift == 0)
      return value;
    return (value << shift) | (value >> (64 - shift));
  endfunction

  // Bucket of a name of one label, or of the root name for an empty label
  // (interface specification 3.4). With one label, prev_h is 0 and last_h
  // is the label's hash.
  function automatic logic [9:0] name_bucket(string label);
    logic [63:0] accumulator;
    logic [63:0] label_hash;
    logic [63:0] folded;
    logic [7:0]  character;
    if (label.len() == 0)
      return ROOT_BUCKET;
    accumulator = '0;
    for (int i = 0; i < label.len(); i++) begin
      character = label[i];
      if (character >= 8'h41 && character <= 8'h5A)
        character = character + 8'h20;
      accumulator = accumulator ^ rotl64({character, 56'b0}, 9 * i);
    end
    label_hash = mix64(accumulator ^ 64'(label.len()));
    folded     = mix64(rotl64(label_hash, 32));
    return folded[9:0];
  endfunction

  // First labels "w<n>" whose buckets lie in a word up to NEAR_WORD_MAX
  // (not bucket 0 or ARM_BUCKET) and in a word from FAR_WORD_MIN up
  function automatic void find_labels();
    string      label;
    logic [9:0] bucket;
    for (int n = 0; n < LABEL_TRIES; n++) begin
      label  = $sformatf("w%0d", n);
      bucket = name_bucket(label);
      if (near_label == "" && int'(bucket >> 2) <= NEAR_WORD_MAX &&
          bucket != ROOT_BUCKET && bucket != ARM_BUCKET) begin
        near_label  = label;
        near_bucket = bucket;
      end
      if (far_label == "" && int'(bucket >> 2) >= FAR_WORD_MIN) begin
        far_label  = label;
        far_bucket = bucket;
      end
    end
  endfunction

  // A DNS message with one question of type A, class IN
  function automatic void build_message(logic [15:0] txid, logic [15:0] flags, string label);
    int unsigned n;
    check_message = '{default: 8'h00};
    check_message[0] = txid[15:8];
    check_message[1] = txid[7:0];
    check_message[2] = flags[15:8];
    check_message[3] = flags[7:0];
    check_message[5] = 8'd1;
    n = 12;
    if (label.len() != 0) begin
      check_message[n] = 8'(label.len());
      n++;
      for (int i = 0; i < label.len(); i++) begin
        check_message[n] = label[i];
        n++;
      end
    end
    check_message[n]     = 8'h00;
    check_message[n + 1] = DNS_QTYPE_A[15:8];
    check_message[n + 2] = DNS_QTYPE_A[7:0];
    check_message[n + 3] = DNS_QCLASS_IN[15:8];
    check_message[n + 4] = DNS_QCLASS_IN[7:0];
    check_length = n + 5;
  endfunction

  function automatic int unsigned message_beats();
    return (check_length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // BEAT command of beat 'index' of the message, in the layout that
  // offer_beat takes (test plan 2.1)
  function automatic logic [639:0] message_beat(int unsigned index, logic [287:0] flow);
    logic [639:0] command;
    int unsigned  first_byte;
    int unsigned  count;
    first_byte = index * BEAT_BYTES;
    count      = check_length - first_byte;
    if (count > BEAT_BYTES)
      count = BEAT_BYTES;
    command = '0;
    command[639:632] = OP_BEAT;
    for (int k = 0; k < count; k++) begin
      command[8 * k +: 8] = check_message[first_byte + k];
      command[257 + k]    = 1'b1;
    end
    command[256]        = first_byte + count == check_length;
    command[289 +: 288] = flow;
    command[577]        = index == 0;
    return command;
  endfunction

  function automatic logic [287:0] query_flow();
    return {CHECK_CLIENT, CHECK_SERVER, CHECK_CLIENT_PORT, CHECK_SERVER_PORT};
  endfunction

  function automatic logic [287:0] response_flow();
    return {CHECK_SERVER, CHECK_CLIENT, CHECK_SERVER_PORT, CHECK_CLIENT_PORT};
  endfunction

  // offer_beat with a bound on the wait for s_axis_tready
  task automatic send_beat(string check, logic [639:0] command, output bit sent);
    int unsigned waited;
    s_axis_tdata  = command[255:0];
    s_axis_tkeep  = command[288:257];
    s_axis_tlast  = command[256];
    s_axis_tuser  = command[577:289];
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (!s_axis_tready && waited < READY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    sent = s_axis_tready;
    if (sent)
      @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    if (!sent)
      check_fail(check, $sformatf("s_axis_tready still 0 after %0d cycles", READY_LIMIT));
  endtask

  task automatic send_message(string check, logic [287:0] flow, output bit sent);
    sent = 1'b1;
    for (int unsigned beat = 0; beat < message_beats() && sent; beat++)
      send_beat(check, message_beat(beat, flow), sent);
  endtask

  // CHECK_PAIRS queries with the name of one label (the root name for an
  // empty label), then their NXDOMAIN responses
  task automatic send_pairs(string check, string label, logic [15:0] first_txid, output bit sent);
    @(negedge core_clk);
    sent = 1'b1;
    for (int i = 0; i < CHECK_PAIRS && sent; i++) begin
      build_message(first_txid + 16'(i), DNS_FLAGS_QUERY, label);
      send_message(check, query_flow(), sent);
    end
    for (int i = 0; i < CHECK_PAIRS && sent; i++) begin
      build_message(first_txid + 16'(i), DNS_FLAGS_NXDOMAIN, label);
      send_message(check, response_flow(), sent);
    end
  endtask

  task automatic wait_answered(string check, logic [9:0] bucket, int unsigned count, output bit ok);
    int unsigned waited;
    waited = 0;
    while (answered_in(bucket) < count && edge_other_events == 0 && waited < EVENT_LIMIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    ok = 1'b0;
    if (edge_other_events != 0)
      check_fail(check, {"unexpected event ", describe_event(edge_last_other)});
    else if (answered_in(bucket) != count)
      check_fail(check, $sformatf("%0d of %0d ANSWERED events in bucket %0d after %0d cycles",
                                  answered_in(bucket), count, bucket, waited));
    else
      ok = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // APB master of the checks
  // --------------------------------------------------------------------------
  // The setup phase is driven on a falling edge. The transfer completes at
  // the rising edge at which apb_pready is 1, sampled at that edge: a
  // master that is not reset with the slave sees what the slave drives then.
  task automatic apb_setup(logic write, logic [11:0] address, logic [31:0] value);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? value : 32'h0;
  endtask

  task automatic apb_complete(output logic [31:0] read_data, output logic error, output bit done);
    int unsigned waited;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    done        = 1'b0;
    read_data   = '0;
    error       = 1'b0;
    waited      = 0;
    while (!done && waited < APB_WAIT_LIMIT) begin
      @(posedge apb_clk);
      if (apb_pready) begin
        done      = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr;
      end
      waited++;
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_finish(string check, logic write, logic [11:0] address,
                            output logic [31:0] read_data, output bit ok);
    logic error;
    bit   done;
    apb_complete(read_data, error, done);
    ok = 1'b0;
    if (!done)
      check_fail(check, $sformatf("APB %s of 0x%03h took over %0d apb_clk cycles",
                                  write ? "write" : "read", address, APB_WAIT_LIMIT));
    else if (error)
      check_fail(check, $sformatf("APB %s of 0x%03h ended with apb_pslverr",
                                  write ? "write" : "read", address));
    else
      ok = 1'b1;
  endtask

  task automatic apb_write(string check, logic [11:0] address, logic [31:0] value, output bit ok);
    logic [31:0] unused;
    apb_setup(1'b1, address, value);
    apb_finish(check, 1'b1, address, unused, ok);
  endtask

  task automatic apb_read(string check, logic [11:0] address, output logic [31:0] value, output bit ok);
    apb_setup(1'b0, address, '0);
    apb_finish(check, 1'b0, address, value, ok);
  endtask

  // STATUS.core_ready 1 and STATUS.config_busy 0: the reload has landed
  task automatic wait_reload(string check, output bit ok);
    logic [31:0] status;
    int unsigned reads;
    reads = 0;
    do begin
      apb_read(check, ADDR_STATUS, status, ok);
      reads++;
    end while (ok && !(status[0] && !status[1]) && reads < STATUS_POLL_LIMIT);
    if (ok && !(status[0] && !status[1])) begin
      check_fail(check, $sformatf("STATUS reads 0x%08h after %0d reads, expected core_ready 1 and config_busy 0",
                                  status, reads));
      ok = 1'b0;
    end
  endtask

  // Poll CTRL until it reads 0; done_cycle is the cycle of that read.
  task automatic wait_clear_done(string check, output int unsigned done_cycle, output bit ok);
    logic [31:0] control;
    int unsigned start;
    start = cycle_count;
    do
      apb_read(check, ADDR_CTRL, control, ok);
    while (ok && control[0] && cycle_count - start < CLEAR_LIMIT_CYCLES);
    done_cycle = cycle_count;
    if (ok && control[0]) begin
      check_fail(check, $sformatf("CTRL still reads 1 %0d core cycles after the clear was written",
                                  cycle_count - start));
      ok = 1'b0;
    end
  endtask

  // Window read of one bucket through HIST_SELECT and HIST_DATA0..7
  task automatic read_bucket(string check, logic [9:0] bucket, output logic [255:0] word, output bit ok);
    logic [31:0] value;
    word = '0;
    apb_write(check, ADDR_HIST_SELECT, 32'(bucket), ok);
    for (int k = 0; k < HIST_DATA_WORDS && ok; k++) begin
      apb_read(check, ADDR_HIST_DATA + 12'(4 * k), value, ok);
      word[32 * k +: 32] = value;
    end
  endtask

  function automatic int unsigned word_counts(logic [255:0] word);
    int unsigned total;
    total = 0;
    for (int counter = 0; counter < COUNTERS; counter++)
      total += 32'(word[16 * counter +: 16]);
    return total;
  endfunction

  // The bucket holds the counts of 'pairs' pairs and nothing else.
  task automatic expect_bucket(string check, logic [9:0] bucket, int unsigned pairs, string when,
                               output bit ok);
    logic [255:0] word;
    logic [255:0] expected;
    expected = '0;
    expected[16 * COUNTER_BIN_0 +: 16]    = 16'(pairs);
    expected[16 * COUNTER_NXDOMAIN +: 16] = 16'(pairs);
    read_bucket(check, bucket, word, ok);
    if (ok && word != expected) begin
      check_fail(check, $sformatf("bucket %0d holds %0d counts %s, expected %0d (word %064h)",
                                  bucket, word_counts(word), when, word_counts(expected), word));
      ok = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets of the checks
  // --------------------------------------------------------------------------
  // Both resets at the minimum length, then the init pass and the reload
  task automatic restart_both(string check, output bit ok);
    int unsigned waited;
    s_axis_tvalid = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    after_core_edge();
    core_reset_holds++;
    apb_reset_holds++;
    #(RESET_MIN_NS);
    after_apb_edge();
    apb_reset_holds--;
    after_core_edge();
    core_reset_holds--;
    forget_edge_events();
    edges_run++;
    waited = 0;
    while (!s_axis_tready && waited < READY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!s_axis_tready) begin
      check_fail(check, $sformatf("s_axis_tready still 0 %0d cycles after both resets", READY_LIMIT));
      ok = 1'b0;
      return;
    end
    wait_reload(check, ok);
  endtask

  task automatic release_apb_reset_later();
    #(RESET_MIN_NS);
    after_apb_edge();
    apb_reset_holds--;
  endtask

  task automatic release_core_reset_later();
    #(RESET_MIN_NS);
    after_core_edge();
    core_reset_holds--;
  endtask

  // Asserts apb_rst_n at 'fraction' of the last core_clk cycle before an
  // apb_clk rising edge, so that this apb_clk edge comes before the next
  // core_clk edge; holds it for the minimum and releases it away from an
  // apb_clk edge. The phase comes from the clocks as the bench sees them:
  // the apb_clk period is measured over the last cycle, and the core_clk
  // edges are walked up to the predicted apb_clk edge.
  task automatic apb_reset_before_edge(string check, real fraction, output bit ok);
    realtime last_rise;
    realtime next_rise;
    realtime core_rise;
    realtime gap;
    realtime asserted;
    realtime now;
    int unsigned tries;
    ok = 1'b0;
    @(posedge apb_clk);
    last_rise = $realtime;
    tries     = 0;
    while (!ok && tries < EDGE_SEARCH_LIMIT) begin
      @(posedge apb_clk);
      now       = $realtime;
      next_rise = 2.0 * now - last_rise;
      last_rise = now;
      do begin
        @(posedge core_clk);
        core_rise = $realtime;
      end while (core_rise + core_period_ns < next_rise);
      gap       = next_rise - core_rise;
      ok        = gap >= EDGE_MARGIN_NS && gap <= core_period_ns - EDGE_MARGIN_NS;
      tries++;
    end
    if (!ok) begin
      check_fail(check, $sformatf("no apb_clk edge %.3f ns clear of the core_clk edges in %0d cycles",
                                  EDGE_MARGIN_NS, EDGE_SEARCH_LIMIT));
      return;
    end

    #(fraction * gap);
    asserted = $realtime;
    apb_reset_holds++;
    @(posedge apb_clk or posedge core_clk);
    now = $realtime;
    if (!apb_clk || now - next_rise > EDGE_TOLERANCE_NS || next_rise - now > EDGE_TOLERANCE_NS) begin
      check_fail(check, $sformatf("apb_rst_n asserted at %.3f ns: the next edge at %.3f ns is not apb_clk's at %.3f ns",
                                  asserted, now, next_rise));
      ok = 1'b0;
    end
    else
      $display("note: %s: apb_rst_n asserted %.3f ns after a core_clk edge, %.3f ns before an apb_clk edge",
               check, asserted - core_rise, next_rise - asserted);
    release_apb_reset_later();
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Interface specification 1.2: with apb_rst_n alone the core keeps its
  // state. Each handshake's request toggle is left at 1 (one clear, one
  // window read, one snapshot), the root and near buckets take 6 counts
  // each, and apb_rst_n is asserted in the last core_clk cycle before an
  // apb_clk edge, so that the APB ends take the reset at an apb_clk edge
  // before any core_clk edge. No clear, window read or snapshot may follow
  // from it: a clear would have zeroed the near bucket by the time of the
  // reads, a window read bucket 0, and a snapshot would change MESSAGES.
  task automatic check_handshake_window();
    string       check;
    bit          ok;
    int unsigned done_cycle;
    logic [31:0] messages_before;
    logic [31:0] messages_after;
    real         fraction;
    check = "handshake window";
    restart_both(check, ok);
    for (int phase = 0; phase < EDGE_PHASES && ok; phase++) begin
      forget_edge_events();
      apb_write(check, ADDR_CTRL, 32'd1, ok);
      if (ok) wait_clear_done(check, done_cycle, ok);
      if (ok) apb_write(check, ADDR_HIST_SELECT, 32'(ARM_BUCKET), ok);
      if (ok) apb_write(check, ADDR_SNAPSHOT, 32'd0, ok);
      if (ok) apb_read(check, ADDR_MESSAGES, messages_before, ok);
      if (ok) send_pairs(check, "", ROOT_TXID, ok);
      if (ok) send_pairs(check, near_label, NEAR_TXID, ok);
      if (ok) wait_answered(check, ROOT_BUCKET, CHECK_PAIRS, ok);
      if (ok) wait_answered(check, near_bucket, CHECK_PAIRS, ok);
      fraction = (2.0 * phase + 1.0) / (2.0 * EDGE_PHASES);
      if (ok) apb_reset_before_edge(check, fraction, ok);
      if (ok) wait_reload(check, ok);
      if (ok) expect_bucket(check, near_bucket, CHECK_PAIRS, "after an APB reset alone", ok);
      if (ok) expect_bucket(check, ROOT_BUCKET, CHECK_PAIRS, "after an APB reset alone", ok);
      // The snapshot changes only on a SNAPSHOT write (interface
      // specification 6.1).
      if (ok) apb_read(check, ADDR_MESSAGES, messages_after, ok);
      if (ok && messages_after != messages_before) begin
        check_fail(check, $sformatf("MESSAGES reads %0d after an APB reset alone, expected the snapshot's %0d",
                                    messages_after, messages_before));
        ok = 1'b0;
      end
    end
  endtask

  // An APB reset asserted within 8 ns after a CTRL.clear write completes
  // stops the clear in flight: words already cleared stay 0, the rest keep
  // their counts, and CTRL reads 0. A later CTRL.clear runs a full pass,
  // and CTRL reads 1 until it has finished (interface specification 1.2
  // and 6.1, design specification 2.1.5).
  task automatic check_clear_restart();
    string       check;
    bit          ok;
    int unsigned release_cycle;
    int unsigned write_cycle;
    int unsigned done_cycle;
    logic [31:0] control;
    check = "clear restart";
    restart_both(check, ok);
    if (ok) send_pairs(check, far_label, FAR_TXID, ok);
    if (ok) wait_answered(check, far_bucket, CHECK_PAIRS, ok);
    if (ok) apb_write(check, ADDR_CTRL, 32'd1, ok);
    if (!ok)
      return;
    after_core_edge();
    apb_reset_holds++;
    release_apb_reset_later();
    release_cycle = cycle_count;

    apb_read(check, ADDR_CTRL, control, ok);
    if (ok && control[0]) begin
      check_fail(check, "CTRL reads 1 after an APB reset that stopped the clear, expected 0");
      ok = 1'b0;
    end
    if (ok) wait_reload(check, ok);
    if (ok) expect_bucket(check, far_bucket, CHECK_PAIRS, "after a clear stopped at its start", ok);
    if (!ok)
      return;

    while (cycle_count - release_cycle < RESTART_PAIRS_CYCLES)
      @(negedge core_clk);
    send_pairs(check, "", ROOT_TXID, ok);
    if (ok) wait_answered(check, ROOT_BUCKET, CHECK_PAIRS, ok);
    if (ok) apb_write(check, ADDR_CTRL, 32'd1, ok);
    write_cycle = cycle_count;
    if (ok) wait_clear_done(check, done_cycle, ok);
    if (ok)
      $display("note: %s: CTRL read 0 %0d core cycles after the second write of CTRL.clear",
               check, done_cycle - write_cycle);
    if (ok && done_cycle - write_cycle < CLEAR_PASS_CYCLES) begin
      check_fail(check, $sformatf("CTRL reads 0 %0d core cycles after a write of CTRL.clear, before a full pass of %0d cycles",
                                  done_cycle - write_cycle, CLEAR_PASS_CYCLES));
      ok = 1'b0;
    end
    if (ok) expect_bucket(check, ROOT_BUCKET, 0, "after the clear", ok);
  endtask

  // Interface specification 1.2: s_axis_tready is 0 from the assertion of
  // core_rst_n. With s_axis_tready at 1 after edge n, core_rst_n falls a
  // quarter period after edge n and the first beat of a two-beat query is
  // offered on the falling edge after it. Edge n+1 must not take it: the
  // sender keeps it, and after the reset the query and its response pair.
  task automatic check_stream_reset_edge();
    string       check;
    bit          ok;
    bit          taken;
    logic [9:0]  bucket;
    logic [31:0] discards;
    check  = "stream reset edge";
    bucket = name_bucket(STREAM_LABEL);
    restart_both(check, ok);
    if (!ok)
      return;
    build_message(STREAM_TXID, DNS_FLAGS_QUERY, STREAM_LABEL);
    taken = 1'b0;
    after_core_edge();
    core_reset_holds++;
    fork
      release_core_reset_later();
      begin
        @(posedge core_clk);
        taken = s_axis_tvalid && s_axis_tready;
      end
    join_none
    @(negedge core_clk);
    send_message(check, query_flow(), ok);
    if (ok && taken) begin
      check_fail(check, "s_axis_tready 1 at the first core_clk edge after the assertion of core_rst_n: a beat was taken in the reset");
      ok = 1'b0;
    end
    if (ok) build_message(STREAM_TXID, DNS_FLAGS_NXDOMAIN, STREAM_LABEL);
    if (ok) send_message(check, response_flow(), ok);
    if (ok) wait_answered(check, bucket, 1, ok);
    if (ok) apb_write(check, ADDR_SNAPSHOT, 32'd0, ok);
    if (ok) apb_read(check, ADDR_DISCARDS, discards, ok);
    if (ok && discards != 0)
      check_fail(check, $sformatf("DISCARDS reads %0d after the core reset, expected 0", discards));
  endtask

  // Interface specification 1.2 and design specification 2.1.8: apb_pready
  // is 0 from the assertion of apb_rst_n. A TIMEOUT write is decided at
  // apb_clk edge m; apb_rst_n falls in the second half of the cycle after
  // it. The master, not reset with the slave, holds the transfer through
  // the reset; the slave serves it after the release, and TIMEOUT then
  // reads the written value.
  task automatic check_apb_reset_edge();
    string       check;
    bit          ok;
    bit          done;
    logic        error;
    logic [31:0] timeout;
    int unsigned waited;
    int unsigned hold_limit;
    check      = "apb reset edge";
    hold_limit = int'(RESET_MIN_NS / (APB_HIGH_NS + APB_LOW_NS)) + APB_WAIT_LIMIT;
    restart_both(check, ok);
    if (!ok)
      return;
    apb_setup(1'b1, ADDR_TIMEOUT, 32'(TIMEOUT_CHECK_VALUE));
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #(APB_LOW_NS / 2.0);
    apb_reset_holds++;
    fork
      release_apb_reset_later();
    join_none

    done   = 1'b0;
    error  = 1'b0;
    waited = 0;
    while (ok && !done && waited < hold_limit) begin
      @(posedge apb_clk);
      if (apb_pready && !apb_rst_n) begin
        check_fail(check, $sformatf("apb_pready 1 at apb_clk edge %0d after the assertion of apb_rst_n: the write of TIMEOUT completed in the reset",
                                    waited + 1));
        ok = 1'b0;
      end
      else if (apb_pready) begin
        done  = 1'b1;
        error = apb_pslverr;
      end
      waited++;
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!ok)
      return;
    if (!done)
      check_fail(check, $sformatf("the write of TIMEOUT held through the APB reset did not complete in %0d apb_clk cycles",
                                  waited));
    else if (error)
      check_fail(check, "the write of TIMEOUT held through the APB reset ended with apb_pslverr");
    else begin
      apb_read(check, ADDR_TIMEOUT, timeout, ok);
      if (ok && timeout != 32'(TIMEOUT_CHECK_VALUE))
        check_fail(check, $sformatf("TIMEOUT reads %0d after its write was held through an APB reset, expected %0d",
                                    timeout, TIMEOUT_CHECK_VALUE));
    end
  endtask

  // Interface specification 1.2 and 6.4, design specification 2.1.5:
  // CTRL.clear written in a core reset of 400 ns, CLEAR_WRITE_CYCLES into it
  // or in the first apb_clk cycle after its release, ends without
  // apb_pslverr and is kept. CTRL reads 1 from the write until the clear has
  // run after the init pass, so counts made after the init pass in the far
  // bucket, ahead of the pass, are gone.
  task automatic check_clear_in_core_reset(bit at_release);
    string       check;
    string       when;
    bit          ok;
    logic [31:0] unused;
    logic [31:0] control;
    realtime     asserted;
    realtime     now;
    int unsigned release_cycle;
    int unsigned done_cycle;
    if (at_release) begin
      check = "clear at core release";
      when  = "in the first apb_clk cycle after the release of core_rst_n";
    end
    else begin
      check = "clear in core reset";
      when  = $sformatf("%0d core cycles into a core reset", CLEAR_WRITE_CYCLES);
    end
    restart_both(check, ok);
    if (!ok)
      return;
    after_core_edge();
    asserted = $realtime;
    core_reset_holds++;
    if (at_release) begin
      #(CORE_RESET_LONG_NS);
      // The setup phase is driven before the release and decided at the
      // first apb_clk edge after it.
      apb_setup(1'b1, ADDR_CTRL, 32'd1);
      after_core_edge();
      core_reset_holds--;
      release_cycle = cycle_count;
      apb_finish(check, 1'b1, ADDR_CTRL, unused, ok);
      if (ok) apb_read(check, ADDR_CTRL, control, ok);
    end
    else begin
      wait_cycles(CLEAR_WRITE_CYCLES);
      apb_write(check, ADDR_CTRL, 32'd1, ok);
      if (ok) apb_read(check, ADDR_CTRL, control, ok);
      now = $realtime;
      #(asserted + CORE_RESET_LONG_NS - now);
      after_core_edge();
      core_reset_holds--;
      release_cycle = cycle_count;
    end
    if (ok && !control[0]) begin
      check_fail(check, {"CTRL reads 0 after a write of CTRL.clear ", when, ", expected 1 until the clear has run"});
      ok = 1'b0;
    end
    if (ok) wait_reload(check, ok);
    if (ok) send_pairs(check, far_label, FAR_TXID, ok);
    if (ok) wait_answered(check, far_bucket, CHECK_PAIRS, ok);
    if (ok) wait_clear_done(check, done_cycle, ok);
    if (ok)
      $display("note: %s: CTRL read 0 %0d core cycles after the release of core_rst_n",
               check, done_cycle - release_cycle);
    if (ok && done_cycle - release_cycle < INIT_PASS_CYCLES + CLEAR_PASS_CYCLES) begin
      check_fail(check, $sformatf("CTRL reads 0 %0d core cycles after the release of core_rst_n, before the init pass and a full clear (%0d cycles)",
                                  done_cycle - release_cycle, INIT_PASS_CYCLES + CLEAR_PASS_CYCLES));
      ok = 1'b0;
    end
    if (ok) expect_bucket(check, far_bucket, 0, {"after a clear written ", when}, ok);
  endtask

  task automatic run_reset_edges();
    find_labels();
    if (near_label == "" || far_label == "") begin
      bench_fail(0, $sformatf("%0d labels give no bucket in a word up to %0d or from %0d up",
                              LABEL_TRIES, NEAR_WORD_MAX, FAR_WORD_MIN));
      return;
    end
    $display("note: near bucket %0d (label %s), far bucket %0d (label %s), two-beat query bucket %0d",
             near_bucket, near_label, far_bucket, far_label, name_bucket(STREAM_LABEL));
    edges_active = 1'b1;
    check_handshake_window();
    check_clear_restart();
    check_stream_reset_edge();
    check_apb_reset_edge();
    check_clear_in_core_reset(1'b0);
    check_clear_in_core_reset(1'b1);
    edges_active = 1'b0;
    if (failed)
      return;
    $display("note: %0d of %0d reset edge checks failed", edges_failed, edges_run);
    $display("FIGURE cycles %0d", cycle_count);
    if (edges_failed == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Command interpreter
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  // A beat with s_axis_tready at 1 on a falling edge is taken on the next
  // rising edge. A BEAT that follows at once sets s_axis_tvalid again on
  // the same falling edge, so beats go back to back.
  task automatic offer_beat(logic [639:0] command);
    s_axis_tdata  = command[255:0];
    s_axis_tkeep  = command[288:257];
    s_axis_tlast  = command[256];
    s_axis_tuser  = command[577:289];
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready)
      @(negedge core_clk);
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic drain_events(int unsigned target);
    int unsigned waited;
    waited = 0;
    while (received_count < target && !failed) begin
      @(negedge core_clk);
      waited++;
      if (waited > DRAIN_LIMIT)
        bench_fail(command_index, $sformatf("DRAIN: %0d of %0d events received after %0d cycles",
                                            received_count, target, DRAIN_LIMIT));
    end
  endtask

  task automatic wait_ready();
    int unsigned waited;
    waited = 0;
    while (!s_axis_tready && !failed) begin
      @(negedge core_clk);
      waited++;
      if (waited > READY_LIMIT)
        bench_fail(command_index, $sformatf("WAIT_READY: s_axis_tready still 0 after %0d cycles",
                                            READY_LIMIT));
    end
  endtask

  task automatic close_figure();
    int unsigned cycles;
    int unsigned beats;
    real         value;
    if (!figure_open) begin
      bench_fail(command_index, "FIGURE_OFF without FIGURE_ON");
      return;
    end
    figure_open = 1'b0;
    cycles = cycle_count - figure_start_cycle;
    beats  = first_beats_accepted - figure_start_beats;
    value  = cycles == 0 ? 0.0 : real'(beats) / real'(cycles);
    $display("FIGURE msgs_per_cycle %.4f", value);
    $display("note: %0d first beats in %0d cycles", beats, cycles);
    // The sign-off's goals check judges the figure against the specification's
    // limit. A run that failed on it would leave sign-off without the figure
    // and stop its coverage, mutant and gate-level checks, which need every
    // run to pass; so the bench only notes a miss.
    if (test_name == "workload" && value < MIN_MSGS_PER_CYCLE)
      $display("note: msgs_per_cycle %.4f under the %.4f of the requirements", value, MIN_MSGS_PER_CYCLE);
  endtask

  task automatic finish_run();
    wait_apb_idle();
    if (drops_allowed)
      check_drops();
    else
      check_all_received();
    if (!failed && test_name == PROBE_RUN)
      probe_table_issue();
    if (failed)
      return;
    $display("note: %0d events received, %0d commands, longest APB access %0d apb_clk cycles",
             received_count, command_index + 1, apb_longest_access);
    $display("FIGURE cycles %0d", cycle_count);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_command(logic [639:0] command);
    logic [255:0] data;
    int unsigned  gap;
    data = command[255:0];
    gap  = 32'(command[631:616]);

    time_us = {8'h00, command[615:592]};

    case (command[639:632])
      OP_BEAT: begin
        wait_cycles(gap);
        offer_beat(command);
      end

      OP_WAIT:
        wait_cycles(gap);

      OP_APB_WRITE: begin
        wait_cycles(gap);
        queue_apb(1'b1, data[11:0], data[63:32], '0, data[64]);
      end

      OP_APB_READ: begin
        wait_cycles(gap);
        queue_apb(1'b0, data[11:0], data[63:32], data[95:64], data[96]);
      end

      OP_APB_SYNC: begin
        wait_cycles(gap);
        wait_apb_idle();
      end

      OP_DRAIN: begin
        drain_events(data[31:0]);
        wait_cycles(gap);
      end

      OP_CORE_RESET: begin
        wait_cycles(gap);
        fork
          hold_core_reset(data[31:16], data[15:0]);
        join_none
      end

      OP_APB_RESET: begin
        wait_cycles(gap);
        fork
          hold_apb_reset(data[31:16], data[15:0]);
        join_none
      end

      OP_MREADY: begin
        wait_cycles(gap);
        mready_pattern = data[31:0];
        mready_start   = cycle_count;
      end

      OP_HIST_READ: begin
        wait_cycles(gap);
        if (data[25:16] < data[9:0])
          bench_fail(command_index, "HIST_READ with its last bucket below its first");
        else
          queue_hist_read(data[9:0], data[25:16]);
      end

      OP_HIST_CHECK: begin
        wait_cycles(gap);
        wait_apb_idle();
        check_hist(command_index, data[9:0], data[25:16]);
      end

      OP_DROPS_OK: begin
        wait_cycles(gap);
        drops_allowed = 1'b1;
        drops_total   = data[31:0];
      end

      OP_FIGURE_ON: begin
        wait_cycles(gap);
        figure_open        = 1'b1;
        figure_start_cycle = cycle_count;
        figure_start_beats = first_beats_accepted;
      end

      OP_FIGURE_OFF: begin
        wait_cycles(gap);
        close_figure();
      end

      OP_FORGET: begin
        wait_cycles(gap);
        if (data[31:0] > expected_total)
          bench_fail(command_index, $sformatf("FORGET from line %0d beyond the %0d lines of events.hex",
                                              data[31:0], expected_total));
        else
          expect_from_line(data[31:0]);
      end

      OP_WAIT_READY: begin
        wait_ready();
        wait_cycles(gap);
      end

      OP_END: begin
        wait_cycles(gap);
        finish_run();
      end

      default:
        bench_fail(command_index, $sformatf("unknown command code 0x%02h", command[639:632]));
    endcase
  endtask

  task automatic release_resets();
    #(RESET_HOLD_NS);
    if (core_released_first(test_name)) begin
      after_core_edge();
      core_released = 1'b1;
      #(RESET_STAGGER_NS);
      after_apb_edge();
      apb_released = 1'b1;
    end
    else begin
      after_apb_edge();
      apb_released = 1'b1;
      #(RESET_STAGGER_NS);
      after_core_edge();
      core_released = 1'b1;
    end
  endtask

  task automatic run_commands();
    @(negedge core_clk);
    while (!failed) begin
      if (command_index >= MAX_COMMANDS) begin
        bench_fail(command_index, "no END command in stim.hex");
        break;
      end
      command_op = stim_commands[command_index][639:632];
      run_command(stim_commands[command_index]);
      if (command_op == OP_END)
        break;
      command_index++;
    end
  endtask

  initial begin : interpreter
    if (!$value$plusargs("test=%s", test_name))
      bench_fail(0, "no +test=<run> given");
    else if (test_name != EDGES_RUN)
      load_case();

    if (!failed && test_name == EDGES_RUN) begin
      $display("note: run %s, directed checks without a case file, core_clk %.3f ns",
               test_name, core_period_ns);
      release_resets();
      run_reset_edges();
    end
    else if (!failed) begin
      expect_from_line(0);
      $display("note: run %s, %0d expected events, core_clk %.3f ns",
               test_name, expected_total, core_period_ns);
      release_resets();
      run_commands();
    end
  end

endmodule
