// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.v : simulation model of the kit's set/reset flop
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK,
  input      SETN,
  input      RESETN
);

  // SETN low forces Q to 1 and wins over RESETN, as the Liberty view says
  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
