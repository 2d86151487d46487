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
  input  logic [1:0]           offset_op,
  input  logic [7:0]           offset_tile,
  input  code_info_t           offset_code,
  input  code_fields_t         offset_fields,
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
  // Code assembly
  // ==========================================================================

  // Every field lands at one of a few fixed positions, chosen one-hot by the
  // encoder.
  function automatic logic [CODE_W-1:0] place(input logic [32:0] field, input int position);
    return CODE_W'(field) << position;
  endfunction

  logic [CODE_W-1:0] code;
  logic [CODE_W-1:0] header;
  logic [CODE_W-1:0] id_part;
  logic [CODE_W-1:0] vtx0_part;
  logic [CODE_W-1:0] vtx1_part;
  logic [CODE_W-1:0] vtx2_part;

  always_comb begin
    unique case (offset_code.kind)
      KIND_STRIP:   header = CODE_W'(2'b01);
      KIND_DICT:    header = CODE_W'(3'b011) | (CODE_W'(offset_code.slot) << 3);
      KIND_LITERAL: header = CODE_W'(4'b0111) | (CODE_W'(offset_code.slot) << 4);
      KIND_END:     header = CODE_W'(4'b1111);
      default:      header = '0;
    endcase

    id_part   = ({CODE_W{offset_code.id_at[0]}} & place(offset_fields.id, 2))
              | ({CODE_W{offset_code.id_at[1]}} & place(offset_fields.id, 8))
              | ({CODE_W{offset_code.id_at[2]}} & place(offset_fields.id, 9));

    vtx0_part = ({CODE_W{offset_code.vtx0_at[0]}} & place(offset_fields.vtx0, 10))
              | ({CODE_W{offset_code.vtx0_at[1]}} & place(offset_fields.vtx0, 42));

    vtx1_part = ({CODE_W{offset_code.vtx1_at[0]}} & place(offset_fields.vtx1, 19))
              | ({CODE_W{offset_code.vtx1_at[1]}} & place(offset_fields.vtx1, 43))
              | ({CODE_W{offset_code.vtx1_at[2]}} & place(offset_fields.vtx1, 51))
              | ({CODE_W{offset_code.vtx1_at[3]}} & place(offset_fields.vtx1, 75));

    vtx2_part = ({CODE_W{offset_code.vtx2_at[0]}} & place(offset_fields.vtx2, 3))
              | ({CODE_W{offset_code.vtx2_at[1]}} & place(offset_fields.vtx2, 9))
              | ({CODE_W{offset_code.vtx2_at[2]}} & place(offset_fields.vtx2, 28))
              | ({CODE_W{offset_code.vtx2_at[3]}} & place(offset_fields.vtx2, 35))
              | ({CODE_W{offset_code.vtx2_at[4]}} & place(offset_fields.vtx2, 41))
              | ({CODE_W{offset_code.vtx2_at[5]}} & place(offset_fields.vtx2, 52))
              | ({CODE_W{offset_code.vtx2_at[6]}} & place(offset_fields.vtx2, 60))
              | ({CODE_W{offset_code.vtx2_at[7]}} & place(offset_fields.vtx2, 76))
              | ({CODE_W{offset_code.vtx2_at[8]}} & place(offset_fields.vtx2, 84))
              | ({CODE_W{offset_code.vtx2_at[9]}} & place(offset_fields.vtx2, 108));

    code = header | id_part | vtx0_part | vtx1_part | vtx2_part;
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
  assign is_clear  = offset_op == OP_CLEAR;
  assign is_flush  = offset_op == OP_FLUSH;

  // ==========================================================================
  // Head pointer after CLEAR
  // ==========================================================================

  logic [41:0] head_pointer;

  assign head_pointer = head_base + ({34'd0, offset_tile} << chunk_log2);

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
    merge_op      <= offset_op;
    merge_tile    <= offset_tile;
    merge_encoder <= offset_encoder;
    merge_words   <= SHIFTED_W'(code) << offset_in;
    merge_loop    <= merge_valid && merge_tile == offset_tile;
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
