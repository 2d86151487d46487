// ============================================================================
// plc_tb.sv : self-checking top-level testbench of plc_top
// ============================================================================

`timescale 1ns/1ps

module plc_tb;

  import plc_tb_lists_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00c;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] REG_HEAD_BASE_LO  = 12'h014;
  localparam logic [11:0] REG_HEAD_BASE_HI  = 12'h018;
  localparam logic [11:0] REG_POOL_BASE_LO  = 12'h01c;
  localparam logic [11:0] REG_POOL_BASE_HI  = 12'h020;
  localparam logic [11:0] REG_POOL_LIMIT_LO = 12'h024;
  localparam logic [11:0] REG_POOL_LIMIT_HI = 12'h028;
  localparam logic [11:0] REG_CHUNK_LOG2    = 12'h02c;
  localparam logic [11:0] REG_CNT_PRIMS     = 12'h040;
  localparam logic [11:0] REG_CNT_RECORDS   = 12'h044;
  localparam logic [11:0] REG_CNT_CLIPPED   = 12'h048;
  localparam logic [11:0] REG_CNT_WORDS     = 12'h04c;
  localparam logic [11:0] REG_CNT_CHUNKS    = 12'h050;
  localparam logic [11:0] REG_CNT_DROPPED   = 12'h054;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_CLEAR  = 32'h2;
  localparam logic [31:0] CTRL_FLUSH  = 32'h4;

  localparam logic [31:0] ST_FRAME_OPEN = 32'h01;
  localparam logic [31:0] ST_BUSY       = 32'h02;
  localparam logic [31:0] ST_FLUSH_DONE = 32'h04;
  localparam logic [31:0] ST_POOL_EMPTY = 32'h08;
  localparam logic [31:0] ST_OVERFLOW   = 32'h10;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Every register with its writable bits and kind (0 RO, 1 RW, 2 W1C, 3 CTRL)
  localparam int NUM_REGS = 18;

  localparam logic [11:0] REG_ADDR [NUM_REGS] = '{
    REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_ENABLE, REG_IRQ_STATUS,
    REG_HEAD_BASE_LO, REG_HEAD_BASE_HI, REG_POOL_BASE_LO, REG_POOL_BASE_HI,
    REG_POOL_LIMIT_LO, REG_POOL_LIMIT_HI, REG_CHUNK_LOG2,
    REG_CNT_PRIMS, REG_CNT_RECORDS, REG_CNT_CLIPPED, REG_CNT_WORDS,
    REG_CNT_CHUNKS, REG_CNT_DROPPED};
  localparam logic [31:0] REG_MASK [NUM_REGS] = '{
    32'h0, 32'h1, 32'h0, 32'h7, 32'h7,
    32'hffff_ffff, 32'h3ff, 32'hffff_ffff, 32'h3ff,
    32'hffff_ffff, 32'h3ff, 32'hf,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam int REG_KIND [NUM_REGS] = '{
    0, 3, 0, 1, 2, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0};

  // ==========================================================================
  // Block ports
  // ==========================================================================

  localparam int LANES_DEFAULT = 8;
  localparam int SCAN_CHAINS   = 4 * LANES_DEFAULT + 4;
  localparam logic [31:0] ID_VALUE = {24'h504c43, 4'h1, 4'(LANES_DEFAULT)};

  logic        clk;
  logic        rst_n;
  logic        bin_valid;
  wire         bin_ready;
  logic [31:0] bin_prim_id;
  logic [31:0] bin_vtx0;
  logic [31:0] bin_vtx1;
  logic [31:0] bin_vtx2;
  logic [31:0] bin_rect;
  wire  [3:0]  wr_valid;
  logic [3:0]  wr_ready;
  wire  [41:0] wr_addr [4];
  wire  [63:0] wr_data [4];
  logic        axil_rst_n;
  wire         axil_aclk;
  wire         axil_aresetn;
  logic        axil_awvalid;
  wire         axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  wire         axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  wire         axil_bvalid;
  logic        axil_bready;
  wire  [1:0]  axil_bresp;
  logic        axil_arvalid;
  wire         axil_arready;
  logic [11:0] axil_araddr;
  wire         axil_rvalid;
  logic        axil_rready;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire         axil_irq;
  logic        scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  plc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bin_valid    (bin_valid),
    .bin_ready    (bin_ready),
    .bin_prim_id  (bin_prim_id),
    .bin_vtx0     (bin_vtx0),
    .bin_vtx1     (bin_vtx1),
    .bin_vtx2     (bin_vtx2),
    .bin_rect     (bin_rect),
    .wr0_valid    (wr_valid[0]),
    .wr0_ready    (wr_ready[0]),
    .wr0_addr     (wr_addr[0]),
    .wr0_data     (wr_data[0]),
    .wr1_valid    (wr_valid[1]),
    .wr1_ready    (wr_ready[1]),
    .wr1_addr     (wr_addr[1]),
    .wr1_data     (wr_data[1]),
    .wr2_valid    (wr_valid[2]),
    .wr2_ready    (wr_ready[2]),
    .wr2_addr     (wr_addr[2]),
    .wr2_data     (wr_data[2]),
    .wr3_valid    (wr_valid[3]),
    .wr3_ready    (wr_ready[3]),
    .wr3_addr     (wr_addr[3]),
    .wr3_data     (wr_data[3]),
    .axil_rst_n   (axil_rst_n),
    .axil_aclk    (axil_aclk),
    .axil_aresetn (axil_aresetn),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_irq     (axil_irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  plc_tb_lists lists = new();

  // run control
  string       test_name;
  real         period_ns;
  int unsigned seed;
  int unsigned rand_state;
  int          errors;
  int          protocol_errors;
  int          watchdog_cycles;
  logic        frame_allowed;
  int unsigned cycle;
  int unsigned axil_cycle;

  // configuration copied by the last CLEAR
  logic [41:0] frame_head_base;
  logic [41:0] frame_pool_base;
  logic [41:0] frame_pool_limit;
  int          frame_chunk_log2;

  // binner driver
  bit          stream_busy;
  bit          stream_stop;
  int          stream_sent;
  int          gap_percent;
  bit          junk_on_stall;

  // write ports
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BURST  = 3;
  int          ready_mode;
  int          ready_percent [4];
  int          burst_left [4];
  longint      words_total;

  // AXI4-Lite master
  localparam int AXIL_TIMEOUT = 200;
  bit          axil_aborted;
  int          bready_delay;
  int          rready_delay;
  int          irq_first_high;
  bit          reset_was_low;
  int          reset_first_edge;

  // latency run, by lane
  int          lane_latency [8];
  bit          latency_measured;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    $error("%0t: %s", $realtime, text);
    if (errors + lists.errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    repeat (4) @(posedge clk);
    if (errors == 0 && lists.errors == 0 && protocol_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d bench, %0d list and %0d protocol errors", errors, lists.errors, protocol_errors);
    $finish;
  endtask

  // xorshift, so that a run does not depend on the simulator's seed
  function automatic int unsigned rand32();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % limit);
  endfunction

  // ==========================================================================
  // Clock, counters and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    period_ns = 0.69;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.69;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cycle = 0;
    axil_cycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge axil_aclk) axil_cycle <= axil_cycle + 1;

  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Protocol checkers
  // ==========================================================================

  plc_tb_protocol u_protocol (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .frame_allowed (frame_allowed),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .axil_aclk     (axil_aclk),
    .axil_aresetn  (axil_aresetn),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_irq      (axil_irq),
    .errors        (protocol_errors)
  );

  // interrupt and reset edges seen by the master
  always @(posedge axil_aclk)
    if (axil_irq === 1'b1 && irq_first_high < 0)
      irq_first_high = axil_cycle;

  always @(posedge axil_aclk or negedge axil_aresetn) begin
    if (axil_aresetn !== 1'b1) begin
      reset_was_low = 1;
    end else if (reset_was_low) begin
      reset_was_low = 0;
      reset_first_edge = axil_cycle;
    end
  end

  // ==========================================================================
  // L2 model on the write ports
  // ==========================================================================

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      case (ready_mode)
        READY_HIGH:   wr_ready[port] <= 1'b1;
        READY_RANDOM: wr_ready[port] <= (rand_below(100) < ready_percent[port]);
        READY_BURST: begin
          if (burst_left[port] == 0) begin
            wr_ready[port] <= ~wr_ready[port];
            burst_left[port] = 1 + rand_below(40);
          end else begin
            burst_left[port]--;
          end
        end
        default:      wr_ready[port] <= 1'b0;
      endcase
    end
  end

  // Write ports are judged once the first core reset has held for eight
  // edges, since a netlist may start from any state. Both counters start
  // from their declared values, which a random start leaves alone.
  int unsigned reset_low_edges = 0;
  bit          ports_judged    = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_low_edges < 8)
      reset_low_edges++;
    if (reset_low_edges >= 8)
      ports_judged = 1'b1;
  end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (ports_judged && wr_valid[port] === 1'b1 && wr_ready[port] === 1'b1) begin
        lists.l2_write(port, wr_addr[port], wr_data[port], cycle);
        words_total++;
      end
    end
  end

  // ==========================================================================
  // Binner driver
  // ==========================================================================

  // One process drives the binner port. Callers post a range of primitives
  // and may wait for it, so the driver is compiled once.
  int stream_first;
  int stream_last;

  task automatic stream_start(input int first, input int last);
    stream_first = first;
    stream_last  = last;
    stream_stop  = 0;
    stream_busy  = 1;
  endtask

  task automatic stream_prims(input int first, input int last);
    stream_start(first, last);
    wait (!stream_busy);
  endtask

  // Holds bin_valid until each primitive is taken. Inputs change on the
  // falling edge and transfers are sampled on the rising edge.
  task automatic stream_body();
    int index;
    index = stream_first;
    @(negedge clk);
    while (index < stream_last && !stream_stop) begin
      if (gap_percent > 0 && !bin_valid && rand_below(100) < gap_percent) begin
        @(negedge clk);
        continue;
      end
      bin_prim_id = lists.prim_id[index];
      bin_vtx0    = lists.prim_vtx0[index];
      bin_vtx1    = lists.prim_vtx1[index];
      bin_vtx2    = lists.prim_vtx2[index];
      bin_rect    = lists.prim_rect[index];
      bin_valid   = 1'b1;
      @(posedge clk);
      if (bin_ready === 1'b1) begin
        lists.xfer_cycle[index] = cycle;
        lists.xfer_words[index] = words_total;
        index++;
        stream_sent++;
      end
      @(negedge clk);
      bin_valid = 1'b0;

      // a registered bin_ready that is low now stays low until the next edge
      if (index < stream_last && !stream_stop && bin_ready !== 1'b1) begin
        bin_valid = 1'b1;
        if (junk_on_stall) begin
          bin_prim_id = rand32();
          bin_vtx0    = rand32();
          bin_vtx1    = rand32();
          bin_vtx2    = rand32();
          bin_rect    = rand32();
        end
      end
    end
    bin_valid = 1'b0;
  endtask

  initial begin : binner_driver
    forever begin
      wait (stream_busy);
      stream_body();
      stream_busy = 0;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Each channel pair is driven by its own process, so that a write and a
  // read posted in one time step are presented in the same cycle.
  bit          write_busy;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_lag;
  logic [1:0]  write_resp;
  int          write_accepted;
  bit          read_busy;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  int          read_accepted;
  int          read_accepted_cycle;

  // lag > 0 sends the data lag cycles after the address, lag < 0 the reverse
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int lag, output logic [1:0] resp, output int accepted);
    wait (!write_busy);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_lag  = lag;
    write_busy = 1;
    wait (!write_busy);
    resp     = write_resp;
    accepted = write_accepted;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output int accepted);
    wait (!read_busy);
    read_addr = addr;
    read_busy = 1;
    wait (!read_busy);
    data     = read_data;
    resp     = read_resp;
    accepted = read_accepted;
  endtask

  task automatic write_body();
    bit aw_done;
    bit w_done;
    int edges;
    write_resp = 2'bxx;
    write_accepted = -1;
    @(negedge clk);
    if (axil_aresetn !== 1'b1) begin
      axil_aborted = 1;
      return;
    end
    axil_awaddr  = write_addr;
    axil_wdata   = write_data;
    axil_wstrb   = write_strb;
    axil_awvalid = (write_lag >= 0);
    axil_wvalid  = (write_lag <= 0);
    axil_bready  = (bready_delay == 0);
    aw_done = 0;
    w_done  = 0;
    edges   = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axil_aclk or negedge axil_aresetn);
      if (axil_aresetn !== 1'b1)
        break;
      edges++;
      if (axil_awvalid && axil_awready === 1'b1)
        aw_done = 1;
      if (axil_wvalid && axil_wready === 1'b1)
        w_done = 1;
      if (aw_done && w_done)
        write_accepted = axil_cycle;
      if (edges > AXIL_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", write_addr));
        break;
      end
      @(negedge clk);
      if (aw_done)
        axil_awvalid = 1'b0;
      if (w_done)
        axil_wvalid = 1'b0;
      if (write_lag > 0 && edges == write_lag && !w_done)
        axil_wvalid = 1'b1;
      if (write_lag < 0 && edges == -write_lag && !aw_done)
        axil_awvalid = 1'b1;
    end
    edges = 0;
    while (aw_done && w_done) begin
      @(posedge axil_aclk or negedge axil_aresetn);
      if (axil_aresetn !== 1'b1)
        break;
      if (axil_bvalid === 1'b1 && axil_bready) begin
        write_resp = axil_bresp;
        @(negedge clk);
        axil_bready = 1'b0;
        return;
      end
      edges++;
      if (edges > AXIL_TIMEOUT) begin
        fail($sformatf("no write response for %h", write_addr));
        break;
      end
      @(negedge clk);
      if (axil_bvalid === 1'b1 && edges >= bready_delay)
        axil_bready = 1'b1;
    end

    // reset or time-out: the master lets go of the channel
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_aborted = 1;
  endtask

  task automatic read_body();
    int edges;
    read_data = 'x;
    read_resp = 2'bxx;
    read_accepted = -1;
    @(negedge clk);
    if (axil_aresetn !== 1'b1) begin
      axil_aborted = 1;
      return;
    end
    axil_araddr  = read_addr;
    axil_arvalid = 1'b1;
    axil_rready  = (rready_delay == 0);
    edges = 0;
    while (axil_arvalid) begin
      @(posedge axil_aclk or negedge axil_aresetn);
      if (axil_aresetn !== 1'b1)
        break;
      edges++;
      if (axil_arready === 1'b1) begin
        read_accepted = axil_cycle;
        read_accepted_cycle = cycle;
      end
      if (edges > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", read_addr));
        break;
      end
      @(negedge clk);
      if (read_accepted >= 0)
        axil_arvalid = 1'b0;
    end
    edges = 0;
    while (!axil_arvalid) begin
      @(posedge axil_aclk or negedge axil_aresetn);
      if (axil_aresetn !== 1'b1)
        break;
      if (axil_rvalid === 1'b1 && axil_rready) begin
        read_data = axil_rdata;
        read_resp = axil_rresp;
        @(negedge clk);
        axil_rready = 1'b0;
        return;
      end
      edges++;
      if (edges > AXIL_TIMEOUT) begin
        fail($sformatf("no read response for %h", read_addr));
        break;
      end
      @(negedge clk);
      if (axil_rvalid === 1'b1 && edges >= rready_delay)
        axil_rready = 1'b1;
    end
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
    axil_aborted = 1;
  endtask

  initial begin : write_master
    forever begin
      wait (write_busy);
      write_body();
      write_busy = 0;
    end
  end

  initial begin : read_master
    forever begin
      wait (read_busy);
      read_body();
      read_busy = 0;
    end
  end

  // ==========================================================================
  // Registers and commands
  // ==========================================================================

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    int         accepted;
    axil_write(addr, data, strb, 0, resp, accepted);
    if (!axil_aborted && resp !== RESP_OKAY)
      fail($sformatf("write of %h to %h answered %b", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int         accepted;
    axil_read(addr, data, resp, accepted);
    if (!axil_aborted && resp !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (!axil_aborted && data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  // CNT_CHUNKS is left out, because the lanes refill their chunk pools as
  // soon as a CLEAR has emptied them
  task automatic counters_zero(input string what);
    for (int index = 0; index < 6; index++)
      if (REG_CNT_PRIMS + 12'(4 * index) != REG_CNT_CHUNKS)
        reg_expect(REG_CNT_PRIMS + 12'(4 * index), 32'h0, what);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] status);
    int start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (axil_aborted)
        return;
      if ((status & mask) === value)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d cycles, waiting for %h under mask %h", what, status,
                       cycle - start, value, mask));
        return;
      end
      repeat (4) @(posedge clk);
    end
  endtask

  task automatic wait_irq(input int limit, input string what);
    int start;
    start = cycle;
    while (axil_irq !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: axil_irq not raised within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic int chunk_words();
    if (frame_chunk_log2 < 2)
      return 4;
    if (frame_chunk_log2 > 8)
      return 256;
    return 1 << frame_chunk_log2;
  endfunction

  task automatic configure(input logic [41:0] head, input logic [41:0] pool, input logic [41:0] limit,
                           input int log2);
    reg_write(REG_HEAD_BASE_LO, head[31:0]);
    reg_write(REG_HEAD_BASE_HI, {22'h0, head[41:32]});
    reg_write(REG_POOL_BASE_LO, pool[31:0]);
    reg_write(REG_POOL_BASE_HI, {22'h0, pool[41:32]});
    reg_write(REG_POOL_LIMIT_LO, limit[31:0]);
    reg_write(REG_POOL_LIMIT_HI, {22'h0, limit[41:32]});
    reg_write(REG_CHUNK_LOG2, log2);
    frame_head_base  = head;
    frame_pool_base  = pool;
    frame_pool_limit = limit;
    frame_chunk_log2 = log2;
  endtask

  task automatic configure_case();
    configure(lists.case_head_base, lists.case_pool_base, lists.case_pool_limit, lists.case_chunk_log2);
  endtask

  // With forget_at_write the L2 model starts the new frame when the CLEAR is
  // written, which is right when no old word can still be in flight. After
  // an abandoned frame it starts once the CLEAR has completed instead. With
  // idle the frame's traffic has not started, so the CLEAR has completed
  // once the block is idle with the frame open. Otherwise no frame may be
  // open before the CLEAR, and FRAME_OPEN alone shows its completion.
  task automatic open_frame(input bit forget_at_write, input bit idle);
    logic [31:0] status;
    frame_allowed = 1;
    if (forget_at_write)
      lists.l2_new_frame();
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    if (idle)
      wait_status(ST_FRAME_OPEN | ST_BUSY, ST_FRAME_OPEN, 20000, "CLEAR", status);
    else
      wait_status(ST_FRAME_OPEN, ST_FRAME_OPEN, 20000, "CLEAR", status);
    if ((status & (ST_FLUSH_DONE | ST_POOL_EMPTY | ST_OVERFLOW)) != 0)
      fail($sformatf("STATUS %h after CLEAR", status));
    if (!forget_at_write)
      lists.l2_new_frame();
    reg_write(REG_IRQ_STATUS, 32'h7);
    if (idle)
      counters_zero("counter after CLEAR");
  endtask

  // FLUSH, wait for its end, then check status, counters and every list
  task automatic close_frame(input bit overflow_expected, input bit use_irq);
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] counter [6];
    int          done_cycle;
    if (use_irq)
      reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
    if (use_irq)
      wait_irq(100000, "FLUSH");
    wait_status(ST_FLUSH_DONE | ST_BUSY | ST_FRAME_OPEN, ST_FLUSH_DONE, 100000, "FLUSH", status);
    done_cycle = read_accepted_cycle;
    frame_allowed = 0;
    if (use_irq)
      reg_write(REG_IRQ_ENABLE, 32'h0);

    // status and interrupt bits
    reg_read(REG_IRQ_STATUS, irq_status);
    if (overflow_expected) begin
      if ((status & ST_POOL_EMPTY) == 0 || (status & ST_OVERFLOW) == 0)
        fail($sformatf("overflow frame ends with STATUS %h, POOL_EMPTY and OVERFLOW expected", status));
      if (irq_status !== 32'h7)
        fail($sformatf("IRQ_STATUS %h after an overflowed frame, 7 expected", irq_status));
    end else begin
      if ((status & ST_OVERFLOW) != 0)
        fail($sformatf("STATUS %h shows an overflow in a frame whose pool is large enough", status));
      if (irq_status !== {29'h0, status[4:3], 1'b1})
        fail($sformatf("IRQ_STATUS %h does not match STATUS %h after FLUSH", irq_status, status));
    end

    // counters
    for (int index = 0; index < 6; index++)
      reg_read(REG_CNT_PRIMS + 12'(4 * index), counter[index]);
    if (counter[0] !== lists.expect_prims)
      fail($sformatf("CNT_PRIMS %0d, expected %0d", counter[0], lists.expect_prims));
    if (counter[1] !== lists.expect_records)
      fail($sformatf("CNT_RECORDS %0d, expected %0d", counter[1], lists.expect_records));
    if (counter[2] !== lists.expect_clipped)
      fail($sformatf("CNT_CLIPPED %0d, expected %0d", counter[2], lists.expect_clipped));
    if (counter[3] !== lists.l2_frame_words)
      fail($sformatf("CNT_WORDS %0d, but %0d words were written", counter[3], lists.l2_frame_words));
    if (overflow_expected && !(counter[5] > 0))
      fail($sformatf("CNT_DROPPED %0d after an overflow", counter[5]));
    if (!overflow_expected && counter[5] !== 0)
      fail($sformatf("CNT_DROPPED %0d in a frame whose pool is large enough", counter[5]));

    // lists, every word of which must have left before FLUSH_DONE was read
    if (lists.l2_last_cycle > done_cycle)
      fail($sformatf("a word was written %0d cycles after STATUS.FLUSH_DONE was read", lists.l2_last_cycle - done_cycle));
    lists.walk(frame_head_base, frame_pool_base, frame_pool_limit, chunk_words(), overflow_expected);
    if (counter[4] < lists.walk_links)
      fail($sformatf("CNT_CHUNKS %0d, but the lists link %0d pool chunks", counter[4], lists.walk_links));
    if (longint'(counter[4]) * longint'(chunk_words()) > longint'(frame_pool_limit) - longint'(frame_pool_base))
      fail($sformatf("CNT_CHUNKS %0d exceeds the pool", counter[4]));
    if (overflow_expected && lists.walk_cut == 0)
      fail("overflow frame: no list ends in an overflow link");
    $display("cycle %0d: frame checked, %0d words, %0d records decoded, %0d pool chunks linked of %0d granted, %0d lists cut, %0d records dropped",
             cycle, lists.l2_frame_words, lists.walk_records, lists.walk_links, counter[4], lists.walk_cut, counter[5]);
  endtask

  task automatic run_frame(input int frame, input bit overflow_expected, input bit use_irq);
    lists.load_frame(frame);
    configure_case();
    open_frame(1, 1);
    stream_prims(0, lists.prim_id.size());
    close_frame(overflow_expected, use_irq);
  endtask

  task automatic start_stream();
    stream_sent = 0;
    stream_start(0, lists.prim_id.size());
  endtask

  task automatic stop_stream();
    stream_stop = 1;
    wait (!stream_busy);
    stream_stop = 0;
  endtask

  task automatic wait_part_sent(input int part);
    wait (stream_sent >= lists.prim_id.size() / part || !stream_busy);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Returns in the time step in which axil_aresetn rises
  task automatic wait_reset_end(input string what);
    int start;
    start = cycle;
    while (axil_aresetn !== 1'b1) begin
      @(posedge clk or posedge axil_aresetn);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: axil_aresetn still low after %0d cycles", what, cycle - start));
        return;
      end
    end
    axil_aborted = 0;
  endtask

  // Low for whole clock periods from a falling edge
  task automatic pulse_resets(input bit core, input bit axil, input int periods);
    @(negedge clk);
    if (core) begin
      rst_n = 1'b0;
      frame_allowed = 0;
    end
    if (axil)
      axil_rst_n = 1'b0;
    repeat (periods) @(negedge clk);
    if (core)
      rst_n = 1'b1;
    if (axil)
      axil_rst_n = 1'b1;
  endtask

  // A write and a read of IRQ_ENABLE presented in the first cycle after
  // axil_aresetn rises, then the reset values
  task automatic first_access(input bit core_reset, input string what);
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    int          write_cycle;
    int          read_cycle;
    wait_reset_end(what);
    fork
      axil_write(REG_IRQ_ENABLE, 32'h5, 4'hf, 0, write_resp, write_cycle);
      axil_read(REG_IRQ_ENABLE, data, read_resp, read_cycle);
    join
    $display("%s: first-cycle write taken %0d and read %0d axil cycles after the first edge with axil_aresetn high",
             what, write_cycle - reset_first_edge, read_cycle - reset_first_edge);
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      fail($sformatf("%s: first-cycle write and read answered %b and %b", what, write_resp, read_resp));
    if (write_cycle == read_cycle && data !== 32'h0)
      fail($sformatf("%s: IRQ_ENABLE read %h with the first-cycle write, reset value 0 expected", what, data));
    if (read_cycle > write_cycle && data !== 32'h5)
      fail($sformatf("%s: IRQ_ENABLE read %h after the first-cycle write, 5 expected", what, data));
    reg_expect(REG_IRQ_ENABLE, 32'h5, $sformatf("%s: IRQ_ENABLE after the first-cycle write", what));
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // reset values
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, 32'h1, what);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    reg_expect(REG_HEAD_BASE_LO, 32'h0, what);
    reg_expect(REG_HEAD_BASE_HI, 32'h0, what);
    reg_expect(REG_POOL_BASE_LO, 32'h0, what);
    reg_expect(REG_POOL_BASE_HI, 32'h0, what);
    reg_expect(REG_POOL_LIMIT_LO, 32'h0, what);
    reg_expect(REG_POOL_LIMIT_HI, 32'h0, what);
    reg_expect(REG_CHUNK_LOG2, 32'h4, what);
    if (core_reset) begin
      reg_expect(REG_STATUS, 32'h0, what);
      counters_zero(what);
    end
  endtask

  // Configure and hold bin_valid before the CLEAR, so that the first
  // primitive goes in the first cycle bin_ready is high, then check the frame
  task automatic short_frame(input string what);
    $display("cycle %0d: frame %s", cycle, what);
    lists.load_config("smoke");
    lists.load_frame(0);
    configure_case();
    start_stream();
    open_frame(1, 0);
    wait (!stream_busy);
    close_frame(0, 0);
  endtask

  // Starts a case's first frame and returns once part of it has been taken
  task automatic traffic(input string name, input int part);
    lists.load_config(name);
    lists.load_frame(0);
    configure_case();
    open_frame(1, 1);
    start_stream();
    wait_part_sent(part);
  endtask

  // Core resets in mid-traffic, and a restart with every write port stalled
  task automatic run_reset_core();
    int          stalled;
    logic [31:0] data;
    first_access(1, "power-on reset");
    short_frame("after power-on");

    // one-cycle core reset in mid-traffic
    traffic("gaps", 3);
    $display("cycle %0d: one-cycle core reset after %0d of %0d primitives", cycle, stream_sent, lists.prim_id.size());
    pulse_resets(1, 0, 1);
    stop_stream();
    first_access(1, "one-cycle core reset");

    // full traffic with every write port stalled, then released, so that
    // every record FIFO and word queue fills to its credit limit
    lists.load_config("gaps");
    lists.load_frame(0);
    configure_case();
    ready_mode = READY_LOW;
    start_stream();
    open_frame(1, 0);
    stalled = 0;
    repeat (600) begin
      @(posedge clk);
      if (bin_ready !== 1'b1 && stream_busy)
        stalled++;
    end
    $display("write ports stalled for 600 cycles: %0d of %0d primitives taken, bin_ready low for %0d cycles",
             stream_sent, lists.prim_id.size(), stalled);
    if (stalled < 100)
      fail("the stalled write ports did not hold the binner back");
    ready_mode = READY_HIGH;
    wait (!stream_busy);
    close_frame(0, 0);

    // long core reset alone in mid-traffic, with a STATUS read in flight
    ready_mode = READY_RANDOM;
    traffic("gaps", 2);
    fork
      pulse_resets(1, 0, 40);
      begin
        while (!axil_aborted)
          reg_read(REG_STATUS, data);
      end
    join
    stop_stream();
    ready_mode = READY_HIGH;
    first_access(1, "core reset alone");
    short_frame("after the core reset alone");

    sweep_reset_against_refill();
  endtask

  // Pool of 256 chunks above the head chunks, written after every reset
  task automatic refill_pool();
    frame_allowed = 1;
    reg_write(REG_POOL_BASE_LO, 32'h8000);
    reg_write(REG_POOL_LIMIT_LO, 32'h9000);
  endtask

  // Writes CLEAR and polls CNT_CHUNKS, which the CLEAR clears, until it
  // reads 4 x LANES. Returns the cycles from the CLEAR's response to the
  // first read above 0 and to the read of the full count, or -1 for a count
  // never seen, and the last count read.
  task automatic clear_and_refill(output int first, output int full, output logic [31:0] data);
    int          start;
    bit          cleared;
    first   = -1;
    full    = -1;
    cleared = 0;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    start = cycle;
    while (cycle - start < 1000) begin
      reg_read(REG_CNT_CHUNKS, data);
      if (data == 0)
        cleared = 1;
      if (!cleared)
        continue;
      if (data != 0 && first < 0)
        first = read_accepted_cycle - start;
      if (data == 32'(4 * LANES_DEFAULT)) begin
        full = read_accepted_cycle - start;
        return;
      end
    end
  endtask

  // One-cycle core resets swept in steps of one cycle across the first
  // chunk answers after a CLEAR, which go to the row 0 lanes. A lane leaves
  // reset a few cycles before the top's north end, so an answer caught in
  // the spine by the reset would reach it then. Each reset is followed by a
  // CLEAR whose prefetch must bring CNT_CHUNKS to 4 x LANES.
  task automatic sweep_reset_against_refill();
    logic [31:0] status;
    logic [31:0] count;
    int          calibrated;
    int          first;
    int          full;
    int          start;
    refill_pool();
    clear_and_refill(first, full, count);
    if (full < 0) begin
      fail("CNT_CHUNKS never reached 4 x LANES after a CLEAR");
      return;
    end
    $display("refill: CNT_CHUNKS first above 0 %0d cycles and full %0d cycles after the CLEAR", first, full);
    calibrated = first < 12 ? 12 : first;
    for (int offset = calibrated - 12; offset <= calibrated + 12; offset++) begin
      wait_status(ST_FRAME_OPEN | ST_BUSY, ST_FRAME_OPEN, 20000, "CLEAR before the reset", status);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
      start = cycle;
      while (cycle - start < offset)
        @(posedge clk);
      pulse_resets(1, 0, 1);
      wait_reset_end("core reset in the refill");
      refill_pool();
      clear_and_refill(first, full, count);
      if (full < 0)
        fail($sformatf("CNT_CHUNKS reads %0d, not %0d, after a CLEAR that follows a core reset %0d cycles into a refill",
                       count, 4 * LANES_DEFAULT, offset));
    end
    $display("one-cycle core resets swept from %0d to %0d cycles after a CLEAR", calibrated - 12, calibrated + 12);
    wait_status(ST_FRAME_OPEN | ST_BUSY, ST_FRAME_OPEN, 20000, "last CLEAR of the sweep", status);
  endtask

  // The AXI4-Lite reset alone, both together and one inside the other
  task automatic run_reset_axil();
    int          sent;
    logic [31:0] data;
    first_access(1, "power-on reset");

    // AXI4-Lite reset alone: the frame goes on and must complete exactly
    traffic("gaps", 3);
    sent = stream_sent;
    pulse_resets(0, 1, 6);
    if (stream_busy && stream_sent == sent)
      fail("no primitive was taken during the AXI4-Lite reset alone");
    first_access(0, "AXI4-Lite reset alone");
    reg_read(REG_CNT_PRIMS, data);
    if (data == 0)
      fail("CNT_PRIMS cleared by the AXI4-Lite reset alone");
    wait (!stream_busy);
    close_frame(0, 0);

    // both resets together in mid-traffic
    traffic("gaps", 3);
    pulse_resets(1, 1, 10);
    stop_stream();
    first_access(1, "both resets");
    short_frame("after both resets");

    // AXI4-Lite reset pulsed inside a core reset
    @(negedge clk);
    rst_n = 1'b0;
    frame_allowed = 0;
    repeat (4) @(negedge clk);
    axil_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    axil_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    first_access(1, "AXI4-Lite reset inside a core reset");
    short_frame("after the AXI4-Lite reset inside a core reset");

    // one-cycle core reset inside an AXI4-Lite reset
    @(negedge clk);
    axil_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    frame_allowed = 0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
    axil_rst_n = 1'b1;
    first_access(1, "core reset inside an AXI4-Lite reset");
    short_frame("after the core reset inside an AXI4-Lite reset");
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================

  // Edges from a lane's input register to the write-port transfer of its
  // first word, by row: 10 in the lane, 7 to 4 on the top's word path and
  // the transfer edge. A change to either microarchitecture chapter must be
  // carried here.
  localparam int LANE_TO_PORT [4] = '{18, 17, 16, 15};

  task automatic run_latency();
    int          tile;
    int          start;
    int          farthest;
    int          latency [8];
    int          end_to_end [8];
    logic [41:0] head;

    // one full LITERAL to local tile 0 of every lane, one lane at a time
    lists.set_lanes(LANES_DEFAULT);
    lists.expect_empty_frame();
    for (int lane = 0; lane < 8; lane++) begin
      tile = lists.tile_number(lane % 4, lane / 4);
      lists.add_prim(32'h1234_5678 + 32'(lane * 256), 32'h1000_0000 + 32'(lane), 32'h2000_0000 + 32'(lane),
                     32'h3000_0000 + 32'(lane), {8'(lane / 4), 8'(lane % 4), 8'(lane / 4), 8'(lane % 4)});
      lists.expect_full_literal(tile, lists.prim_id[lane], lists.prim_vtx0[lane], lists.prim_vtx1[lane],
                                lists.prim_vtx2[lane]);
    end
    lists.expect_prims   = 8;
    lists.expect_records = 8;
    configure(42'h10_0000, 42'h20_0000, 42'h30_0000, 4);
    open_frame(1, 1);
    for (int lane = 0; lane < 8; lane++) begin
      tile = lists.tile_number(lane % 4, lane / 4);
      head = frame_head_base + 42'(tile) * 42'(chunk_words());
      stream_prims(lane, lane + 1);
      start = cycle;
      while (!lists.l2_written(head) && cycle - start < 200)
        @(posedge clk);
      end_to_end[lane] = lists.l2_write_cycle(head) - lists.xfer_cycle[lane];
      if (!lists.l2_written(head))
        fail($sformatf("lane %0d: no word within 200 cycles of its record", lane));
      repeat (20) @(posedge clk);
      $display("lane %0d (row %0d): binner transfer to first write-port word %0d cycles", lane, lane / 2,
               end_to_end[lane]);
    end
    close_frame(0, 0);

    // input-register latency of each lane
    farthest = -1;
    for (int lane = 0; lane < 8; lane++) begin
      latency[lane] = end_to_end[lane] - LANE_TO_PORT[lane / 2];
      lane_latency[lane] = latency[lane];
      if (latency[lane] > farthest)
        farthest = latency[lane];
    end
    if (latency[6] - latency[0] != 3 || latency[7] - latency[1] != 3)
      fail($sformatf("row 3 lanes reach their input register %0d and %0d cycles after row 0, 3 expected",
                     latency[6] - latency[0], latency[7] - latency[1]));
    latency_measured = 1;
    $display("u_lane_4 input register latency %0d", latency[4]);
    $display("FIGURE farthest_lane_latency %0d", farthest);
    expander_rate();
  endtask

  // Rectangles wholly right of the grid issue no record, so only the
  // expander holds the binner back. Each primitive takes one cycle for each
  // window, and one for an empty rectangle.
  task automatic expander_rate();
    int          windows [$];
    int          x;
    int          y;
    int          width;
    int          height;
    int          clipped;
    int          expected;
    int          lowest;
    int          highest;
    int          measured;
    int          first;
    int          last;
    logic [31:0] rect;
    lists.expect_empty_frame();
    clipped = 0;
    for (int index = 0; index < 96; index++) begin
      x      = 64 + rand_below(185);
      y      = rand_below(249);
      width  = 1 + rand_below(7);
      height = 1 + rand_below(7);
      rect   = {8'(y + height - 1), 8'(x + width - 1), 8'(y), 8'(x)};
      if (index % 8 == 7)
        rect = {8'(y), 8'(x), 8'(y), 8'(x + 1)};
      lists.add_prim(rand32(), rand32(), rand32(), rand32(), rect);
      clipped += lists.rect_area(rect);
      if (lists.rect_area(rect) == 0)
        windows.push_back(1);
      else
        windows.push_back(((width + lists.window_x - 1) / lists.window_x) *
                          ((height + lists.window_y - 1) / lists.window_y));
    end
    lists.expect_prims   = 96;
    lists.expect_records = 0;
    lists.expect_clipped = clipped;
    open_frame(1, 1);
    stream_prims(0, lists.prim_id.size());
    first = 8;
    last  = lists.prim_id.size() - 1;
    measured = lists.xfer_cycle[last] - lists.xfer_cycle[first];

    // the binner port holds up to two primitives ahead of the expander, so
    // the transfers may trail the windows by up to two primitives
    lowest  = 0;
    highest = 0;
    for (int shift = 0; shift <= 2; shift++) begin
      expected = 0;
      for (int index = first - shift; index < last - shift; index++)
        expected += windows[index];
      if (shift == 0 || expected < lowest)
        lowest = expected;
      if (shift == 0 || expected > highest)
        highest = expected;
    end
    $display("expander: primitives %0d to %0d taken in %0d cycles, their windows %0d to %0d", first, last, measured,
             lowest, highest);
    if (measured < lowest || measured > highest)
      fail($sformatf("the expander took %0d cycles for %0d to %0d windows", measured, lowest, highest));
    close_frame(0, 0);
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic run_case(input string name, input bit overflow_expected, input bit use_irq);
    lists.load_config(name);
    for (int frame = 0; frame < lists.case_frames; frame++)
      run_frame(frame, overflow_expected, use_irq);
  endtask

  // Steady part: from the primitive at one eighth of the phase to the one
  // at seven eighths, by their binner transfer cycles
  task automatic phase_figure(input bit words, output longint amount, output int cycles);
    int first;
    int last;
    first = lists.prim_id.size() / 8;
    last  = lists.prim_id.size() - 1 - lists.prim_id.size() / 8;
    cycles = lists.xfer_cycle[last] - lists.xfer_cycle[first];
    amount = 0;
    if (words) begin
      amount = lists.xfer_words[last] - lists.xfer_words[first];
    end else begin
      for (int index = first + 1; index <= last; index++)
        amount += longint'(lists.prim_records[index]);
    end
    $display("%s phase: %0d %s from primitive %0d to %0d, cycles %0d to %0d", words ? "words" : "strip", amount,
             words ? "words" : "records", first, last, lists.xfer_cycle[first], lists.xfer_cycle[last]);
  endtask

  task automatic run_workload();
    longint amount;
    int     cycles;
    lists.load_config("workload");
    if (lists.case_frames < 2)
      fail("the workload case needs a strip frame and a words frame");

    run_frame(0, 0, 0);
    phase_figure(0, amount, cycles);
    if (cycles <= 0)
      fail("strip phase too short for a figure");
    else
      $display("FIGURE records_per_kcycle %0d", (amount * 1000) / longint'(cycles));

    run_frame(1, 0, 0);
    phase_figure(1, amount, cycles);
    if (cycles <= 0)
      fail("words phase too short for a figure");
    else
      $display("FIGURE words_per_kcycle %0d", (amount * 1000) / longint'(cycles));

    for (int frame = 2; frame < lists.case_frames; frame++)
      run_frame(frame, 0, 0);
  endtask

  // Streams the open frame and writes CLEAR once count primitives are taken.
  // The binner stops within a cycle while the CLEAR is presented, and the
  // register given is read in the cycle in which the CLEAR is taken.
  task automatic clear_in_flight(input int count, input logic [11:0] addr);
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    logic [31:0] status;
    int          write_cycle;
    int          read_cycle;
    start_stream();
    wait (stream_sent >= count || !stream_busy);
    stream_stop = 1;
    fork
      axil_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR, 4'hf, 0, write_resp, write_cycle);
      axil_read(addr, data, read_resp, read_cycle);
    join
    stop_stream();
    $display("cycle %0d: CLEAR taken after %0d primitives, register %h read %h in that cycle", cycle, stream_sent,
             addr, data);
    if (write_cycle != read_cycle)
      fail("the mid-frame CLEAR and its read were not taken in one cycle");
    if (addr == REG_STATUS && (data & ST_BUSY) == 0)
      fail($sformatf("STATUS %h: nothing in flight when the mid-frame CLEAR was taken", data));
    wait_status(ST_FRAME_OPEN | ST_BUSY, ST_FRAME_OPEN, 100000, "mid-frame CLEAR", status);
    lists.l2_new_frame();
  endtask

  // Commands that meet, and frames on one pool
  task automatic run_frames();
    logic [31:0] status;
    logic [31:0] irq_status;
    lists.load_config("frames");

    // FLUSH and then CLEAR written at once, then the lists of frame 0
    lists.load_frame(0);
    configure_case();
    open_frame(1, 1);
    stream_prims(0, lists.prim_id.size());
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);

    // a second CLEAR waits for the first, then meets the chunk grants that
    // refill the lanes' pools after it
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    wait_status(ST_FRAME_OPEN | ST_BUSY | ST_FLUSH_DONE, ST_FRAME_OPEN, 100000, "FLUSH then CLEAR", status);
    lists.walk(frame_head_base, frame_pool_base, frame_pool_limit, chunk_words(), 0);
    $display("cycle %0d: frame 0 checked after FLUSH and CLEAR written at once, %0d words, %0d pool chunks linked",
             cycle, lists.l2_frame_words, lists.walk_links);
    lists.l2_new_frame();

    // CLEAR two primitives into the frame and at its middle, while records
    // are in flight, then the whole frame
    if (lists.case_frames > 1) begin
      lists.load_frame(1);
      clear_in_flight(2, REG_CNT_CHUNKS);
      reg_read(REG_IRQ_STATUS, irq_status);
      if (!irq_status[0])
        fail($sformatf("IRQ_STATUS %h: the FLUSH written before the CLEAR did not complete", irq_status));
      reg_write(REG_IRQ_STATUS, 32'h7);
      clear_in_flight(lists.prim_id.size() / 2, REG_STATUS);
      counters_zero("counter after the mid-frame CLEAR");
      stream_prims(0, lists.prim_id.size());
      close_frame(0, 0);
    end

    for (int frame = 2; frame < lists.case_frames; frame++)
      run_frame(frame, 0, 0);
  endtask

  // The case in three passes of write-port readiness, with random gaps on
  // the binner port
  task automatic run_random();
    int held;
    lists.load_config("random");
    gap_percent   = 25;
    junk_on_stall = 1;
    bready_delay  = 1;
    rready_delay  = 2;
    for (int pass = 0; pass < 3; pass++) begin
      for (int port = 0; port < 4; port++)
        ready_percent[port] = 20 + rand_below(75);
      ready_mode = (pass == 1) ? READY_BURST : READY_RANDOM;

      // one port never ready while the primitives stream in the last pass
      held = rand_below(4);
      if (pass == 2)
        ready_percent[held] = 0;
      case (pass)
        0: $display("pass 0: wrN_ready high in %0d, %0d, %0d and %0d%% of cycles", ready_percent[0],
                    ready_percent[1], ready_percent[2], ready_percent[3]);
        1: $display("pass 1: wrN_ready in runs of 1 to 40 cycles");
        2: $display("pass 2: wr%0d_ready low until the last primitive is taken", held);
      endcase
      for (int frame = 0; frame < lists.case_frames; frame++) begin
        lists.load_frame(frame);
        configure_case();
        open_frame(1, 1);
        stream_prims(0, lists.prim_id.size());
        if (pass == 2)
          ready_percent[held] = 50;
        close_frame(0, 1);
      end
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic snapshot(output logic [31:0] value [NUM_REGS]);
    for (int index = 0; index < NUM_REGS; index++)
      reg_read(REG_ADDR[index], value[index]);
  endtask

  // A clear of IRQ_STATUS.flush_done swept across the flush-done event. The
  // event must never be lost: the bit either stays set or was seen on
  // axil_irq before the clear was taken.
  task automatic sweep_clear_against_event();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  resp;
    int          flush_cycle;
    int          clear_cycle;
    int          calibrated;
    int          kept;
    int          cleared;
    lists.expect_empty_frame();
    configure(42'h4_0000, 42'h8_0000, 42'h9_0000, 2);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    open_frame(1, 1);
    irq_first_high = -1;
    axil_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH, 4'hf, 0, resp, flush_cycle);
    wait_irq(20000, "flush-done calibration");
    repeat (4) @(posedge clk);
    calibrated = irq_first_high - flush_cycle;
    wait_status(ST_FLUSH_DONE | ST_BUSY, ST_FLUSH_DONE, 20000, "calibration FLUSH", status);
    $display("flush-done interrupt %0d axil cycles after the FLUSH was taken", calibrated);
    kept = 0;
    cleared = 0;
    for (int offset = calibrated - 6; offset <= calibrated + 2; offset++) begin
      open_frame(1, 1);
      irq_first_high = -1;
      axil_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH, 4'hf, 0, resp, flush_cycle);
      while (axil_cycle < flush_cycle + offset - 1)
        @(posedge axil_aclk);
      axil_write(REG_IRQ_STATUS, 32'h1, 4'hf, 0, resp, clear_cycle);
      wait_status(ST_FLUSH_DONE | ST_BUSY, ST_FLUSH_DONE, 20000, "swept FLUSH", status);
      frame_allowed = 0;
      reg_read(REG_IRQ_STATUS, data);
      if (data[0]) begin
        kept++;
      end else begin
        cleared++;
        if (irq_first_high < 0 || irq_first_high > clear_cycle + 1)
          fail($sformatf("flush-done event lost against a clear taken %0d cycles after FLUSH", clear_cycle - flush_cycle));
      end
      if (irq_first_high < 0)
        $display("clear taken %0d cycles after FLUSH: IRQ_STATUS %h, interrupt never seen", clear_cycle - flush_cycle,
                 data);
      else
        $display("clear taken %0d cycles after FLUSH: IRQ_STATUS %h, interrupt first seen at %0d",
                 clear_cycle - flush_cycle, data, irq_first_high - flush_cycle);
      reg_write(REG_IRQ_STATUS, 32'h7);
    end
    if (kept == 0 || cleared == 0)
      fail($sformatf("the clear sweep did not straddle the event (%0d kept, %0d cleared)", kept, cleared));
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_registers();
    logic [31:0] reset_value [NUM_REGS];
    logic [31:0] later_value [NUM_REGS];
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    int          write_cycle;
    int          read_cycle;
    int          taken;
    logic [11:0] unmapped [6];
    unmapped = '{12'h030, 12'h03c, 12'h058, 12'h05c, 12'h400, 12'hffc};

    // reset values
    first_access(1, "power-on reset");
    snapshot(reset_value);
    for (int index = 0; index < NUM_REGS; index++) begin
      case (REG_ADDR[index])
        REG_ID:         data = ID_VALUE;
        REG_CTRL:       data = 32'h1;
        REG_CHUNK_LOG2: data = 32'h4;
        default:        data = 32'h0;
      endcase
      if (reset_value[index] !== data)
        fail($sformatf("register %h resets to %h, expected %h", REG_ADDR[index], reset_value[index], data));
    end

    // access types: ones and a pattern into every register but CTRL
    for (int index = 0; index < NUM_REGS; index++) begin
      if (REG_KIND[index] == 3)
        continue;
      reg_write(REG_ADDR[index], 32'hffff_ffff);
      reg_read(REG_ADDR[index], data);
      if (REG_KIND[index] == 1 && data !== REG_MASK[index])
        fail($sformatf("RW register %h reads %h after writing ones, expected %h", REG_ADDR[index], data,
                       REG_MASK[index]));
      if (REG_KIND[index] != 1 && data !== reset_value[index])
        fail($sformatf("%s register %h changed to %h by a write", REG_KIND[index] == 2 ? "W1C" : "RO",
                       REG_ADDR[index], data));
      if (REG_KIND[index] == 1) begin
        reg_write(REG_ADDR[index], 32'ha5c3_5a3c);
        reg_expect(REG_ADDR[index], 32'ha5c3_5a3c & REG_MASK[index], "pattern write");
        reg_write(REG_ADDR[index], reset_value[index]);
      end
    end

    // CTRL: ENABLE reads back, CLEAR and FLUSH read 0
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL.ENABLE cleared");
    reg_write(REG_CTRL, 32'hffff_fff9);
    reg_expect(REG_CTRL, 32'h1, "CTRL with unused bits written");

    // FLUSH with no frame open is ignored, and CLEAR outside its byte too
    lists.l2_new_frame();
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
    reg_write(REG_CTRL, 32'hffff_fffe, 4'b1110);
    repeat (100) @(posedge clk);
    reg_expect(REG_STATUS, 32'h0, "FLUSH with no frame and CLEAR outside its byte");
    reg_expect(REG_IRQ_STATUS, 32'h0, "FLUSH with no frame");
    reg_expect(REG_CTRL, 32'h1, "CTRL after a write with byte 0 unselected");
    if (lists.l2_frame_words != 0)
      fail($sformatf("%0d words written by a FLUSH with no frame open", lists.l2_frame_words));

    // unmapped addresses
    for (int index = 0; index < 6; index++) begin
      axil_read(unmapped[index], data, read_resp, read_cycle);
      if (read_resp !== RESP_SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %h answered %b with %h", unmapped[index], read_resp, data));
      axil_write(unmapped[index], 32'hffff_ffff, 4'hf, 0, write_resp, write_cycle);
      if (write_resp !== RESP_SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[index], write_resp));
    end
    snapshot(later_value);
    for (int index = 0; index < NUM_REGS; index++)
      if (later_value[index] !== reset_value[index])
        fail($sformatf("register %h changed from %h to %h by writes to unmapped addresses", REG_ADDR[index],
                       reset_value[index], later_value[index]));

    // low address bits and byte strobes
    reg_expect(12'h003, ID_VALUE, "ID at offset 3");
    reg_write(12'h017, 32'haabb_ccdd);
    reg_expect(REG_HEAD_BASE_LO, 32'haabb_ccdd, "write at offset 0x17");
    reg_write(REG_HEAD_BASE_LO, 32'h1122_3344, 4'b0101);
    reg_expect(REG_HEAD_BASE_LO, 32'haa22_cc44, "strobes 0101");
    reg_write(REG_HEAD_BASE_LO, 32'h5566_7788, 4'b1010);
    reg_expect(REG_HEAD_BASE_LO, 32'h5522_7744, "strobes 1010");
    reg_write(REG_HEAD_BASE_LO, 32'h0, 4'b0000);
    reg_expect(REG_HEAD_BASE_LO, 32'h5522_7744, "strobes 0000");
    reg_write(REG_CTRL, 32'h0, 4'b0000);
    reg_expect(REG_CTRL, 32'h1, "CTRL written with no strobe");
    reg_write(REG_POOL_LIMIT_HI, 32'h0000_03ff);
    reg_write(REG_POOL_LIMIT_HI, 32'h0, 4'b0010);
    reg_expect(REG_POOL_LIMIT_HI, 32'h0000_00ff, "strobe 0010 on a high half");
    reg_write(REG_POOL_LIMIT_HI, 32'h0, 4'b0001);
    reg_expect(REG_POOL_LIMIT_HI, 32'h0, "strobe 0001 on a high half");
    reg_write(REG_CHUNK_LOG2, 32'h7, 4'b1110);
    reg_expect(REG_CHUNK_LOG2, 32'h4, "CHUNK_LOG2 written without byte 0");
    reg_write(REG_IRQ_ENABLE, 32'h7, 4'b1110);
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written without byte 0");

    // address and data in either order
    axil_write(REG_POOL_BASE_LO, 32'h0001_2340, 4'hf, 3, write_resp, write_cycle);
    reg_expect(REG_POOL_BASE_LO, 32'h0001_2340, "data three cycles after the address");
    axil_write(REG_POOL_BASE_LO, 32'h0004_5670, 4'hf, -2, write_resp, write_cycle);
    reg_expect(REG_POOL_BASE_LO, 32'h0004_5670, "address two cycles after the data");

    // a write and a read of one register in one cycle, and late readies
    fork
      axil_write(REG_HEAD_BASE_HI, 32'h0000_02a5, 4'hf, 0, write_resp, write_cycle);
      axil_read(REG_HEAD_BASE_HI, data, read_resp, read_cycle);
    join
    if (write_cycle != read_cycle)
      fail($sformatf("a write and a read presented together were taken %0d cycles apart", read_cycle - write_cycle));
    else if (data !== 32'h0)
      fail($sformatf("a read taken with a write to its register returns %h, the old value 0 expected", data));
    reg_expect(REG_HEAD_BASE_HI, 32'h2a5, "after the write and read in one cycle");
    rready_delay = 3;
    bready_delay = 2;
    reg_write(REG_HEAD_BASE_HI, 32'h0);
    reg_expect(REG_HEAD_BASE_HI, 32'h0, "read with a late rready");
    rready_delay = 0;
    bready_delay = 0;

    // ENABLE stops the binner port in mid-frame, and the frame completes
    traffic("gaps", 3);
    reg_write(REG_CTRL, 32'h0);
    repeat (8) @(posedge clk);
    taken = stream_sent;
    repeat (100) begin
      @(posedge clk);
      if (bin_ready !== 1'b0)
        fail("bin_ready high while CTRL.ENABLE is 0");
    end
    if (stream_sent != taken)
      fail("primitives taken while CTRL.ENABLE is 0");
    reg_read(REG_STATUS, status);
    if ((status & ST_FRAME_OPEN) == 0)
      fail($sformatf("STATUS %h: CTRL.ENABLE closed the frame", status));
    reg_write(REG_CTRL, CTRL_ENABLE);
    wait (!stream_busy);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    close_frame(0, 0);
    if (axil_irq !== 1'b1)
      fail("axil_irq low with IRQ_STATUS.flush_done and its enable set");
    reg_write(REG_IRQ_STATUS, 32'h1, 4'b0000);
    reg_expect(REG_IRQ_STATUS, 32'h1, "W1C with no strobe");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, "W1C");
    repeat (4) @(posedge axil_aclk);
    if (axil_irq !== 1'b0)
      fail("axil_irq still high after IRQ_STATUS was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // CHUNK_LOG2 below 2 acts as 2, above 8 as 8
    lists.expect_empty_frame();
    configure(42'h4_0000, 42'h8_0000, 42'h9_0000, 1);
    open_frame(1, 1);
    close_frame(0, 0);
    configure(42'h100_0000, 42'h200_0000, 42'h201_0000, 15);
    open_frame(1, 1);
    close_frame(0, 0);

    sweep_clear_against_event();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors           = 0;
    rand_state       = 32'h1;
    seed             = 1;
    frame_allowed    = 0;
    stream_busy      = 0;
    stream_stop      = 0;
    stream_sent      = 0;
    stream_first     = 0;
    stream_last      = 0;
    write_busy       = 0;
    read_busy        = 0;
    read_accepted_cycle = 0;
    gap_percent      = 0;
    junk_on_stall    = 0;
    ready_mode       = READY_HIGH;
    words_total      = 0;
    axil_aborted     = 0;
    bready_delay     = 0;
    rready_delay     = 0;
    irq_first_high   = -1;
    reset_was_low    = 1;
    reset_first_edge = -1;
    latency_measured = 0;
    frame_head_base  = '0;
    frame_pool_base  = '0;
    frame_pool_limit = '0;
    frame_chunk_log2 = 4;
    for (int port = 0; port < 4; port++) begin
      ready_percent[port] = 100;
      burst_left[port] = 0;
    end

    rst_n        = 1'b0;
    axil_rst_n   = 1'b0;
    bin_valid    = 1'b0;
    bin_prim_id  = '0;
    bin_vtx0     = '0;
    bin_vtx1     = '0;
    bin_vtx2     = '0;
    bin_rect     = '0;
    wr_ready     = '0;
    axil_awvalid = 1'b0;
    axil_awaddr  = '0;
    axil_wvalid  = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr  = '0;
    axil_rready  = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    void'($value$plusargs("plant=%s", lists.plant));
    if ($value$plusargs("seed=%d", seed))
      rand_state = seed * 32'h9e37_79b9 + 32'h1;
    if (rand_state == 0)
      rand_state = 1;
    $timeformat(-9, 3, " ns", 0);
    $display("run %s, clock period %0.3f ns, seed %0d", test_name, period_ns, seed);

    // power-on reset of both domains
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    if (test_name != "reset_core" && test_name != "reset_axil" && test_name != "registers")
      wait_reset_end("power-on reset");

    case (test_name)
      "smoke":      run_case("smoke", 0, 0);
      "workload":   run_workload();
      "latency":    run_latency();
      "gaps":       run_case("gaps", 0, 0);
      "chunks":     run_case("chunks", 0, 0);
      "overflow":   run_case("overflow", 1, 0);
      "frames":     run_frames();
      "random":     run_random();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "registers":  run_registers();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
