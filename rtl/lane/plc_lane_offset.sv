// ============================================================================
// plc_lane_offset.sv : code assembly, bit-offset update and code shift
// ============================================================================

module plc_lane_offset
  import plc_pkg::*;
  import plc_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic [41:0]          head_base,
  input  logic [3:0]           chunk_log2,

  input  logic                 offset_valid,
  input  record_t              offset_record,
  input  code_info_t           offset_code,
  input  encoder_state_t       offset_encoder,
  input  logic [5:0]           offset_offset,
  input  merge_state_t         offset_merge,
  input  logic                 offset_loop,
  input  logic                 offset_merge_fix,

  input  merge_state_t         writeback_merge,

  output logic                 merge_valid,
  output logic [1:0]           merge_op,
  output logic [7:0]           merge_tile,
  output encoder_state_t       merge_encoder,
  output logic [5:0]           merge_offset,
  output logic [1:0]           merge_complete,
  output logic [1:0]           merge_writes,
  output logic [SHIFTED_W-1:0] merge_words,
  output merge_state_t         merge_state,
  output logic                 merge_loop
);

  // ==========================================================================
  // Fields
  // ==========================================================================

  function automatic logic [32:0] vertex_field(input logic [31:0] vertex, input logic full);
    return full ? {vertex, 1'b1} : {24'd0, vertex[7:0], 1'b0};
  endfunction

  logic [32:0] id_field;
  logic [32:0] vtx0_field;
  logic [32:0] vtx1_field;
  logic [32:0] vtx2_field;

  assign id_field   = offset_code.id_full ? {offset_record.prim_id, 1'b1} : 33'd0;
  assign vtx0_field = vertex_field(offset_record.vtx0, offset_code.vtx0_full);
  assign vtx1_field = vertex_field(offset_record.vtx1, offset_code.vtx1_full);
  assign vtx2_field = vertex_field(offset_record.vtx2, offset_code.vtx2_full);

  // ==========================================================================
  // Code assembly
  // ==========================================================================

  // Every field lands at one of a few fixed positions, so each is placed by
  // constant shifts under the field-length flags.
  logic [CODE_W-1:0] code;
  logic [CODE_W-1:0] vtx0_part;
  logic [CODE_W-1:0] vtx1_part;
  logic [CODE_W-1:0] vtx2_part;

  always_comb begin
    unique case ({offset_code.id_full, offset_code.vtx0_full})
      2'b00:   vtx0_part = CODE_W'(vtx0_field) << 10;
      2'b01:   vtx0_part = CODE_W'(vtx0_field) << 10;
      default: vtx0_part = CODE_W'(vtx0_field) << 42;
    endcase

    unique case ({offset_code.id_full, offset_code.vtx0_full})
      2'b00:   vtx1_part = CODE_W'(vtx1_field) << 19;
      2'b01:   vtx1_part = CODE_W'(vtx1_field) << 43;
      2'b10:   vtx1_part = CODE_W'(vtx1_field) << 51;
      default: vtx1_part = CODE_W'(vtx1_field) << 75;
    endcase

    unique case ({offset_code.kind == KIND_LITERAL, offset_code.kind == KIND_DICT,
                  offset_code.id_full, offset_code.vtx0_full, offset_code.vtx1_full})
      5'b00000, 5'b00001, 5'b00010, 5'b00011: vtx2_part = CODE_W'(vtx2_field) << 3;
      5'b00100, 5'b00101, 5'b00110, 5'b00111: vtx2_part = CODE_W'(vtx2_field) << 35;
      5'b01000, 5'b01001, 5'b01010, 5'b01011: vtx2_part = CODE_W'(vtx2_field) << 9;
      5'b01100, 5'b01101, 5'b01110, 5'b01111: vtx2_part = CODE_W'(vtx2_field) << 41;
      5'b10000: vtx2_part = CODE_W'(vtx2_field) << 28;
      5'b10001: vtx2_part = CODE_W'(vtx2_field) << 52;
      5'b10010: vtx2_part = CODE_W'(vtx2_field) << 52;
      5'b10011: vtx2_part = CODE_W'(vtx2_field) << 76;
      5'b10100: vtx2_part = CODE_W'(vtx2_field) << 60;
      5'b10101: vtx2_part = CODE_W'(vtx2_field) << 84;
      5'b10110: vtx2_part = CODE_W'(vtx2_field) << 84;
      default:  vtx2_part = CODE_W'(vtx2_field) << 108;
    endcase
  end

  always_comb begin
    code = '0;
    unique case (offset_code.kind)
      KIND_STRIP: begin
        code = CODE_W'(2'b01) | (CODE_W'(id_field) << 2) | vtx2_part;
      end
      KIND_DICT: begin
        code = CODE_W'(3'b011) | (CODE_W'(offset_code.slot) << 3)
             | (CODE_W'(id_field) << 8) | vtx2_part;
      end
      KIND_LITERAL: begin
        code = CODE_W'(4'b0111) | (CODE_W'(offset_code.slot) << 4)
             | (CODE_W'(id_field) << 9) | vtx0_part | vtx1_part | vtx2_part;
      end
      KIND_END: begin
        code = CODE_W'(4'b1111);
      end
      default: begin
        code = '0;
      end
    endcase
  end

  // ==========================================================================
  // Offset update
  // ==========================================================================

  // The previous record of the same tile is one place ahead, in this
  // stage's own output register.
  logic [5:0] offset_in;
  logic [7:0] bit_sum;
  logic       is_clear;
  logic       is_flush;

  assign offset_in = offset_loop ? merge_offset : offset_offset;
  assign bit_sum   = {2'b00, offset_in} + offset_code.length;
  assign is_clear  = offset_record.op == OP_CLEAR;
  assign is_flush  = offset_record.op == OP_FLUSH;

  // ==========================================================================
  // Head pointer after CLEAR
  // ==========================================================================

  logic [41:0] head_pointer;

  assign head_pointer = head_base + ({34'd0, offset_record.tile} << chunk_log2);

  // ==========================================================================
  // Merge register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (advance) begin
      merge_valid <= offset_valid;
    end
  end

  logic merge_clk;

  plc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance && offset_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_op      <= offset_record.op;
    merge_tile    <= offset_record.tile;
    merge_encoder <= offset_encoder;
    merge_words   <= SHIFTED_W'(code) << offset_in;
    merge_loop    <= merge_valid && merge_tile == offset_record.tile;
    if (is_clear) begin
      merge_offset   <= 6'd0;
      merge_complete <= 2'd0;
      merge_writes   <= 2'd0;
      merge_state    <= '{overflowed: 1'b0, pointer: head_pointer, partial: 64'd0};
    end else begin
      merge_offset   <= bit_sum[5:0];
      merge_complete <= bit_sum[7:6];
      merge_writes   <= bit_sum[7:6] + 2'(is_flush && bit_sum[5:0] != 6'd0);
      merge_state    <= offset_merge_fix ? writeback_merge : offset_merge;
    end
  end

endmodule
