// ============================================================================
// plc_lane_encoder.sv : record code choice and encoder-field update
// ============================================================================

module plc_lane_encoder
  import plc_pkg::*;
  import plc_lane_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           advance,

  input  logic           encode_valid,
  input  record_t        encode_record,
  input  record_extra_t  encode_extra,
  input  tile_state_t    encode_state,
  input  logic           encode_loop,
  input  logic           encode_offset_fix,
  input  logic           encode_merge_fix,

  // Fields that became final since the read stage
  input  logic [5:0]     merge_offset,
  input  merge_state_t   writeback_merge,

  // Stage ahead, for the offset stage's selects
  input  logic           merge_valid,
  input  logic [7:0]     merge_tile,

  output logic           offset_valid,
  output record_t        offset_record,
  output code_info_t     offset_code,
  output encoder_state_t offset_encoder,
  output logic [5:0]     offset_offset,
  output merge_state_t   offset_merge,
  output logic           offset_loop,
  output logic           offset_merge_fix
);

  encoder_state_t current;
  encoder_state_t next_encoder;
  code_info_t     code;
  logic           dictionary_hit;
  logic [4:0]     dictionary_slot;
  logic [4:0]     fill_slot;

  // ==========================================================================
  // Encoder fields
  // ==========================================================================

  // The previous record of the same tile is one place ahead, in this
  // stage's own output register.
  assign current = encode_loop ? offset_encoder : encode_state.encoder;

  // ==========================================================================
  // Conditions
  // ==========================================================================

  logic id_next;
  logic strip_match;
  logic vtx2_next;
  logic vtx0_in_base;
  logic vtx2_in_base;
  logic run;

  assign id_next      = encode_extra.prim_id_minus_one == current.last_id;
  assign strip_match  = encode_record.vtx0 == current.strip_a
                     && encode_record.vtx1 == current.strip_b;
  assign vtx2_next    = encode_extra.vtx2_minus_one == current.strip_b;
  assign vtx0_in_base = encode_record.vtx0[31:8] == current.base;
  assign vtx2_in_base = encode_record.vtx2[31:8] == current.base;
  assign run          = id_next && strip_match && vtx2_next;

  plc_lane_dictionary u_dictionary (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lookup_tile (encode_record.tile),
    .lookup_vtx0 (encode_record.vtx0),
    .lookup_vtx1 (encode_record.vtx1),
    .hit         (dictionary_hit),
    .hit_slot    (dictionary_slot),
    .fill_slot   (fill_slot),
    .insert      (advance && encode_valid && code.kind == KIND_LITERAL),
    .clear       (advance && encode_valid && encode_record.op == OP_CLEAR)
  );

  // ==========================================================================
  // Code choice
  // ==========================================================================

  always_comb begin
    code.kind = KIND_NONE;
    unique case (encode_record.op)
      OP_RECORD: begin
        if (run) begin
          code.kind = KIND_RUN;
        end else if (strip_match) begin
          code.kind = KIND_STRIP;
        end else if (dictionary_hit) begin
          code.kind = KIND_DICT;
        end else begin
          code.kind = KIND_LITERAL;
        end
      end
      OP_FLUSH: code.kind = KIND_END;
      default:  code.kind = KIND_NONE;
    endcase

    code.id_full   = !id_next;
    code.vtx0_full = !vtx0_in_base;
    code.vtx1_full = !encode_extra.vtx1_in_vtx0_block;
    code.vtx2_full = code.kind == KIND_LITERAL ? !encode_extra.vtx2_in_vtx1_block : !vtx2_in_base;
    code.slot      = code.kind == KIND_DICT ? dictionary_slot : fill_slot;
  end

  // ==========================================================================
  // Code length
  // ==========================================================================

  // A full ID field adds 32 bits and a full V field 24 bits to the short form
  logic [7:0] id_extra;
  logic [7:0] vtx2_extra;
  logic [7:0] literal_extra;

  assign id_extra      = code.id_full ? 8'd32 : 8'd0;
  assign vtx2_extra    = code.vtx2_full ? 8'd24 : 8'd0;
  assign literal_extra = (code.vtx0_full ? 8'd24 : 8'd0) + (code.vtx1_full ? 8'd24 : 8'd0);

  always_comb begin
    unique case (code.kind)
      KIND_RUN:     code.length = 8'd1;
      KIND_STRIP:   code.length = 8'd12 + id_extra + vtx2_extra;
      KIND_DICT:    code.length = 8'd18 + id_extra + vtx2_extra;
      KIND_LITERAL: code.length = 8'd37 + id_extra + vtx2_extra + literal_extra;
      KIND_END:     code.length = 8'd4;
      default:      code.length = 8'd0;
    endcase
  end

  // ==========================================================================
  // Encoder-field update
  // ==========================================================================

  always_comb begin
    next_encoder.last_id = encode_record.prim_id;
    next_encoder.strip_a = encode_record.vtx1;
    next_encoder.strip_b = encode_record.vtx2;
    next_encoder.base    = code.kind == KIND_RUN ? current.base : encode_record.vtx2[31:8];
    if (encode_record.op == OP_CLEAR) begin
      next_encoder = ENCODER_CLEAR;
    end else if (encode_record.op == OP_FLUSH) begin
      next_encoder = current;
    end
  end

  // ==========================================================================
  // Offset register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else if (advance) begin
      offset_valid <= encode_valid;
    end
  end

  logic offset_clk;

  plc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance && encode_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_record    <= encode_record;
    offset_code      <= code;
    offset_encoder   <= next_encoder;
    offset_offset    <= encode_offset_fix ? merge_offset : encode_state.offset;
    offset_merge     <= encode_merge_fix ? writeback_merge : encode_state.merge;
    offset_loop      <= offset_valid && offset_record.tile == encode_record.tile;
    offset_merge_fix <= merge_valid && merge_tile == encode_record.tile;
  end

endmodule
