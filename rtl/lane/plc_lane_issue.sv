// ============================================================================
// plc_lane_issue.sv : command walk, tile-state read and forward selects
// ============================================================================

module plc_lane_issue
  import plc_pkg::*;
  import plc_lane_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          advance,

  input  logic          fifo_not_empty,
  input  record_t       fifo_head,
  output logic          fifo_pop,
  output logic          clear_taken,
  output logic          walk_active,

  // Stages ahead, for the forwarding compare
  input  logic          encode_valid,
  input  logic [7:0]    encode_tile,
  input  logic          offset_valid,
  input  logic [7:0]    offset_tile,
  input  logic          merge_valid,
  input  logic [7:0]    merge_tile,
  input  logic          writeback_valid,
  input  logic [7:0]    writeback_tile,

  output logic          state_read,
  output logic [7:0]    state_read_tile,

  output logic          issue_valid,

  output logic          read_valid,
  output record_t       read_record,
  output record_extra_t read_extra,
  output logic [4:0]    read_encoder_select,
  output logic [3:0]    read_offset_select,
  output logic [2:0]    read_merge_select
);

  logic [1:0] walk_op;
  logic [7:0] walk_tile;
  logic       head_is_command;
  logic       load_valid;
  record_t    load_record;
  record_t    issue_record;

  // ==========================================================================
  // Issue register
  // ==========================================================================

  assign head_is_command = fifo_head.op == OP_CLEAR || fifo_head.op == OP_FLUSH;
  assign fifo_pop        = advance && !walk_active && fifo_not_empty;
  assign clear_taken     = fifo_pop && fifo_head.op == OP_CLEAR;

  // A command becomes 256 tile steps, tile 0 straight from the FIFO head
  always_comb begin
    load_record = fifo_head;
    load_valid  = fifo_pop && fifo_head.op != 2'd3;
    if (walk_active) begin
      load_record.op   = walk_op;
      load_record.tile = walk_tile;
      load_valid       = 1'b1;
    end else if (head_is_command) begin
      load_record.tile = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      walk_active <= 1'b0;
    end else if (advance) begin
      issue_valid <= load_valid;
      if (walk_active) begin
        walk_active <= walk_tile != 8'hFF;
      end else begin
        walk_active <= fifo_pop && head_is_command;
      end
    end
  end

  logic issue_clk;

  plc_clock_gate u_clock_gate_issue (
    .clk         (clk),
    .enable      (advance && load_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // The macro address has a register of its own, so that the eight address
  // pins do not load the forward compares.
  always_ff @(posedge issue_clk) begin
    issue_record    <= load_record;
    state_read_tile <= load_record.tile;
    if (walk_active) begin
      walk_tile <= walk_tile + 8'd1;
    end else begin
      walk_op   <= fifo_head.op;
      walk_tile <= 8'd1;
    end
  end

  // ==========================================================================
  // Tile-state read
  // ==========================================================================

  // Read only on an advancing edge. The read stage keeps its own copy of the
  // row while the record waits there, because the macros hold read data for
  // one cycle only.
  assign state_read = advance && issue_valid && issue_record.op != OP_CLEAR;

  // ==========================================================================
  // Forward selects for the read stage
  // ==========================================================================

  // The records now two to five places ahead sit one place further on when
  // this record reaches the read stage.
  logic match_encode;
  logic match_offset;
  logic match_merge;
  logic match_writeback;

  assign match_encode    = encode_valid && encode_tile == issue_record.tile;
  assign match_offset    = offset_valid && offset_tile == issue_record.tile;
  assign match_merge     = merge_valid && merge_tile == issue_record.tile;
  assign match_writeback = writeback_valid && writeback_tile == issue_record.tile;

  logic [4:0]    encoder_select;
  logic [3:0]    offset_select;
  logic [2:0]    merge_select;
  record_extra_t extra;

  always_comb begin
    encoder_select    = 5'b10000;
    if (match_writeback) encoder_select = 5'b01000;
    if (match_merge)     encoder_select = 5'b00100;
    if (match_offset)    encoder_select = 5'b00010;
    if (match_encode)    encoder_select = 5'b00001;

    offset_select     = 4'b1000;
    if (match_writeback) offset_select = 4'b0100;
    if (match_merge)     offset_select = 4'b0010;
    if (match_offset)    offset_select = 4'b0001;

    merge_select      = 3'b100;
    if (match_writeback) merge_select = 3'b010;
    if (match_merge)     merge_select = 3'b001;
  end

  // Record terms
  assign extra.prim_id_minus_one  = issue_record.prim_id - 32'd1;
  assign extra.vtx2_minus_one     = issue_record.vtx2 - 32'd1;
  assign extra.vtx1_in_vtx0_block = issue_record.vtx1[31:8] == issue_record.vtx0[31:8];
  assign extra.vtx2_in_vtx1_block = issue_record.vtx2[31:8] == issue_record.vtx1[31:8];

  // ==========================================================================
  // Read register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue_valid;
    end
  end

  logic read_clk;

  plc_clock_gate u_clock_gate_read (
    .clk         (clk),
    .enable      (advance && issue_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_record         <= issue_record;
    read_extra          <= extra;
    read_encoder_select <= encoder_select;
    read_offset_select  <= offset_select;
    read_merge_select   <= merge_select;
  end

endmodule
