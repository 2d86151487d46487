// ============================================================================
// plc_tb_probe.sv : lane input-register latency, seen inside the block
// ============================================================================

`timescale 1ns/1ps

// Sign-off's bench may not look inside dut, so this wrapper runs the same
// bench and watches every lane's input register from outside it. It fails
// the run when a lane's latency differs from the one that the bench derived
// at the ports.
module plc_tb_probe;

  plc_tb u_bench ();

  localparam logic [1:0] OP_RECORD = 2'd0;

  // ==========================================================================
  // Lane input registers
  // ==========================================================================

  logic [7:0]  captured;
  logic [1:0]  captured_op [8];
  logic [31:0] captured_id [8];

  assign captured[0]    = u_bench.dut.u_lane_0.in_valid;
  assign captured[1]    = u_bench.dut.u_lane_1.in_valid;
  assign captured[2]    = u_bench.dut.u_lane_2.in_valid;
  assign captured[3]    = u_bench.dut.u_lane_3.in_valid;
  assign captured[4]    = u_bench.dut.u_lane_4.in_valid;
  assign captured[5]    = u_bench.dut.u_lane_5.in_valid;
  assign captured[6]    = u_bench.dut.u_lane_6.in_valid;
  assign captured[7]    = u_bench.dut.u_lane_7.in_valid;

  assign captured_op[0] = u_bench.dut.u_lane_0.in_record.op;
  assign captured_op[1] = u_bench.dut.u_lane_1.in_record.op;
  assign captured_op[2] = u_bench.dut.u_lane_2.in_record.op;
  assign captured_op[3] = u_bench.dut.u_lane_3.in_record.op;
  assign captured_op[4] = u_bench.dut.u_lane_4.in_record.op;
  assign captured_op[5] = u_bench.dut.u_lane_5.in_record.op;
  assign captured_op[6] = u_bench.dut.u_lane_6.in_record.op;
  assign captured_op[7] = u_bench.dut.u_lane_7.in_record.op;

  assign captured_id[0] = u_bench.dut.u_lane_0.in_record.prim_id;
  assign captured_id[1] = u_bench.dut.u_lane_1.in_record.prim_id;
  assign captured_id[2] = u_bench.dut.u_lane_2.in_record.prim_id;
  assign captured_id[3] = u_bench.dut.u_lane_3.in_record.prim_id;
  assign captured_id[4] = u_bench.dut.u_lane_4.in_record.prim_id;
  assign captured_id[5] = u_bench.dut.u_lane_5.in_record.prim_id;
  assign captured_id[6] = u_bench.dut.u_lane_6.in_record.prim_id;
  assign captured_id[7] = u_bench.dut.u_lane_7.in_record.prim_id;

  // ==========================================================================
  // Transfers and captures
  // ==========================================================================

  // Everything is sampled before the edge, so a capture seen at edge k was
  // made at edge k - 1.
  int unsigned edges = 0;
  int          transfer_edge [logic [31:0]];
  int          latency [8] = '{default: -1};

  // +probe_skew=N moves every capture N edges later, as one more spine
  // stage would, so that the comparison can be seen to fail
  int          skew = 0;

  initial void'($value$plusargs("probe_skew=%d", skew));

  always @(posedge u_bench.clk) begin
    edges <= edges + 1;
    if (u_bench.bin_valid === 1'b1 && u_bench.bin_ready === 1'b1)
      transfer_edge[u_bench.bin_prim_id] = edges;
    for (int lane = 0; lane < 8; lane++)
      if (captured[lane] === 1'b1 && captured_op[lane] === OP_RECORD && latency[lane] < 0 &&
          transfer_edge.exists(captured_id[lane]))
        latency[lane] = edges - 1 - transfer_edge[captured_id[lane]] + skew;
  end

  // ==========================================================================
  // Comparison with the bench
  // ==========================================================================

  initial begin
    int farthest;
    wait (u_bench.latency_measured);
    farthest = -1;
    for (int lane = 0; lane < 8; lane++) begin
      $display("probe: u_lane_%0d (row %0d) captures its record %0d edges after the binner transfer, the ports give %0d",
               lane, lane / 2, latency[lane], u_bench.lane_latency[lane]);
      if (latency[lane] < 0 || latency[lane] != u_bench.lane_latency[lane]) begin
        $error("probe: u_lane_%0d input register latency %0d, but the bench derived %0d at the ports", lane,
               latency[lane], u_bench.lane_latency[lane]);
        u_bench.errors++;
      end
      if (latency[lane] > farthest)
        farthest = latency[lane];
    end
    $display("probe: farthest lane input register latency %0d edges, u_lane_4 %0d", farthest, latency[4]);
  end

endmodule
