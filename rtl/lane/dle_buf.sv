// ============================================================================
// dle_buf.sv : message buffers and their port sharing
// ============================================================================

module dle_buf
  import dle_lane_pkg::*;
#(
  parameter int N_CTX = 2
) (
  input  logic                                          core_clk,

  // Loader writes
  input  logic                                          load_write,
  input  logic [SLOT_BITS-1:0]                          load_slot,
  input  logic [WORD_BITS-1:0]                          load_word,
  input  logic [BEAT_BITS-1:0]                          load_data,

  // Walk reads
  input  logic [N_CTX-1:0]                              read_enable,
  input  logic [N_CTX-1:0][SLOT_BITS+WORD_BITS-1:0]     read_address,
  output logic [N_CTX-1:0][BEAT_BITS-1:0]               read_data,
  output logic [N_CTX-1:0]                              port_busy
);

  localparam int BUFFERS = 2;

  logic [BUFFERS-1:0][BEAT_BITS-1:0] buffer_data;
  logic [BUFFERS-1:0]                buffer_write;
  logic [BUFFERS-1:0]                buffer_read;
  logic [BUFFERS-1:0][BUFFER_ADDRESS_BITS-1:0] buffer_address;

  // Slot s lives in buffer s[2], at words {s[1:0], beat}
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    localparam int OWNER = (N_CTX == BUFFERS) ? b : 0;

    assign buffer_write[b] = load_write && (load_slot[SLOT_BITS-1] == 1'(b));
    assign buffer_read[b]  = read_enable[OWNER]
                          && (read_address[OWNER][SLOT_BITS+WORD_BITS-1] == 1'(b));

    // Loader writes win the port
    assign buffer_address[b] = buffer_write[b]
                             ? {load_slot[SLOT_BITS-2:0], load_word}
                             : read_address[OWNER][BUFFER_ADDRESS_BITS-1:0];

    dle_sram_64x256 u_buffer (
      .clk        (core_clk),
      .enable     (buffer_write[b] || buffer_read[b]),
      .write      (buffer_write[b]),
      .address    (buffer_address[b]),
      .write_data (load_data),
      .read_data  (buffer_data[b])
    );
  end

  if (N_CTX == BUFFERS) begin : g_two_contexts
    assign read_data = buffer_data;
    assign port_busy = buffer_write;
  end else begin : g_one_context
    // One context reads both buffers; a write to either makes it wait
    logic read_buffer;

    always_ff @(posedge core_clk) begin
      if (read_enable[0] && !load_write) begin
        read_buffer <= read_address[0][SLOT_BITS+WORD_BITS-1];
      end
    end

    assign read_data[0] = buffer_data[read_buffer];
    assign port_busy[0] = load_write;
  end

endmodule
