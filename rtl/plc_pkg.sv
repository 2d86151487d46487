// ============================================================================
// plc_pkg.sv : shared constants of the list compressor
// ============================================================================

package plc_pkg;

  // Lane input FIFO and credits
  localparam int REC_FIFO_DEPTH   = 16;
  localparam int WORD_CREDITS     = 8;
  localparam int CHUNK_POOL_DEPTH = 4;

  // Record operations
  localparam logic [1:0] OP_RECORD = 2'd0;
  localparam logic [1:0] OP_CLEAR  = 2'd1;
  localparam logic [1:0] OP_FLUSH  = 2'd2;

  // Widths
  localparam int ADDR_W    = 42;
  localparam int WORD_W    = 64;
  localparam int TILE_W    = 8;
  localparam int LANE_SCAN = 4;

endpackage
