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
  input  encoder_match_t encode_match,
  input  logic           encode_dictionary_hit,
  input  logic [4:0]     encode_dictionary_slot,
  input  logic           encode_same_pair,
  input  logic           encode_loop,
  input  logic           encode_offset_fix,
  input  logic           encode_merge_fix,

  // Dictionary insertion
  input  logic [4:0]     fill_slot,
  output logic           dictionary_insert,
  output logic           dictionary_clear,

  // Fields that became final since the read stage
  input  logic [5:0]     merge_offset,
  input  merge_state_t   writeback_merge,

  // Stage ahead, for the offset stage's selects
  input  logic           merge_valid,
  input  logic [7:0]     merge_tile,

  output logic           offset_valid,
  output logic [1:0]     offset_op,
  output logic [7:0]     offset_tile,
  output code_info_t     offset_code,
  output code_fields_t   offset_fields,
  output encoder_state_t offset_encoder,
  output logic [5:0]     offset_offset,
  output merge_state_t   offset_merge,
  output logic           offset_loop,
  output logic           offset_merge_fix
);

  encoder_state_t current;
  encoder_state_t next_encoder;
  code_info_t     code;
  code_fields_t   fields;
  logic           strip;
  logic           dict;
  logic           literal;

  // ==========================================================================
  // Encoder fields
  // ==========================================================================

  // The previous record of the same tile is one place ahead, in this
  // stage's own output register. Its compares are taken here, and the
  // others came from the read stage.
  encoder_match_t loop_match;
  encoder_match_t match;

  assign current = encode_loop ? offset_encoder : encode_state.encoder;

  assign loop_match.id_next      = encode_extra.prim_id_minus_one == offset_encoder.last_id;
  assign loop_match.strip_a      = encode_record.vtx0 == offset_encoder.strip_a;
  assign loop_match.strip_b      = encode_record.vtx1 == offset_encoder.strip_b;
  assign loop_match.vtx2_next    = encode_extra.vtx2_minus_one == offset_encoder.strip_b;
  assign loop_match.vtx0_in_base = encode_record.vtx0[31:8] == offset_encoder.base;
  assign loop_match.vtx2_in_base = encode_record.vtx2[31:8] == offset_encoder.base;

  assign match = encode_loop ? loop_match : encode_match;

  // ==========================================================================
  // Dictionary
  // ==========================================================================

  // The lookup ran in the read stage, before the record one place ahead
  // could insert. That record's LITERAL either holds this pair or replaced
  // the entry that was found, and its CLEAR empties the dictionary.
  logic previous_literal;
  logic previous_clear;
  logic dictionary_hit;
  logic [4:0] dictionary_slot;

  assign previous_literal = offset_valid && offset_code.kind == KIND_LITERAL;
  assign previous_clear   = offset_valid && offset_op == OP_CLEAR;

  always_comb begin
    if (previous_literal && encode_same_pair) begin
      dictionary_hit  = 1'b1;
      dictionary_slot = offset_code.slot;
    end else begin
      dictionary_hit  = encode_dictionary_hit && !previous_clear
                     && !(previous_literal && offset_code.slot == encode_dictionary_slot);
      dictionary_slot = encode_dictionary_slot;
    end
  end

  assign dictionary_insert = advance && encode_valid && literal;
  assign dictionary_clear  = advance && encode_valid && encode_record.op == OP_CLEAR;

  // ==========================================================================
  // Code choice
  // ==========================================================================

  logic strip_match;
  logic run;

  assign strip_match = match.strip_a && match.strip_b;
  assign run         = match.id_next && strip_match && match.vtx2_next;

  code_kind_t kind;
  logic       id_full;
  logic       vtx0_full;
  logic       vtx1_full;
  logic       vtx2_full;

  always_comb begin
    unique case (encode_record.op)
      OP_RECORD: begin
        if (run) begin
          kind = KIND_RUN;
        end else if (strip_match) begin
          kind = KIND_STRIP;
        end else if (dictionary_hit) begin
          kind = KIND_DICT;
        end else begin
          kind = KIND_LITERAL;
        end
      end
      OP_FLUSH: kind = KIND_END;
      default:  kind = KIND_NONE;
    endcase
  end

  assign id_full   = !match.id_next;
  assign vtx0_full = !match.vtx0_in_base;
  assign vtx1_full = !encode_extra.vtx1_in_vtx0_block;
  assign vtx2_full = kind == KIND_LITERAL ? !encode_extra.vtx2_in_vtx1_block : !match.vtx2_in_base;

  // ==========================================================================
  // Field positions
  // ==========================================================================

  logic [2:0] id_at;
  logic [1:0] vtx0_at;
  logic [3:0] vtx1_at;
  logic [9:0] vtx2_at;

  assign strip   = kind == KIND_STRIP;
  assign dict    = kind == KIND_DICT;
  assign literal = kind == KIND_LITERAL;

  assign id_at   = {literal, dict, strip} & {3{id_full}};

  assign vtx0_at = {literal && id_full, literal && !id_full};

  assign vtx1_at = {literal && id_full && vtx0_full,
                    literal && id_full && !vtx0_full,
                    literal && !id_full && vtx0_full,
                    literal && !id_full && !vtx0_full};

  assign vtx2_at = {literal && id_full && vtx0_full && vtx1_full,
                    literal && ((id_full && vtx0_full && !vtx1_full)
                             || (id_full && !vtx0_full && vtx1_full)),
                    literal && !id_full && vtx0_full && vtx1_full,
                    literal && id_full && !vtx0_full && !vtx1_full,
                    literal && ((!id_full && vtx0_full && !vtx1_full)
                             || (!id_full && !vtx0_full && vtx1_full)),
                    dict && id_full,
                    strip && id_full,
                    literal && !id_full && !vtx0_full && !vtx1_full,
                    dict && !id_full,
                    strip && !id_full};

  // ==========================================================================
  // Fields
  // ==========================================================================

  function automatic logic [32:0] vertex_field(input logic [31:0] vertex, input logic full);
    return full ? {vertex, 1'b1} : {24'd0, vertex[7:0], 1'b0};
  endfunction

  assign fields.id   = {encode_record.prim_id, 1'b1};
  assign fields.vtx0 = vertex_field(encode_record.vtx0, vtx0_full);
  assign fields.vtx1 = vertex_field(encode_record.vtx1, vtx1_full);
  assign fields.vtx2 = vertex_field(encode_record.vtx2, vtx2_full);

  // ==========================================================================
  // Code length
  // ==========================================================================

  // A full ID field adds 32 bits and a full V field 24 bits to the short form
  logic [7:0] id_extra;
  logic [7:0] vtx2_extra;
  logic [7:0] literal_extra;
  logic [7:0] length;

  assign id_extra      = id_full ? 8'd32 : 8'd0;
  assign vtx2_extra    = vtx2_full ? 8'd24 : 8'd0;
  assign literal_extra = (vtx0_full ? 8'd24 : 8'd0) + (vtx1_full ? 8'd24 : 8'd0);

  always_comb begin
    unique case (kind)
      KIND_RUN:     length = 8'd1;
      KIND_STRIP:   length = 8'd12 + id_extra + vtx2_extra;
      KIND_DICT:    length = 8'd18 + id_extra + vtx2_extra;
      KIND_LITERAL: length = 8'd37 + id_extra + vtx2_extra + literal_extra;
      KIND_END:     length = 8'd4;
      default:      length = 8'd0;
    endcase
  end

  assign code = '{kind: kind, id_at: id_at, vtx0_at: vtx0_at, vtx1_at: vtx1_at, vtx2_at: vtx2_at,
                  id_full: id_full, vtx0_full: vtx0_full, vtx1_full: vtx1_full, vtx2_full: vtx2_full,
                  slot: dict ? dictionary_slot : fill_slot, length: length};

  // ==========================================================================
  // Encoder-field update
  // ==========================================================================

  always_comb begin
    next_encoder.last_id = encode_record.prim_id;
    next_encoder.strip_a = encode_record.vtx1;
    next_encoder.strip_b = encode_record.vtx2;
    next_encoder.base    = kind == KIND_RUN ? current.base : encode_record.vtx2[31:8];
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
    offset_op        <= encode_record.op;
    offset_tile      <= encode_record.tile;
    offset_code      <= code;
    offset_fields    <= fields;
    offset_encoder   <= next_encoder;
    offset_offset    <= encode_offset_fix ? merge_offset : encode_state.offset;
    offset_merge     <= encode_merge_fix ? writeback_merge : encode_state.merge;
    offset_loop      <= offset_valid && offset_tile == encode_record.tile;
    offset_merge_fix <= merge_valid && merge_tile == encode_record.tile;
  end

endmodule
