// ============================================================================
// plc_lane_state.sv : tile-state store, two banks of four macros
// ============================================================================

module plc_lane_state
  import plc_lane_pkg::*;
(
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_tile,
  output tile_state_t read_state,

  input  logic        write_enable,
  input  logic [7:0]  write_tile,
  input  tile_state_t write_state
);

  // ==========================================================================
  // Row layout
  // ==========================================================================

  // Macro 0: strip_a, last_id. Macro 1: overflowed, offset, base, strip_b.
  // Macro 2: partial word. Macro 3: pointer.
  logic [3:0][63:0] write_row;
  logic [3:0][63:0] read_row [2];
  logic [3:0][63:0] selected_row;
  logic             read_bank;

  assign write_row[0] = {write_state.encoder.strip_a, write_state.encoder.last_id};
  assign write_row[1] = {1'b0, write_state.merge.overflowed, write_state.offset,
                         write_state.encoder.base, write_state.encoder.strip_b};
  assign write_row[2] = write_state.merge.partial;
  assign write_row[3] = {22'd0, write_state.merge.pointer};

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar column = 0; column < 4; column++) begin : g_macro
      plc_sram_128x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable && read_tile[7] == bank[0]),
        .read_address  (read_tile[6:0]),
        .read_data     (read_row[bank][column]),
        .write_enable  (write_enable && write_tile[7] == bank[0]),
        .write_address (write_tile[6:0]),
        .write_data    (write_row[column])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_tile[7];
    end
  end

  assign selected_row = read_bank ? read_row[1] : read_row[0];

  assign read_state.encoder.last_id  = selected_row[0][31:0];
  assign read_state.encoder.strip_a  = selected_row[0][63:32];
  assign read_state.encoder.strip_b  = selected_row[1][31:0];
  assign read_state.encoder.base     = selected_row[1][55:32];
  assign read_state.offset           = selected_row[1][61:56];
  assign read_state.merge.overflowed = selected_row[1][62];
  assign read_state.merge.partial    = selected_row[2];
  assign read_state.merge.pointer    = selected_row[3][41:0];

endmodule
