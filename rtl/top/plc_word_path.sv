// ============================================================================
// plc_word_path.sv : one lane's word bus from its port to the north end
// ============================================================================

module plc_word_path
  import plc_pkg::*;
#(
  parameter int HOPS = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     lane_valid,
  input  logic [ADDR_W+WORD_W-1:0] lane_word,
  output logic                     out_valid,
  output logic [ADDR_W+WORD_W-1:0] out_word
);

  localparam int WIDTH = ADDR_W + WORD_W;

  logic             stage_valid [HOPS+1];
  logic [WIDTH-1:0] stage_word  [HOPS+1];

  // Capture at the lane port
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_word[0] <= lane_word;
  end

  // One register a row toward the north end
  for (genvar hop = 1; hop <= HOPS; hop++) begin : g_hop

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[hop] <= 1'b0;
      end else begin
        stage_valid[hop] <= stage_valid[hop-1];
      end
    end

    plc_gated_reg #(
      .WIDTH (WIDTH)
    ) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[hop-1]),
      .d       (stage_word[hop-1]),
      .q       (stage_word[hop])
    );

  end

  assign out_valid = stage_valid[HOPS];
  assign out_word  = stage_word[HOPS];

endmodule
