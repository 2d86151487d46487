// ============================================================================
// plc_lane_dictionary.sv : 32-entry strip-pair dictionary tagged by tile
// ============================================================================

module plc_lane_dictionary
  import plc_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  lookup_tile,
  input  logic [31:0] lookup_vtx0,
  input  logic [31:0] lookup_vtx1,
  output logic        hit,
  output logic [4:0]  hit_slot,

  input  logic        insert,
  input  logic [7:0]  insert_tile,
  input  logic [31:0] insert_vtx0,
  input  logic [31:0] insert_vtx1,
  output logic [4:0]  fill_slot,
  input  logic        clear
);

  logic [DICT_ENTRIES-1:0] valid;
  logic [DICT_ENTRIES-1:0] match;

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < DICT_ENTRIES; i++) begin : g_entry
    logic entry_clk;

    plc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (insert && fill_slot == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]  tag;
    logic [31:0] vtx0;
    logic [31:0] vtx1;

    always_ff @(posedge entry_clk) begin
      tag  <= insert_tile;
      vtx0 <= insert_vtx0;
      vtx1 <= insert_vtx1;
    end

    assign match[i] = valid[i] && tag == lookup_tile
                   && vtx0 == lookup_vtx0 && vtx1 == lookup_vtx1;
  end

  // ==========================================================================
  // Valid bits and fill pointer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid     <= '0;
      fill_slot <= '0;
    end else if (insert) begin
      valid[fill_slot] <= 1'b1;
      fill_slot        <= fill_slot + 5'd1;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // A pair is inserted only after a miss, so at most one entry matches and
  // the slot is the OR of the matching indices. The lookup is one stage
  // ahead of the insertion, and the encoder corrects it for the record
  // between them.
  always_comb begin
    hit_slot = '0;
    for (int i = 0; i < DICT_ENTRIES; i++) begin
      hit_slot |= match[i] ? 5'(i) : 5'd0;
    end
  end

  assign hit = |match;

  // The checks wait for the first edge with rst_n asserted. The flag takes its
  // start value from the declaration, which a random start state does not
  // overwrite, and synthesis removes it because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_one_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(match));

endmodule
