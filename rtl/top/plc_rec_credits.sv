// ============================================================================
// plc_rec_credits.sv : record credit counters, one per lane
// ============================================================================

module plc_rec_credits
  import plc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] issued,
  input  logic [LANES-1:0] returned,
  output logic [LANES-1:0] has_credit,
  output logic             all_home
);

  function automatic int width_of(input int value);
    int width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_W = width_of(REC_FIFO_DEPTH);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(REC_FIFO_DEPTH);

  logic [LANES-1:0][COUNT_W-1:0] count;
  logic [LANES-1:0]              home;

  // The checks wait for the first edge with rst asserted. The flag takes its
  // start value from the declaration, which a random start state does not
  // overwrite, and synthesis removes it because only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Both sums are ready early; the late issue decision only selects one
    logic [COUNT_W-1:0] count_kept;
    logic [COUNT_W-1:0] count_used;

    assign count_kept = count[lane] + COUNT_W'(returned[lane]);
    assign count_used = count_kept - 1'b1;

    always_ff @(posedge clk) begin
      if (rst) begin
        count[lane] <= FULL;
      end else begin
        count[lane] <= issued[lane] ? count_used : count_kept;
      end
    end

    assign has_credit[lane] = count[lane] != '0;
    assign home[lane]       = count[lane] == FULL;

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) count[lane] <= FULL);
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(issued[lane] && !has_credit[lane]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(returned[lane] && home[lane] && !issued[lane]));

  end

  assign all_home = &home;

endmodule
