// ============================================================================
// plc_lane_pkg.sv : lane record, tile-state and code types
// ============================================================================

package plc_lane_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  function automatic int ceil_log2(input int value);
    int width;
    width = 0;
    while ((1 << width) < value) begin
      width++;
    end
    return width;
  endfunction

  localparam int TILES          = 256;
  localparam int DICT_ENTRIES   = 32;
  localparam int WORD_QUEUE     = 64;
  localparam int CODE_W         = 141;
  localparam int SHIFTED_W      = CODE_W + 63;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  tile;
    logic [31:0] prim_id;
    logic [31:0] vtx0;
    logic [31:0] vtx1;
    logic [31:0] vtx2;
  } record_t;

  // Terms of the record alone, taken before the encoder
  typedef struct packed {
    logic [31:0] prim_id_minus_one;
    logic [31:0] vtx2_minus_one;
    logic        vtx1_in_vtx0_block;
    logic        vtx2_in_vtx1_block;
  } record_extra_t;

  // Record against the encoder fields carried from the read stage
  typedef struct packed {
    logic id_next;
    logic strip_a;
    logic strip_b;
    logic vtx2_next;
    logic vtx0_in_base;
    logic vtx2_in_base;
  } encoder_match_t;

  // ==========================================================================
  // Tile state
  // ==========================================================================

  typedef struct packed {
    logic [31:0] last_id;
    logic [31:0] strip_a;
    logic [31:0] strip_b;
    logic [23:0] base;
  } encoder_state_t;

  typedef struct packed {
    logic        overflowed;
    logic [41:0] pointer;
    logic [63:0] partial;
  } merge_state_t;

  typedef struct packed {
    encoder_state_t encoder;
    logic [5:0]     offset;
    merge_state_t   merge;
  } tile_state_t;

  localparam encoder_state_t ENCODER_CLEAR = '{
    last_id: 32'hFFFF_FFFF,
    strip_a: 32'd0,
    strip_b: 32'd0,
    base:    24'd0
  };

  // ==========================================================================
  // Codes
  // ==========================================================================

  typedef enum logic [2:0] {
    KIND_NONE    = 3'd0,
    KIND_RUN     = 3'd1,
    KIND_STRIP   = 3'd2,
    KIND_DICT    = 3'd3,
    KIND_LITERAL = 3'd4,
    KIND_END     = 3'd5
  } code_kind_t;

  // Field positions, one-hot, lowest position in bit 0
  typedef struct packed {
    code_kind_t  kind;
    logic [2:0]  id_at;
    logic [1:0]  vtx0_at;
    logic [3:0]  vtx1_at;
    logic [9:0]  vtx2_at;
    logic        id_full;
    logic        vtx0_full;
    logic        vtx1_full;
    logic        vtx2_full;
    logic [4:0]  slot;
    logic [7:0]  length;
  } code_info_t;

  // Fields as they are appended: flag bit first, then the value
  typedef struct packed {
    logic [32:0] id;
    logic [32:0] vtx0;
    logic [32:0] vtx1;
    logic [32:0] vtx2;
  } code_fields_t;

endpackage
