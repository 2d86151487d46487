// ============================================================================
// plc_record_station.sv : spine station register for the record bus
// ============================================================================

module plc_record_station #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      in_valid,
  input  logic [LANES-1:0][7:0] in_tile,
  input  logic [1:0]            in_op,
  input  logic [127:0]          in_payload,
  output logic [LANES-1:0]      out_valid,
  output logic [LANES-1:0][7:0] out_tile,
  output logic [1:0]            out_op,
  output logic [127:0]          out_payload
);

  localparam int DATA_W = LANES * 8 + 2 + 128;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Idle windows leave the payload register unclocked
  plc_gated_reg #(
    .WIDTH (DATA_W)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|in_valid),
    .d       ({in_tile, in_op, in_payload}),
    .q       ({out_tile, out_op, out_payload})
  );

endmodule
