// ============================================================================
// dle_evt.sv : event builder, event queue and m_axis output
// ============================================================================

module dle_evt
  import dle_top_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // Result taken by hist
  input  logic                    result_fire,
  input  logic [RECORD_WIDTH-1:0] result_record,
  input  logic [1:0]              result_lane,

  // Event output
  output logic [EVENT_WIDTH-1:0]  m_axis_tdata,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,

  // Counter events
  output logic                    count_sent,
  output logic                    count_dropped
);

  localparam int DEPTH         = 8;
  localparam int POINTER_WIDTH = 3;
  localparam int COUNT_WIDTH   = 4;

  // Event register
  logic                               event_valid;
  logic [EVENT_WIDTH-1:0]             event_data;

  // Queue
  logic [DEPTH-1:0][EVENT_WIDTH-1:0]  queue;
  logic [POINTER_WIDTH-1:0]           write_pointer;
  logic [POINTER_WIDTH-1:0]           read_pointer;
  logic [COUNT_WIDTH-1:0]             count;
  logic                               queue_full;
  logic                               queue_empty;
  logic                               push;
  logic                               pop;
  logic                               output_free;

  // --------------------------------------------------------------------------
  // Event: {0, kind, lane, record[121:0]}
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= result_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_fire) begin
      event_data <= {1'b0,
                     result_record[RECORD_KIND_LSB +: 3],
                     result_lane,
                     result_record[RECORD_KIND_LSB-1:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Queue: a full queue drops the event, so m_axis never stalls the lanes
  // --------------------------------------------------------------------------

  assign queue_full  = count == COUNT_WIDTH'(DEPTH);
  assign queue_empty = count == '0;
  assign push        = event_valid & !queue_full;
  assign output_free = !m_axis_tvalid | m_axis_tready;
  assign pop         = output_free & !queue_empty;

  always_ff @(posedge core_clk) begin
    if (push) begin
      queue[write_pointer] <= event_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer  <= read_pointer + POINTER_WIDTH'(pop);
      count         <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= !queue_empty;
    end
  end

  // The data register loads whenever the output is free, valid or not, so
  // that its enable comes from m_axis_tready and m_axis_tvalid alone, both
  // at the port. An enable from pop would add the path from m_axis_tready
  // through the queue's count to the register's clock gates, which does not
  // meet setup within the port's input budget. The data changes only while
  // m_axis_tvalid is 0 or the event is taken.
  always_ff @(posedge core_clk) begin
    if (output_free) begin
      m_axis_tdata <= queue[read_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_sent    <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      count_sent    <= m_axis_tvalid & m_axis_tready;
      count_dropped <= event_valid & queue_full;
    end
  end

endmodule
