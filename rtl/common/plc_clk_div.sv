// ============================================================================
// plc_clk_div.sv : divide-by-two clock for the AXI4-Lite registers
// ============================================================================

module plc_clk_div (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic div_clk,
  output logic edge_next
);

  logic toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // The gate passes every second rising edge of clk, so div_clk rises
  // with clk and no clock mux is needed. In shift mode scan_en opens it.
  plc_clock_gate u_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (div_clk)
  );

  assign edge_next = toggle;

endmodule
