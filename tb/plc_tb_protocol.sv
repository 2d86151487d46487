// ============================================================================
// plc_tb_protocol.sv : port protocol and reset checkers
// ============================================================================

`timescale 1ns/1ps

module plc_tb_protocol (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        frame_allowed,
  input  logic        bin_valid,
  input  logic        bin_ready,
  input  logic [3:0]  wr_valid,
  input  logic [3:0]  wr_ready,
  input  logic [41:0] wr_addr [4],
  input  logic [63:0] wr_data [4],
  input  logic        axil_aclk,
  input  logic        axil_aresetn,
  input  logic        axil_awvalid,
  input  logic        axil_awready,
  input  logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic        axil_rvalid,
  input  logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_irq,
  output int          errors
);

  // Edges after rst_n is sampled low before bin_ready and the write ports
  // must be quiet. No figure is specified, so the bench allows for a
  // two-flop synchroniser and a registered stretcher ahead of the outputs.
  localparam int RESET_GRACE = 5;

  // Shortest core reset seen at the ports, from the stretch alone
  localparam int CORE_RESET_MIN = 16;

  int          core_low_edges;
  int          core_high_edges;
  bit          core_reset_seen;
  bit          started;
  bit          reset_done;
  logic        aresetn_prev;
  logic [3:0]  held;
  logic [41:0] held_addr [4];
  logic [63:0] held_data [4];
  int          writes_open;
  int          reads_open;
  logic        b_held;
  logic        r_held;
  logic [1:0]  b_held_resp;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;

  initial begin
    errors          = 0;
    core_low_edges  = 0;
    core_high_edges = 0;
    core_reset_seen = 0;
    started         = 0;
    reset_done      = 0;
    aresetn_prev    = 0;
    held            = '0;
    writes_open     = 0;
    reads_open      = 0;
    b_held          = 0;
    r_held          = 0;
    b_held_resp     = '0;
    r_held_resp     = '0;
    r_held_data     = '0;
    for (int port = 0; port < 4; port++) begin
      held_addr[port] = '0;
      held_data[port] = '0;
    end
  end

  function automatic void report(string text);
    errors++;
    $error("%0t: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Core clock: resets, binner and write ports
  // ==========================================================================

  always @(posedge clk) begin
    started = 1;

    // reset bookkeeping
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1;
    end else begin
      core_high_edges++;
    end

    // combined AXI4-Lite reset follows both inputs at once
    if ((rst_n !== 1'b1 || axil_rst_n !== 1'b1) && axil_aresetn !== 1'b0)
      report($sformatf("axil_aresetn is %b while a reset input is low", axil_aresetn));
    if (axil_aresetn === 1'b1 && aresetn_prev === 1'b0) begin
      if (core_reset_seen && (core_low_edges + core_high_edges < CORE_RESET_MIN || core_high_edges < 2))
        report($sformatf("axil_aresetn rose %0d cycles after rst_n fell and %0d after it rose, before the stretched core reset can end",
                         core_low_edges + core_high_edges, core_high_edges));
      if (core_reset_seen) begin
        core_reset_seen = 0;
        core_low_edges  = 0;
      end
      reset_done = 1;
    end
    aresetn_prev = axil_aresetn;

    // no transfer while the core is in reset
    if (core_reset_seen && core_low_edges + core_high_edges > RESET_GRACE) begin
      if (bin_ready !== 1'b0)
        report($sformatf("bin_ready is %b during a core reset", bin_ready));
      if (wr_valid !== 4'b0000)
        report($sformatf("wr_valid is %b during a core reset", wr_valid));
    end

    // no frame open, so no primitive may be taken
    if (!frame_allowed && !core_reset_seen && reset_done && bin_ready !== 1'b0)
      report("bin_ready is high while no frame is open");

    // known control outputs once the first reset has ended
    if ($isunknown(axil_aresetn))
      report("axil_aresetn is unknown");
    if (reset_done) begin
      if ($isunknown(bin_ready))
        report("bin_ready is unknown");
      if ($isunknown(wr_valid))
        report($sformatf("wr_valid is %b", wr_valid));
    end

    // write ports hold a word until it is taken
    for (int port = 0; port < 4; port++) begin
      if (wr_valid[port] === 1'b1 && ($isunknown(wr_addr[port]) || $isunknown(wr_data[port])))
        report($sformatf("wr%0d_addr or wr%0d_data unknown while valid", port, port));
      if (held[port] && !core_reset_seen) begin
        if (wr_valid[port] !== 1'b1)
          report($sformatf("wr%0d_valid dropped while wr%0d_ready was low", port, port));
        else if (wr_addr[port] !== held_addr[port] || wr_data[port] !== held_data[port])
          report($sformatf("wr%0d_addr or wr%0d_data changed while wr%0d_ready was low", port, port, port));
      end
      held[port]      = (wr_valid[port] === 1'b1) && (wr_ready[port] !== 1'b1);
      held_addr[port] = wr_addr[port];
      held_data[port] = wr_data[port];
    end
  end

  // AXI4-Lite outputs are quiet while the interface is in reset. Checked on
  // both clock edges because axil_aclk stops during a core reset.
  always @(posedge clk or negedge clk) begin
    if (started && axil_aresetn !== 1'b1) begin
      if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq} !== 6'b0)
        report($sformatf("AXI4-Lite outputs awready %b wready %b bvalid %b arready %b rvalid %b irq %b while axil_aresetn is low",
                         axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq));
    end
  end

  // ==========================================================================
  // AXI4-Lite clock: channel rules
  // ==========================================================================

  always @(posedge axil_aclk or negedge axil_aresetn) begin
    if (axil_aresetn !== 1'b1) begin
      writes_open     = 0;
      reads_open      = 0;
      b_held          = 0;
      r_held          = 0;
    end else begin
      // known outputs
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq}))
        report("an AXI4-Lite valid, ready or irq output is unknown");

      // write address and data are taken together
      if (axil_awready !== axil_wready)
        report($sformatf("axil_awready %b and axil_wready %b differ", axil_awready, axil_wready));
      if (axil_awvalid && axil_awready && !axil_wvalid)
        report("write address taken without its data");
      if (axil_wvalid && axil_wready && !axil_awvalid)
        report("write data taken without its address");

      // responses are held until taken
      if (b_held && (axil_bvalid !== 1'b1 || axil_bresp !== b_held_resp))
        report("axil_bvalid or axil_bresp changed before axil_bready");
      if (r_held && (axil_rvalid !== 1'b1 || axil_rresp !== r_held_resp || axil_rdata !== r_held_data))
        report("axil_rvalid, axil_rresp or axil_rdata changed before axil_rready");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        report("axil_bresp unknown while valid");
      if (axil_rvalid === 1'b1 && ($isunknown(axil_rresp) || $isunknown(axil_rdata)))
        report("axil_rresp or axil_rdata unknown while valid");

      // every response answers one accepted request
      if (axil_awvalid && axil_awready && axil_wvalid && axil_wready)
        writes_open++;
      if (axil_bvalid === 1'b1 && writes_open == 0)
        report("axil_bvalid without an accepted write");
      if (axil_bvalid && axil_bready)
        writes_open--;
      if (axil_arvalid && axil_arready)
        reads_open++;
      if (axil_rvalid === 1'b1 && reads_open == 0)
        report("axil_rvalid without an accepted read");
      if (axil_rvalid && axil_rready)
        reads_open--;
      if (reads_open > 1)
        report("a read was accepted while a read response was pending");

      b_held      = (axil_bvalid === 1'b1) && (axil_bready !== 1'b1);
      r_held      = (axil_rvalid === 1'b1) && (axil_rready !== 1'b1);
      b_held_resp = axil_bresp;
      r_held_resp = axil_rresp;
      r_held_data = axil_rdata;
    end
  end

endmodule
