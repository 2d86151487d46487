// ============================================================================
// reset_tb.sv : control outputs known after power-up reset
// ============================================================================

module reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int  LANES        = 8;
  localparam int  RESET_CYCLES = 24;
  localparam int  IDLE_CYCLES  = 200;
  localparam int  CLEAR_CYCLES = 600;
  localparam int  WATCHDOG     = 4000;
  localparam int  PERIOD       = 690;

  // --------------------------------------------------------------------------
  // Block ports
  // --------------------------------------------------------------------------

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 bin_valid;
  logic                 bin_ready;
  logic [31:0]          bin_prim_id;
  logic [31:0]          bin_vtx0;
  logic [31:0]          bin_vtx1;
  logic [31:0]          bin_vtx2;
  logic [31:0]          bin_rect;
  logic                 wr0_valid;
  logic                 wr0_ready;
  logic [41:0]          wr0_addr;
  logic [63:0]          wr0_data;
  logic                 wr1_valid;
  logic                 wr1_ready;
  logic [41:0]          wr1_addr;
  logic [63:0]          wr1_data;
  logic                 wr2_valid;
  logic                 wr2_ready;
  logic [41:0]          wr2_addr;
  logic [63:0]          wr2_data;
  logic                 wr3_valid;
  logic                 wr3_ready;
  logic [41:0]          wr3_addr;
  logic [63:0]          wr3_data;
  logic                 axil_rst_n;
  logic                 axil_aclk;
  logic                 axil_aresetn;
  logic                 axil_awvalid;
  logic                 axil_awready;
  logic [11:0]          axil_awaddr;
  logic                 axil_wvalid;
  logic                 axil_wready;
  logic [31:0]          axil_wdata;
  logic [3:0]           axil_wstrb;
  logic                 axil_bvalid;
  logic                 axil_bready;
  logic [1:0]           axil_bresp;
  logic                 axil_arvalid;
  logic                 axil_arready;
  logic [11:0]          axil_araddr;
  logic                 axil_rvalid;
  logic                 axil_rready;
  logic [31:0]          axil_rdata;
  logic [1:0]           axil_rresp;
  logic                 axil_irq;
  logic                 scan_en;
  logic [4*LANES+3:0]   scan_in;
  logic [4*LANES+3:0]   scan_out;

  plc_top #(
    .LANES (LANES)
  ) u_dut (
    .*
  );

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Watched outputs
  // --------------------------------------------------------------------------

  localparam int WATCHED = 21;

  logic [WATCHED-1:0] watched;
  string              names [WATCHED] = '{
    "bin_ready", "wr0_valid", "wr1_valid", "wr2_valid", "wr3_valid",
    "axil_aclk", "axil_aresetn", "axil_awready", "axil_wready", "axil_bvalid",
    "axil_arready", "axil_rvalid", "axil_irq",
    "u_lane_0/word_valid", "u_lane_1/word_valid", "u_lane_2/word_valid",
    "u_lane_3/word_valid", "u_lane_4/word_valid", "u_lane_5/word_valid",
    "u_lane_6/word_valid", "u_lane_7/word_valid"};

  assign watched = {
    u_dut.u_lane_7.word_valid, u_dut.u_lane_6.word_valid, u_dut.u_lane_5.word_valid,
    u_dut.u_lane_4.word_valid, u_dut.u_lane_3.word_valid, u_dut.u_lane_2.word_valid,
    u_dut.u_lane_1.word_valid, u_dut.u_lane_0.word_valid,
    axil_irq, axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready,
    axil_aresetn, axil_aclk, wr3_valid, wr2_valid, wr1_valid, wr0_valid, bin_ready};

  // Sampled in both clock phases from the release of the resets on, since
  // axil_aclk is high only in the first
  logic released = 1'b0;
  int   samples  = 0;
  int   unknown    [WATCHED];
  time  last_unknown [WATCHED];
  time  release_time;

  initial begin
    for (int index = 0; index < WATCHED; index++) unknown[index] = 0;
  end

  always @(negedge clk or posedge clk) begin
    if (released) begin
      #(PERIOD / 8);
      samples++;
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index])) begin
          unknown[index]++;
          last_unknown[index] = $time;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite accesses
  // --------------------------------------------------------------------------

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axil_aclk);
    axil_awvalid <= 1'b1;
    axil_awaddr  <= address;
    axil_wvalid  <= 1'b1;
    axil_wdata   <= data;
    axil_wstrb   <= 4'hf;
    do @(posedge axil_aclk); while (!(axil_awready === 1'b1 && axil_wready === 1'b1));
    axil_awvalid <= 1'b0;
    axil_wvalid  <= 1'b0;
    do @(posedge axil_aclk); while (axil_bvalid !== 1'b1);
  endtask

  task automatic axil_read(input logic [11:0] address);
    @(posedge axil_aclk);
    axil_arvalid <= 1'b1;
    axil_araddr  <= address;
    do @(posedge axil_aclk); while (axil_arready !== 1'b1);
    axil_arvalid <= 1'b0;
    do @(posedge axil_aclk); while (axil_rvalid !== 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Power-up, release, idle, one CLEAR
  // --------------------------------------------------------------------------

  initial begin
    rst_n        = 1'b0;
    axil_rst_n   = 1'b0;
    bin_valid    = 1'b0;
    bin_prim_id  = '0;
    bin_vtx0     = '0;
    bin_vtx1     = '0;
    bin_vtx2     = '0;
    bin_rect     = '0;
    wr0_ready    = 1'b1;
    wr1_ready    = 1'b1;
    wr2_ready    = 1'b1;
    wr3_ready    = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr  = '0;
    axil_wvalid  = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_bready  = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr  = '0;
    axil_rready  = 1'b1;
    scan_en      = 1'b0;
    scan_in      = '0;

    // Both resets rise together, away from a clock edge
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 3);
    rst_n        = 1'b1;
    axil_rst_n   = 1'b1;
    release_time = $time;
    released     = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    axil_read(12'h000);
    axil_write(12'h004, 32'h3);
    repeat (CLEAR_CYCLES) @(posedge clk);
    judge();
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("ERROR reset_xprop watchdog: the run did not finish in %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Judgement
  // --------------------------------------------------------------------------

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      string when = "";
      if (unknown[index] != 0) begin
        failed++;
        when = $sformatf(", last at %0t after the release", last_unknown[index] - release_time);
      end
      $display("%s reset_xprop  %s %0d unknown of %0d samples%s  (limit 0)",
               padded(unknown[index] == 0 ? "PASS" : "FAIL", 5),
               padded($sformatf("plc_top/%s", names[index]), 48),
               unknown[index], samples, when);
    end
    if (failed == 0 && samples > 0) begin
      $display("reset_xprop: %0d items, 0 missed, 0 errors: passed", WATCHED);
      $display("BENCH PASS");
    end else begin
      $display("reset_xprop: %0d items, %0d missed, 0 errors: FAILED", WATCHED, failed);
      $display("BENCH FAIL");
    end
  endtask

endmodule
