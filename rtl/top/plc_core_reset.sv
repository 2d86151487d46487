// ============================================================================
// plc_core_reset.sv : core reset synchroniser, stretcher and spine pipeline
// ============================================================================

module plc_core_reset #(
  parameter int ROWS    = 4,
  parameter int STRETCH = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic [ROWS-1:0] row_rst_n,
  output logic            south_rst,
  output logic            north_rst,
  output logic            core_ready
);

  // --------------------------------------------------------------------------
  // Synchronise and stretch
  // --------------------------------------------------------------------------

  logic       sync_rst_n;
  logic [4:0] stretch_count;
  logic       stretched_n;

  plc_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .release_ok    (1'b1),
    .reset_n       (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      stretch_count <= '0;
      stretched_n   <= 1'b0;
    end else begin
      if (stretch_count != 5'(STRETCH)) begin
        stretch_count <= stretch_count + 1'b1;
      end
      stretched_n <= stretch_count == 5'(STRETCH);
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline up the spine
  // --------------------------------------------------------------------------

  // Row k's lanes take rst_n k cycles after the stretched reset and register
  // it once more inside, so their logic leaves reset k+1 cycles after it. The
  // top's own logic uses copies delayed to match the farthest row, so it
  // leaves reset in the same cycle as those lanes. The south and north copies
  // are equal by design and must not be merged, because they are placed
  // apart. Every stage is cleared by the synchronised reset itself, so the
  // whole pipeline is asserted one edge after it and never shifts power-up
  // unknowns to the lanes.
  logic [ROWS-1:0] row_chain_n;
  logic [ROWS-1:0] south_chain_n;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      row_chain_n   <= '0;
      south_chain_n <= '0;
    end else begin
      row_chain_n   <= {row_chain_n[ROWS-2:0], stretched_n};
      south_chain_n <= {south_chain_n[ROWS-2:0], stretched_n};
    end
  end

  assign row_rst_n  = {row_chain_n[ROWS-2:0], stretched_n};
  assign north_rst  = ~row_chain_n[ROWS-1];
  assign south_rst  = ~south_chain_n[ROWS-1];
  assign core_ready = south_chain_n[ROWS-1];

endmodule
