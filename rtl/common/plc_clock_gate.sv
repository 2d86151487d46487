// ============================================================================
// plc_clock_gate.sv : integrated clock gate with test enable
// ============================================================================

module plc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's latch-based gate is instantiated directly, so that simulation
  // and timing see the same latch behaviour as the netlist.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
