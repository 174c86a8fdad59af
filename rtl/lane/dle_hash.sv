// ============================================================================
// dle_hash.sv : name hash and signature of one context
// ============================================================================

module dle_hash
  import dle_lane_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Hop from the walk; its word is in the read register one cycle later
  input  hop_item_t              item,
  input  logic [BEAT_BITS-1:0]   read_word,

  // Sampling
  input  logic [SAMPLE_BITS-1:0] sample_mask,
  input  logic [SAMPLE_BITS-1:0] sample_value,

  // Header of the slot at the end stage
  output logic [SLOT_BITS-1:0]   lookup_slot,
  input  logic [KEY_BITS-1:0]    lookup_key,
  input  logic [TXID_BITS-1:0]   lookup_txid,

  // Signature of a finished name
  output signature_t             signature
);

  localparam int LANES = BEAT_BYTES;

  // Item fields carried down the stages
  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic [5:0]           length;
    logic                 label_start;
    logic                 label_end;
    logic                 name_start;
    logic                 name_end;
  } chunk_stage_t;

  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic [5:0]           length;
    logic                 label_end;
    logic                 name_start;
    logic                 name_end;
  } label_stage_t;

  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic                 label_end;
    logic                 name_start;
    logic                 name_end;
  } name_stage_t;

  chunk_stage_t         chunk_stage;
  label_stage_t         label_stage;
  name_stage_t          name_stage;

  // Chunk stage
  logic [63:0]          chunk_value;
  logic [63:0]          chunk;
  logic [5:0]           chunk_rotate;

  // Label stages
  logic [63:0]          accumulator;
  logic [63:0]          label_hash;

  // Name stage
  logic [63:0]          name_hash;
  logic [63:0]          previous_hash;
  logic [63:0]          last_hash;
  logic [63:0]          base_name_hash;
  logic [63:0]          base_last_hash;
  logic [63:0]          base_previous_hash;

  // End stages
  logic                   end_valid;
  logic [SLOT_BITS-1:0]   end_slot;
  logic [63:0]            end_mixed;
  logic [TXID_BITS-1:0]   end_txid;
  logic [BUCKET_BITS-1:0] end_bucket;
  logic [28:0]            sig;

  // Chunk: lowercased bytes of the hop's lanes, each rotated by its lane
  always_comb begin
    logic [7:0] character;
    logic       lane_on;
    chunk_value = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_on   = (6'(j) >= item.first_lane) && (5'(j) <= item.last_lane);
      character = lowercase(read_word[8*j +: 8]);
      for (int k = 0; k < 8; k++) begin
        logic [5:0] bit_index;
        bit_index = 6'((56 + k + POSITION_STEP * j) % 64);
        chunk_value[bit_index] = chunk_value[bit_index] ^ (lane_on & character[k]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chunk_stage.valid <= 1'b0;
    end else begin
      chunk_stage.valid <= item.valid;
    end
  end

  always_ff @(posedge core_clk) begin
    chunk_stage.slot        <= item.slot;
    chunk_stage.length      <= item.length;
    chunk_stage.label_start <= item.label_start;
    chunk_stage.label_end   <= item.label_end;
    chunk_stage.name_start  <= item.name_start;
    chunk_stage.name_end    <= item.name_end;
    chunk                   <= chunk_value;
    chunk_rotate            <= 6'(POSITION_STEP) * (item.position - item.first_lane);
  end

  // Accumulate the label: one rotator moves the chunk to the label position
  always_ff @(posedge core_clk) begin
    if (chunk_stage.valid) begin
      accumulator <= (chunk_stage.label_start ? 64'd0 : accumulator) ^ rotl64(chunk, chunk_rotate);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      label_stage.valid <= 1'b0;
      name_stage.valid  <= 1'b0;
    end else begin
      label_stage.valid <= chunk_stage.valid;
      name_stage.valid  <= label_stage.valid;
    end
  end

  // Label hash
  always_ff @(posedge core_clk) begin
    label_stage.slot        <= chunk_stage.slot;
    label_stage.length      <= chunk_stage.length;
    label_stage.label_end   <= chunk_stage.label_end;
    label_stage.name_start  <= chunk_stage.name_start;
    label_stage.name_end    <= chunk_stage.name_end;
  end

  always_ff @(posedge core_clk) begin
    name_stage.slot        <= label_stage.slot;
    name_stage.label_end   <= label_stage.label_end;
    name_stage.name_start  <= label_stage.name_start;
    name_stage.name_end    <= label_stage.name_end;
    label_hash             <= mix64(accumulator ^ 64'(label_stage.length));
  end

  // Name hash and the last two labels
  assign base_name_hash     = name_stage.name_start ? 64'd0 : name_hash;
  assign base_last_hash     = name_stage.name_start ? 64'd0 : last_hash;
  assign base_previous_hash = name_stage.name_start ? 64'd0 : previous_hash;

  always_ff @(posedge core_clk) begin
    if (name_stage.valid) begin
      if (name_stage.label_end) begin
        name_hash     <= mix64(rotl64(base_name_hash, 6'd9) ^ label_hash);
        previous_hash <= base_last_hash;
        last_hash     <= label_hash;
      end else if (name_stage.name_start) begin
        name_hash     <= 64'd0;
        previous_hash <= 64'd0;
        last_hash     <= 64'd0;
      end
    end
  end

  // End of the name: bucket and first signature step. The root item
  // changes no name register, so the base values are the final ones.
  assign lookup_slot = name_stage.slot;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= name_stage.valid && name_stage.name_end;
    end
  end

  always_ff @(posedge core_clk) begin
    end_slot   <= name_stage.slot;
    end_txid   <= lookup_txid;
    end_mixed  <= mix64(base_name_hash ^ lookup_key);
    end_bucket <= 10'(mix64(base_previous_hash ^ rotl64(base_last_hash, 6'd32)));
  end

  // Signature and sampling
  assign sig = 29'(mix64(end_mixed ^ 64'(end_txid)));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      signature.valid <= 1'b0;
    end else begin
      signature.valid <= end_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    signature.slot     <= end_slot;
    signature.bucket   <= end_bucket;
    signature.set      <= sig[7:0];
    signature.tag_hash <= sig[20:8];
    signature.tracked  <= ((sig[28:21] ^ sample_value) & sample_mask) == 8'd0;
  end

endmodule
