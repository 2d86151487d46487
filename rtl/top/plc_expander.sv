// ============================================================================
// plc_expander.sv : binner input buffer and window expander
// ============================================================================

module plc_expander
  import plc_pkg::*;
#(
  parameter int LANES = 8,
  parameter int WIN_A = 4,
  parameter int WIN_B = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  // Binner port
  input  logic                   bin_valid,
  output logic                   bin_ready,
  input  logic [31:0]            bin_prim_id,
  input  logic [31:0]            bin_vtx0,
  input  logic [31:0]            bin_vtx1,
  input  logic [31:0]            bin_vtx2,
  input  logic [31:0]            bin_rect,
  input  logic                   intake_open,

  // Record credits and commands
  input  logic [LANES-1:0]       lane_has_credit,
  input  logic                   cmd_issue,
  input  logic [1:0]             cmd_op,
  output logic [LANES-1:0]       issued,

  // Spine root register
  output logic [LANES-1:0]       root_valid,
  output logic [LANES-1:0][7:0]  root_tile,
  output logic [1:0]             root_op,
  output logic [127:0]           root_payload,

  // Events and state
  output logic                   prim_accepted,
  output logic [3:0]             records_issued,
  output logic [3:0]             tiles_clipped,
  output logic                   intake_idle
);

  // --------------------------------------------------------------------------
  // Rectangle in window coordinates
  // --------------------------------------------------------------------------

  // Compare results of a window index against the rectangle's last window,
  // for the index itself and the next one. The walk keeps them in registers
  // so the window decision starts from flops.
  typedef struct packed {
    logic below;
    logic at;
    logic next_below;
    logic next_at;
    logic in_grid;
    logic next_in_grid;
  } edge_t;

  function automatic edge_t edge_of(input logic [8:0] index, input logic [7:0] last);
    edge_t result;
    logic [8:0] next;
    next                = index + 9'd1;
    result.below       = index < {1'b0, last};
    result.at           = index == {1'b0, last};
    result.next_below  = next < {1'b0, last};
    result.next_at      = next == {1'b0, last};
    result.in_grid      = index < 9'd16;
    result.next_in_grid = next < 9'd16;
    return result;
  endfunction

  // Corners are kept as a window index and a position inside the window,
  // so a step of one window never needs a division.
  typedef struct packed {
    logic [127:0] payload;
    logic         x_empty;
    logic         y_empty;
    logic [7:0]   x_first;
    logic [7:0]   x_last;
    logic [7:0]   y_first;
    logic [7:0]   y_last;
    logic [6:0]   x_carry;
    logic [6:0]   x_fit;
    logic [6:0]   y_carry;
    logic [6:0]   y_fit;
    logic         x_wide;
    logic         y_wide;
    edge_t        x_start;
    edge_t        y_start;
  } prim_t;

  prim_t      in_prim;
  logic [7:0] in_x_first;
  logic [7:0] in_x_last;
  logic [7:0] in_y_first;
  logic [7:0] in_y_last;
  logic [2:0] in_x_min_pos;
  logic [2:0] in_x_max_pos;
  logic [2:0] in_y_min_pos;
  logic [2:0] in_y_max_pos;

  assign in_prim.payload = {bin_vtx2, bin_vtx1, bin_vtx0, bin_prim_id};
  assign in_prim.x_empty = bin_rect[7:0] > bin_rect[23:16];
  assign in_prim.y_empty = bin_rect[15:8] > bin_rect[31:24];
  assign in_x_first      = 8'(bin_rect[7:0] / WIN_A);
  assign in_x_last       = 8'(bin_rect[23:16] / WIN_A);
  assign in_y_first      = 8'(bin_rect[15:8] / WIN_B);
  assign in_y_last       = 8'(bin_rect[31:24] / WIN_B);
  assign in_prim.x_first = in_x_first;
  assign in_prim.x_last  = in_x_last;
  assign in_prim.y_first = in_y_first;
  assign in_prim.y_last  = in_y_last;
  assign in_x_min_pos    = 3'(bin_rect[7:0] % WIN_A);
  assign in_x_max_pos    = 3'(bin_rect[23:16] % WIN_A);
  assign in_y_min_pos    = 3'(bin_rect[15:8] % WIN_B);
  assign in_y_max_pos    = 3'(bin_rect[31:24] % WIN_B);

  // Columns left of the start take their tile from the next window
  for (genvar column = 0; column < 7; column++) begin : g_column
    assign in_prim.x_carry[column] = 3'(column) < in_x_min_pos;
    assign in_prim.x_fit[column]   = 3'(column) <= in_x_max_pos;
    assign in_prim.y_carry[column] = 3'(column) < in_y_min_pos;
    assign in_prim.y_fit[column]   = 3'(column) <= in_y_max_pos;
  end

  assign in_prim.x_wide  = in_x_min_pos <= in_x_max_pos;
  assign in_prim.y_wide  = in_y_min_pos <= in_y_max_pos;
  assign in_prim.x_start = edge_of({1'b0, in_x_first}, in_x_last);
  assign in_prim.y_start = edge_of({1'b0, in_y_first}, in_y_last);

  // --------------------------------------------------------------------------
  // Two-entry input buffer
  // --------------------------------------------------------------------------

  logic  head_valid;
  prim_t head;
  logic  spare_valid;
  prim_t spare;
  logic  transfer;
  logic  pop;
  logic  head_free;
  logic  head_load;
  prim_t head_next;
  logic  head_valid_next;
  logic  spare_valid_next;

  assign transfer  = bin_valid & bin_ready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (spare_valid | transfer);
  assign head_next = spare_valid ? spare : in_prim;

  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (head_free) begin
      head_valid_next  = spare_valid | transfer;
      spare_valid_next = spare_valid & transfer;
    end else if (transfer) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      bin_ready   <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      bin_ready   <= intake_open & ~(head_valid_next & spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_next;
    end
    if (transfer & (spare_valid | ~head_free)) begin
      spare <= in_prim;
    end
  end

  // --------------------------------------------------------------------------
  // Window walk
  // --------------------------------------------------------------------------

  logic [7:0] walk_x;
  logic [7:0] walk_y;
  logic [8:0] walk_x_next;
  logic [8:0] walk_y_next;
  edge_t      x_edge;
  edge_t      y_edge;
  logic       more_x;
  logic       more_y;
  logic       advance;
  logic       stall;

  assign walk_x_next = {1'b0, walk_x} + 9'd1;
  assign walk_y_next = {1'b0, walk_y} + 9'd1;

  // The next window along x or y still starts inside the rectangle. An
  // empty range along x already stops the walk along x, so each direction
  // is gated by the other's flag alone, which keeps the OR of the two
  // compares off the binner input path.
  assign more_x = ~head.y_empty & (x_edge.next_below | (x_edge.next_at & head.x_wide));
  assign more_y = ~head.x_empty & (y_edge.next_below | (y_edge.next_at & head.y_wide));

  assign advance = head_valid & ~stall;
  assign pop     = advance & ~more_x & ~more_y;

  always_ff @(posedge clk) begin
    if (head_load) begin
      walk_x <= head_next.x_first;
      walk_y <= head_next.y_first;
      x_edge <= head_next.x_start;
      y_edge <= head_next.y_start;
    end else if (advance) begin
      if (more_x) begin
        walk_x <= walk_x_next[7:0];
        x_edge <= edge_of(walk_x_next, head.x_last);
      end else begin
        walk_x <= head.x_first;
        x_edge <= head.x_start;
        walk_y <= walk_y_next[7:0];
        y_edge <= edge_of(walk_y_next, head.y_last);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tiles of the window, one per lane
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      tile_valid;
  logic [LANES-1:0]      tile_clipped;
  logic [LANES-1:0][7:0] tile_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tile

    localparam int COLUMN = lane % WIN_A;
    localparam int ROW    = lane / WIN_A;

    logic       x_carry;
    logic       y_carry;
    logic       in_x;
    logic       in_y;
    logic       in_grid;
    logic [3:0] x_index;
    logic [3:0] y_index;

    assign x_carry = head.x_carry[COLUMN];
    assign y_carry = head.y_carry[ROW];

    assign in_x = x_carry ? (x_edge.next_below | (x_edge.next_at & head.x_fit[COLUMN]))
                          : (x_edge.below | (x_edge.at & head.x_fit[COLUMN]));
    assign in_y = y_carry ? (y_edge.next_below | (y_edge.next_at & head.y_fit[ROW]))
                          : (y_edge.below | (y_edge.at & head.y_fit[ROW]));

    assign in_grid = (x_carry ? x_edge.next_in_grid : x_edge.in_grid)
                   & (y_carry ? y_edge.next_in_grid : y_edge.in_grid);

    assign x_index = x_carry ? walk_x_next[3:0] : walk_x[3:0];
    assign y_index = y_carry ? walk_y_next[3:0] : walk_y[3:0];

    assign tile_valid[lane]   = head_valid & in_x & in_y & in_grid;
    assign tile_clipped[lane] = head_valid & in_x & in_y & ~in_grid;
    assign tile_index[lane]   = {y_index, x_index};

  end

  assign stall = |(tile_valid & ~lane_has_credit);

  // --------------------------------------------------------------------------
  // Spine root register
  // --------------------------------------------------------------------------

  assign issued = cmd_issue ? {LANES{1'b1}} : (tile_valid & {LANES{advance}});

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= '0;
    end else begin
      root_valid <= issued;
    end
  end

  // Payload and tiles load every cycle; only the valid bits are qualified.
  always_ff @(posedge clk) begin
    root_tile    <= tile_index;
    root_op      <= cmd_issue ? cmd_op : OP_RECORD;
    root_payload <= head.payload;
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_comb begin
    records_issued = '0;
    tiles_clipped  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      records_issued = records_issued + 4'(tile_valid[lane] & advance);
      tiles_clipped  = tiles_clipped + 4'(tile_clipped[lane] & advance);
    end
  end

  assign prim_accepted = transfer;
  assign intake_idle   = ~head_valid & ~spare_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks wait for the first edge with rst asserted. The flag takes its
  // start value from the declaration, which a random start state does not
  // overwrite, and synthesis removes it because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(cmd_issue && head_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(transfer && head_valid && spare_valid));

endmodule
