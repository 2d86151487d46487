// ============================================================================
// plc_lane_forward.sv : read stage, tile state forwarded from newer writes
// ============================================================================

module plc_lane_forward
  import plc_lane_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           advance,

  input  logic           read_valid,
  input  record_t        read_record,
  input  record_extra_t  read_extra,
  input  logic [4:0]     read_encoder_select,
  input  logic [3:0]     read_offset_select,
  input  logic [2:0]     read_merge_select,
  input  logic           dictionary_hit,
  input  logic [4:0]     dictionary_slot,

  // Sources, newest first
  input  encoder_state_t offset_encoder,
  input  encoder_state_t merge_encoder,
  input  logic [5:0]     merge_offset,
  input  tile_state_t    writeback_state,
  input  tile_state_t    history_state,
  input  tile_state_t    ram_state,

  // Stages ahead, for the encoder's selects
  input  logic           offset_valid,
  input  logic [7:0]     offset_tile,
  input  logic           merge_valid,
  input  logic [7:0]     merge_tile,

  output logic           encode_valid,
  output record_t        encode_record,
  output record_extra_t  encode_extra,
  output tile_state_t    encode_state,
  output encoder_match_t encode_match,
  output logic           encode_dictionary_hit,
  output logic [4:0]     encode_dictionary_slot,
  output logic           encode_same_pair,
  output logic           encode_loop,
  output logic           encode_offset_fix,
  output logic           encode_merge_fix
);

  tile_state_t state;

  // ==========================================================================
  // Read hold
  // ==========================================================================

  // The macros drive read data for the one cycle after a read only. When the
  // record stalls in this stage the state is copied at the end of that cycle,
  // and the copy stands in for the macros until the record moves on.
  logic        advanced;
  tile_state_t held_state;
  tile_state_t stored_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= advance;
    end
  end

  logic hold_clk;

  plc_clock_gate u_clock_gate_hold (
    .clk         (clk),
    .enable      (advanced && read_valid && !advance),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_state <= ram_state;
  end

  assign stored_state = advanced ? ram_state : held_state;

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  always_comb begin
    state.encoder = ({120{read_encoder_select[0]}} & offset_encoder)
                  | ({120{read_encoder_select[1]}} & merge_encoder)
                  | ({120{read_encoder_select[2]}} & writeback_state.encoder)
                  | ({120{read_encoder_select[3]}} & history_state.encoder)
                  | ({120{read_encoder_select[4]}} & stored_state.encoder);

    state.offset  = ({6{read_offset_select[0]}} & merge_offset)
                  | ({6{read_offset_select[1]}} & writeback_state.offset)
                  | ({6{read_offset_select[2]}} & history_state.offset)
                  | ({6{read_offset_select[3]}} & stored_state.offset);

    state.merge   = ({107{read_merge_select[0]}} & writeback_state.merge)
                  | ({107{read_merge_select[1]}} & history_state.merge)
                  | ({107{read_merge_select[2]}} & stored_state.merge);
  end

  // ==========================================================================
  // Encoder compares
  // ==========================================================================

  // The encoder fields are final here except for the record one place
  // ahead, so the compares are taken now and the encoder only chooses.
  encoder_match_t match;

  assign match.id_next      = read_extra.prim_id_minus_one == state.encoder.last_id;
  assign match.strip_a      = read_record.vtx0 == state.encoder.strip_a;
  assign match.strip_b      = read_record.vtx1 == state.encoder.strip_b;
  assign match.vtx2_next    = read_extra.vtx2_minus_one == state.encoder.strip_b;
  assign match.vtx0_in_base = read_record.vtx0[31:8] == state.encoder.base;
  assign match.vtx2_in_base = read_record.vtx2[31:8] == state.encoder.base;

  // ==========================================================================
  // Encode register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
    end else if (advance) begin
      encode_valid <= read_valid;
    end
  end

  logic encode_clk;

  plc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance && read_valid),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    encode_record     <= read_record;
    encode_extra      <= read_extra;
    encode_state      <= state;
    encode_match      <= match;
    encode_dictionary_hit  <= dictionary_hit;
    encode_dictionary_slot <= dictionary_slot;
    encode_same_pair  <= encode_valid && encode_record.tile == read_record.tile
                      && encode_record.vtx0 == read_record.vtx0
                      && encode_record.vtx1 == read_record.vtx1;
    encode_loop       <= encode_valid && encode_record.tile == read_record.tile;
    encode_offset_fix <= offset_valid && offset_tile == read_record.tile;
    encode_merge_fix  <= merge_valid && merge_tile == read_record.tile;
  end

endmodule
