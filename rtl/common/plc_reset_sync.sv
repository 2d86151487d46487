// ============================================================================
// plc_reset_sync.sv : two-stage reset synchroniser
// ============================================================================

module plc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic async_reset_n,
  input  logic release_ok,
  output logic reset_n
);

  if (ASYNC_ASSERT) begin : g_async

    logic stage1_n;
    logic stage2_d;

    // Kit cells with asynchronous set and reset, placed by hand because no
    // scan flop has one. Stage 1 is cleared and stage 2 set, so the QN
    // outputs chain without inverters and reset_n is low at once.
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
      .CLK    (clk),
      .D      (release_ok),
      .SETN   (1'b1),
      .RESETN (async_reset_n),
      .QN     (stage1_n)
    );

    // Release only after release_ok was seen at two edges in a row. After a
    // short pulse on async_reset_n, release_ok can still be high at one
    // edge before the reset that it reports has taken effect.
    assign stage2_d = stage1_n | ~release_ok;

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
      .CLK    (clk),
      .D      (stage2_d),
      .SETN   (async_reset_n),
      .RESETN (1'b1),
      .QN     (reset_n)
    );

  end else begin : g_sync

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
      stage1 <= async_reset_n & release_ok;
      stage2 <= stage1;
    end

    assign reset_n = stage2;

  end

endmodule
