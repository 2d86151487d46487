--- a/plc_tb.sv
+++ b/plc_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [11:0] REG_CNT_WORDS     = 12'h04c;
   localparam logic [11:0] REG_CNT_CHUNKS    = 12'h050;
   localparam logic [11:0] REG_CNT_DROPPED   = 12'h054;
+  localparam logic [11:0] REG_CNT_STALLS    = 12'h058;
 
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
   localparam logic [31:0] CTRL_CLEAR  = 32'h2;
@@ -45,21 +46,21 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   // Every register with its writable bits and kind (0 RO, 1 RW, 2 W1C, 3 CTRL)
-  localparam int NUM_REGS = 18;
+  localparam int NUM_REGS = 19;
 
   localparam logic [11:0] REG_ADDR [NUM_REGS] = '{
     REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_ENABLE, REG_IRQ_STATUS,
     REG_HEAD_BASE_LO, REG_HEAD_BASE_HI, REG_POOL_BASE_LO, REG_POOL_BASE_HI,
     REG_POOL_LIMIT_LO, REG_POOL_LIMIT_HI, REG_CHUNK_LOG2,
     REG_CNT_PRIMS, REG_CNT_RECORDS, REG_CNT_CLIPPED, REG_CNT_WORDS,
-    REG_CNT_CHUNKS, REG_CNT_DROPPED};
+    REG_CNT_CHUNKS, REG_CNT_DROPPED, REG_CNT_STALLS};
   localparam logic [31:0] REG_MASK [NUM_REGS] = '{
     32'h0, 32'h1, 32'h0, 32'h7, 32'h7,
     32'hffff_ffff, 32'h3ff, 32'hffff_ffff, 32'h3ff,
     32'hffff_ffff, 32'h3ff, 32'hf,
-    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
   localparam int REG_KIND [NUM_REGS] = '{
-    0, 3, 0, 1, 2, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0};
+    0, 3, 0, 1, 2, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0};
 
   // ==========================================================================
   // Block ports
@@ -67,7 +68,7 @@
 
   localparam int LANES_DEFAULT = 8;
   localparam int SCAN_CHAINS   = 4 * LANES_DEFAULT + 4;
-  localparam logic [31:0] ID_VALUE = {24'h504c43, 4'h1, 4'(LANES_DEFAULT)};
+  localparam logic [31:0] ID_VALUE = {24'h504c43, 4'h2, 4'(LANES_DEFAULT)};
 
   logic        clk;
   logic        rst_n;
@@ -213,6 +214,24 @@
   int          lane_latency [8];
   bit          latency_measured;
 
+  // stall count at the ports, one entry for each rising edge of clk
+  int unsigned stall_total [$];
+  int          stall_from [$];
+  int          stall_origin [$];
+  int          clear_written;
+  logic        ready_before [2];
+  int          aclk_last;
+  int          aclk_restart;
+  bit          aresetn_before;
+  int          interface_open_edge;
+  int          stall_read_edge;
+  logic [11:0] stall_read_addr;
+  int          stall_checked;
+  int          stall_unjudged;
+  bit          first_read_stalls;
+  logic [31:0] first_read_data;
+  int          first_read_edge;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -228,6 +247,9 @@
 
   task automatic finish_bench();
     repeat (4) @(posedge clk);
+    $display("CNT_STALLS: %0d reads judged against the port count, %0d not judged", stall_checked, stall_unjudged);
+    if (stall_checked == 0)
+      fail("no read of CNT_STALLS was judged");
     if (errors == 0 && lists.errors == 0 && protocol_errors == 0)
       $display("BENCH PASS");
     else
@@ -327,6 +349,139 @@
   end
 
   // ==========================================================================
+  // Stall count at the ports
+  // ==========================================================================
+
+  // Each segment of the edge history starts at its origin, the last edge
+  // whose cycle is not counted: two edges before axil_aclk restarts after a
+  // core reset, or the copying cycle of a CLEAR, which the ports show as
+  // three edges before bin_ready is next sampled high. An origin of -1
+  // marks a stretch the bench cannot judge.
+  function automatic void stall_segment(input int from, input int origin);
+    if (stall_origin.size() > 0 && stall_origin[stall_origin.size() - 1] < 0 && origin < 0)
+      return;
+    stall_from.push_back(from);
+    stall_origin.push_back(origin);
+  endfunction
+
+  // Cycles that a read taken at read_edge must return, or -1
+  function automatic longint stall_expected(input int read_edge);
+    int last;
+    int origin;
+    last   = read_edge - 2;
+    origin = -1;
+    if (last < 0 || last >= stall_total.size())
+      return -1;
+    if (clear_written >= 0 && last >= clear_written)
+      return -1;
+    for (int index = stall_from.size() - 1; index >= 0; index--) begin
+      if (stall_from[index] <= last) begin
+        origin = stall_origin[index];
+        break;
+      end
+    end
+    if (origin < 0)
+      return -1;
+    return longint'(stall_total[last]) - longint'(stall_total[origin]);
+  endfunction
+
+  // Inputs and registered outputs are sampled at the edge. The AXI4-Lite
+  // handshakes count only where axil_aclk rose with clk, which is known a
+  // quarter period later, when the gated clock is still high.
+  always @(posedge clk) begin : stall_monitor
+    int          edge_index;
+    logic        ready;
+    logic        aresetn;
+    bit          read_taken;
+    logic [11:0] read_addr;
+    bit          ctrl_written;
+    logic [31:0] ctrl_data;
+    edge_index   = stall_total.size();
+    ready        = bin_ready;
+    aresetn      = axil_aresetn;
+    read_taken   = (axil_arvalid === 1'b1 && axil_arready === 1'b1);
+    read_addr    = axil_araddr;
+    ctrl_written = (axil_awvalid === 1'b1 && axil_awready === 1'b1 && axil_wvalid === 1'b1 &&
+                    axil_wready === 1'b1 && axil_awaddr[11:2] == REG_CTRL[11:2] && axil_wstrb[0] === 1'b1);
+    ctrl_data    = axil_wdata;
+    stall_total.push_back((edge_index == 0 ? 0 : stall_total[edge_index - 1]) +
+                          ((bin_valid === 1'b1 && bin_ready === 1'b0) ? 1 : 0));
+
+    // core reset
+    if (rst_n !== 1'b1) begin
+      stall_segment(edge_index, -1);
+      clear_written = -1;
+    end
+
+    // CLEAR copied three edges before bin_ready rises after it
+    if (clear_written >= 0 && edge_index > clear_written + 2 && ready === 1'b1 && ready_before[0] === 1'b0 &&
+        ready_before[1] === 1'b0) begin
+      stall_segment(edge_index - 3, edge_index - 3);
+      clear_written = -1;
+    end
+    ready_before[1] = ready_before[0];
+    ready_before[0] = ready;
+
+    #(period_ns / 4.0);
+    if (axil_aclk === 1'b1) begin
+      if (edge_index > aclk_last + 2) begin
+        aclk_restart = edge_index;
+        stall_segment(edge_index - 2, edge_index - 2);
+        clear_written = -1;
+      end
+      aclk_last = edge_index;
+      if (aresetn === 1'b1 && !aresetn_before)
+        interface_open_edge = edge_index;
+      aresetn_before = (aresetn === 1'b1);
+      if (aresetn === 1'b1 && read_taken) begin
+        stall_read_edge = edge_index;
+        stall_read_addr = read_addr;
+      end
+
+      // A CLEAR with ENABLE at 0, or a command or ENABLE at 0 written before
+      // bin_ready has risen after a CLEAR, hides the copying cycle, so
+      // nothing is judged until the next CLEAR or core reset.
+      if (aresetn === 1'b1 && ctrl_written) begin
+        if (clear_written >= 0 && (ctrl_data[2:1] != 2'b00 || !ctrl_data[0])) begin
+          stall_segment(clear_written, -1);
+          clear_written = -1;
+        end else if (ctrl_data[1] && ctrl_data[0]) begin
+          clear_written = edge_index;
+        end else if (ctrl_data[1]) begin
+          stall_segment(edge_index, -1);
+        end
+      end
+    end
+  end
+
+  // Compares CNT_STALLS with the bench's count for the last read taken. A
+  // strict read fails where the bench has no count.
+  function automatic void stall_check(input logic [31:0] data, input string what, input bit strict);
+    longint expected;
+    if (stall_read_addr[11:2] != REG_CNT_STALLS[11:2]) begin
+      fail($sformatf("%s: the last read taken was of %h, not CNT_STALLS", what, stall_read_addr));
+      return;
+    end
+    expected = stall_expected(stall_read_edge);
+    if (expected < 0) begin
+      stall_unjudged++;
+      if (strict)
+        fail($sformatf("%s: no port count for the read of CNT_STALLS at edge %0d", what, stall_read_edge));
+      return;
+    end
+    stall_checked++;
+    if (data !== 32'(expected))
+      fail($sformatf("%s: CNT_STALLS reads %0d at edge %0d, the ports show %0d", what, data, stall_read_edge,
+                     expected));
+  endfunction
+
+  task automatic stall_expect(input string what, input bit strict, output logic [31:0] data);
+    reg_read(REG_CNT_STALLS, data);
+    if (!axil_aborted)
+      stall_check(data, what, strict);
+  endtask
+
+  // ==========================================================================
   // L2 model on the write ports
   // ==========================================================================
 
@@ -662,9 +817,25 @@
   // CNT_CHUNKS is left out, because the lanes refill their chunk pools as
   // soon as a CLEAR has emptied them
   task automatic counters_zero(input string what);
+    logic [31:0] data;
     for (int index = 0; index < 6; index++)
       if (REG_CNT_PRIMS + 12'(4 * index) != REG_CNT_CHUNKS)
         reg_expect(REG_CNT_PRIMS + 12'(4 * index), 32'h0, what);
+    stall_expect(what, 0, data);
+  endtask
+
+  // Every counter, CNT_STALLS judged against the ports on the way
+  task automatic counters_read(input string what, output logic [31:0] value [7]);
+    for (int index = 0; index < 6; index++)
+      reg_read(REG_CNT_PRIMS + 12'(4 * index), value[index]);
+    stall_expect(what, 1, value[6]);
+  endtask
+
+  // ENABLE at 0 for the given cycles while the binner waits
+  task automatic enable_pause(input int cycles);
+    reg_write(REG_CTRL, 32'h0);
+    repeat (cycles) @(posedge clk);
+    reg_write(REG_CTRL, CTRL_ENABLE);
   endtask
 
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
@@ -759,6 +930,7 @@
     logic [31:0] status;
     logic [31:0] irq_status;
     logic [31:0] counter [6];
+    logic [31:0] stalls;
     int          done_cycle;
     if (use_irq)
       reg_write(REG_IRQ_ENABLE, 32'h1);
@@ -800,6 +972,7 @@
       fail($sformatf("CNT_DROPPED %0d after an overflow", counter[5]));
     if (!overflow_expected && counter[5] !== 0)
       fail($sformatf("CNT_DROPPED %0d in a frame whose pool is large enough", counter[5]));
+    stall_expect("after FLUSH", 0, stalls);
 
     // lists, every word of which must have left before FLUSH_DONE was read
     if (lists.l2_last_cycle > done_cycle)
@@ -883,16 +1056,24 @@
     wait_reset_end(what);
     fork
       axil_write(REG_IRQ_ENABLE, 32'h5, 4'hf, 0, write_resp, write_cycle);
-      axil_read(REG_IRQ_ENABLE, data, read_resp, read_cycle);
+      axil_read(first_read_stalls ? REG_CNT_STALLS : REG_IRQ_ENABLE, data, read_resp, read_cycle);
     join
     $display("%s: first-cycle write taken %0d and read %0d axil cycles after the first edge with axil_aresetn high",
              what, write_cycle - reset_first_edge, read_cycle - reset_first_edge);
     if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
       fail($sformatf("%s: first-cycle write and read answered %b and %b", what, write_resp, read_resp));
-    if (write_cycle == read_cycle && data !== 32'h0)
-      fail($sformatf("%s: IRQ_ENABLE read %h with the first-cycle write, reset value 0 expected", what, data));
-    if (read_cycle > write_cycle && data !== 32'h5)
-      fail($sformatf("%s: IRQ_ENABLE read %h after the first-cycle write, 5 expected", what, data));
+    if (first_read_stalls) begin
+      first_read_data = data;
+      first_read_edge = stall_read_edge;
+      stall_check(data, what, 1);
+      $display("%s: CNT_STALLS read %0d in the first cycle, taken at edge %0d, %0d edges after the first with axil_aresetn high and %0d after axil_aclk restarted",
+               what, data, stall_read_edge, stall_read_edge - interface_open_edge, stall_read_edge - aclk_restart);
+    end else begin
+      if (write_cycle == read_cycle && data !== 32'h0)
+        fail($sformatf("%s: IRQ_ENABLE read %h with the first-cycle write, reset value 0 expected", what, data));
+      if (read_cycle > write_cycle && data !== 32'h5)
+        fail($sformatf("%s: IRQ_ENABLE read %h after the first-cycle write, 5 expected", what, data));
+    end
     reg_expect(REG_IRQ_ENABLE, 32'h5, $sformatf("%s: IRQ_ENABLE after the first-cycle write", what));
     reg_write(REG_IRQ_ENABLE, 32'h0);
 
@@ -943,12 +1124,19 @@
     first_access(1, "power-on reset");
     short_frame("after power-on");
 
-    // one-cycle core reset in mid-traffic
+    // one-cycle core reset in mid-traffic, after stalls and with bin_valid
+    // held through it
     traffic("gaps", 3);
+    enable_pause(12);
+    stall_expect("before the one-cycle core reset", 1, data);
+    if (data == 0)
+      fail("no stall counted before the one-cycle core reset");
     $display("cycle %0d: one-cycle core reset after %0d of %0d primitives", cycle, stream_sent, lists.prim_id.size());
     pulse_resets(1, 0, 1);
-    stop_stream();
+    first_read_stalls = 1;
     first_access(1, "one-cycle core reset");
+    first_read_stalls = 0;
+    stop_stream();
 
     // full traffic with every write port stalled, then released, so that
     // every record FIFO and word queue fills to its credit limit
@@ -982,9 +1170,11 @@
           reg_read(REG_STATUS, data);
       end
     join
-    stop_stream();
     ready_mode = READY_HIGH;
+    first_read_stalls = 1;
     first_access(1, "core reset alone");
+    first_read_stalls = 0;
+    stop_stream();
     short_frame("after the core reset alone");
 
     sweep_reset_against_refill();
@@ -1066,26 +1256,51 @@
   task automatic run_reset_axil();
     int          sent;
     logic [31:0] data;
+    logic [31:0] count_before [7];
+    logic [31:0] count_after [7];
     first_access(1, "power-on reset");
 
-    // AXI4-Lite reset alone: the frame goes on and must complete exactly
+    // AXI4-Lite reset alone: the frame goes on and must complete exactly,
+    // and every counter keeps its count through it
     traffic("gaps", 3);
+    enable_pause(12);
+    repeat (20) @(posedge clk);
+    counters_read("before the AXI4-Lite reset alone", count_before);
     sent = stream_sent;
     pulse_resets(0, 1, 6);
     if (stream_busy && stream_sent == sent)
       fail("no primitive was taken during the AXI4-Lite reset alone");
+    first_read_stalls = 1;
     first_access(0, "AXI4-Lite reset alone");
+    first_read_stalls = 0;
+    counters_read("after the AXI4-Lite reset alone", count_after);
+    $display("counters before and after the AXI4-Lite reset alone: %0d %0d %0d %0d %0d %0d %0d and %0d %0d %0d %0d %0d %0d %0d",
+             count_before[0], count_before[1], count_before[2], count_before[3], count_before[4], count_before[5], count_before[6],
+             count_after[0], count_after[1], count_after[2], count_after[3], count_after[4], count_after[5], count_after[6]);
+    for (int index = 0; index < 7; index++)
+      if (count_after[index] < count_before[index])
+        fail($sformatf("counter %h fell from %0d to %0d across the AXI4-Lite reset alone", REG_CNT_PRIMS + 12'(4 * index),
+                       count_before[index], count_after[index]));
+    if (count_before[0] == 0 || count_before[1] == 0 || count_before[4] == 0 || count_before[6] == 0)
+      fail("CNT_PRIMS, CNT_RECORDS, CNT_CHUNKS and CNT_STALLS must count before the AXI4-Lite reset alone");
+    if (count_after[0] > stream_sent)
+      fail($sformatf("CNT_PRIMS %0d after the AXI4-Lite reset alone, but %0d primitives were taken", count_after[0], stream_sent));
+    if (count_after[3] > lists.l2_frame_words)
+      fail($sformatf("CNT_WORDS %0d after the AXI4-Lite reset alone, but %0d words were written", count_after[3],
+                     lists.l2_frame_words));
     reg_read(REG_CNT_PRIMS, data);
     if (data == 0)
       fail("CNT_PRIMS cleared by the AXI4-Lite reset alone");
     wait (!stream_busy);
     close_frame(0, 0);
 
-    // both resets together in mid-traffic
+    // both resets together in mid-traffic, bin_valid held through them
     traffic("gaps", 3);
     pulse_resets(1, 1, 10);
-    stop_stream();
+    first_read_stalls = 1;
     first_access(1, "both resets");
+    first_read_stalls = 0;
+    stop_stream();
     short_frame("after both resets");
 
     // AXI4-Lite reset pulsed inside a core reset
@@ -1479,7 +1694,7 @@
     int          read_cycle;
     int          taken;
     logic [11:0] unmapped [6];
-    unmapped = '{12'h030, 12'h03c, 12'h058, 12'h05c, 12'h400, 12'hffc};
+    unmapped = '{12'h030, 12'h03c, 12'h05c, 12'h060, 12'h400, 12'hffc};
 
     // reset values
     first_access(1, "power-on reset");
@@ -1510,6 +1725,11 @@
       if (REG_KIND[index] == 1) begin
         reg_write(REG_ADDR[index], 32'ha5c3_5a3c);
         reg_expect(REG_ADDR[index], 32'ha5c3_5a3c & REG_MASK[index], "pattern write");
+        snapshot(later_value);
+        for (int other = 0; other < NUM_REGS; other++)
+          if (other != index && later_value[other] !== reset_value[other])
+            fail($sformatf("a write to register %h changed register %h from %h to %h", REG_ADDR[index],
+                           REG_ADDR[other], reset_value[other], later_value[other]));
         reg_write(REG_ADDR[index], reset_value[index]);
       end
     end
@@ -1634,6 +1854,180 @@
   endtask
 
   // ==========================================================================
+  // Stall counter
+  // ==========================================================================
+
+  // bin_valid high for exactly the given rising edges of clk
+  task automatic hold_valid(input int cycles);
+    @(negedge clk);
+    bin_prim_id = lists.prim_id[0];
+    bin_vtx0    = lists.prim_vtx0[0];
+    bin_vtx1    = lists.prim_vtx1[0];
+    bin_vtx2    = lists.prim_vtx2[0];
+    bin_rect    = lists.prim_rect[0];
+    bin_valid   = 1'b1;
+    repeat (cycles) @(negedge clk);
+    bin_valid   = 1'b0;
+  endtask
+
+  // Random write-port readiness and ENABLE pauses while the gaps case
+  // streams, with a read after every pause
+  task automatic random_stalls(input int pass);
+    logic [31:0] data;
+    int          pauses;
+    for (int port = 0; port < 4; port++)
+      ready_percent[port] = 20 + rand_below(70);
+    ready_mode  = (pass == 1) ? READY_BURST : READY_RANDOM;
+    gap_percent = 20;
+    lists.load_config("gaps");
+    lists.load_frame(0);
+    configure_case();
+    open_frame(1, 1);
+    start_stream();
+    pauses = 0;
+    while (stream_busy) begin
+      repeat (10 + rand_below(60)) @(posedge clk);
+      if (!stream_busy)
+        break;
+      enable_pause(rand_below(40));
+      stall_expect("random traffic", 1, data);
+      pauses++;
+    end
+    gap_percent = 0;
+    ready_mode  = READY_HIGH;
+    close_frame(0, 0);
+    $display("random stalls, pass %0d: %0d ENABLE pauses, CNT_STALLS %0d at the last pause", pass, pauses, data);
+  endtask
+
+  task automatic run_stalls();
+    logic [31:0] data;
+    int          start;
+    int          copy_edge;
+    int          held;
+    int          reset_edge;
+    int unsigned reset_count;
+
+    // no frame open and bin_valid held, then a core reset: a read N edges
+    // after axil_aclk restarts returns N
+    first_access(1, "power-on reset");
+    lists.load_config("smoke");
+    lists.load_frame(0);
+    configure_case();
+    start_stream();
+    repeat (40) @(posedge clk);
+    stall_expect("no frame open", 1, data);
+    if (data < 40)
+      fail($sformatf("CNT_STALLS %0d after bin_valid was held for 40 cycles with no frame open", data));
+    pulse_resets(1, 0, 3);
+    first_read_stalls = 1;
+    first_access(1, "core reset with bin_valid held");
+    first_read_stalls = 0;
+    if (first_read_data !== 32'(first_read_edge - aclk_restart))
+      fail($sformatf("CNT_STALLS %0d read %0d edges after axil_aclk restarted with bin_valid held", first_read_data,
+                     first_read_edge - aclk_restart));
+    stall_expect("bin_valid held after the core reset", 1, data);
+    stop_stream();
+
+    // CLEAR with bin_valid held: two cycles counted before the first transfer
+    configure_case();
+    stream_start(0, 1);
+    repeat (20) @(posedge clk);
+    open_frame(1, 0);
+    wait (!stream_busy);
+    repeat (4) @(posedge clk);
+    stall_expect("first transfer after a CLEAR", 1, data);
+    if (data !== 32'd2)
+      fail($sformatf("CNT_STALLS %0d after the first transfer of a frame whose CLEAR met bin_valid held, 2 expected", data));
+    stream_prims(1, lists.prim_id.size());
+    close_frame(0, 0);
+
+    // ENABLE at 0 and bin_valid high for exactly ten cycles
+    open_frame(1, 1);
+    reg_write(REG_CTRL, 32'h0);
+    repeat (8) @(posedge clk);
+    if (bin_ready !== 1'b0)
+      fail("bin_ready high eight cycles after CTRL.ENABLE was written 0");
+    hold_valid(10);
+    repeat (4) @(posedge clk);
+    stall_expect("ten-cycle stall", 1, data);
+    if (data !== 32'd10)
+      fail($sformatf("CNT_STALLS %0d after a ten-cycle stall", data));
+    reg_write(REG_CTRL, CTRL_ENABLE);
+    repeat (20) @(posedge clk);
+    stall_expect("ten-cycle stall, ENABLE at 1 again", 1, data);
+    if (data !== 32'd10)
+      fail($sformatf("CNT_STALLS %0d after a ten-cycle stall and ENABLE at 1 with bin_valid low", data));
+    stream_prims(0, lists.prim_id.size());
+    close_frame(0, 0);
+
+    // random readiness and ENABLE toggled in traffic
+    random_stalls(0);
+    random_stalls(1);
+
+    // AXI4-Lite reset alone while the stalled write ports hold the binner
+    // back, so that every cycle of it is counted
+    lists.load_config("gaps");
+    lists.load_frame(0);
+    configure_case();
+    open_frame(1, 1);
+    start_stream();
+    ready_mode = READY_LOW;
+    start = cycle;
+    held = 0;
+    while (held < 16 && cycle - start < 5000) begin
+      @(posedge clk);
+      held = (bin_ready === 1'b0) ? held + 1 : 0;
+    end
+    if (held < 16)
+      fail("the stalled write ports did not hold the binner back");
+    reset_edge = stall_total.size();
+    reset_count = stall_total[reset_edge - 1];
+    pulse_resets(0, 1, 20);
+    if (stall_total[stall_total.size() - 1] - reset_count != stall_total.size() - reset_edge)
+      fail("bin_ready rose during the AXI4-Lite reset with the write ports stalled");
+    first_read_stalls = 1;
+    first_access(0, "AXI4-Lite reset alone with the binner held back");
+    first_read_stalls = 0;
+    ready_mode = READY_HIGH;
+    wait (!stream_busy);
+    close_frame(0, 0);
+
+    // CLEAR in mid-traffic over a counted stall, bin_valid held. The new
+    // frame's lists go to other addresses, so the abandoned frame's words
+    // meet none of them.
+    lists.load_config("gaps");
+    lists.load_frame(0);
+    configure_case();
+    open_frame(1, 1);
+    start_stream();
+    wait_part_sent(3);
+    enable_pause(16);
+    stall_expect("before the CLEAR in mid-traffic", 1, data);
+    if (data == 0)
+      fail("no stall counted before the CLEAR in mid-traffic");
+    configure(42'h100_0000, 42'h110_0000, 42'h110_0800, 4);
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
+    start = cycle;
+    while (clear_written >= 0 && cycle - start < 20000)
+      @(posedge clk);
+    if (clear_written >= 0)
+      fail("bin_ready did not rise after the CLEAR in mid-traffic");
+    copy_edge = stall_from[stall_from.size() - 1];
+    stall_expect("after the CLEAR in mid-traffic", 1, data);
+    $display("CLEAR in mid-traffic: copying cycle at edge %0d, CNT_STALLS %0d at edge %0d", copy_edge, data,
+             stall_read_edge);
+    repeat (50) @(posedge clk);
+    stall_expect("traffic after the CLEAR in mid-traffic", 1, data);
+    stop_stream();
+    wait_status(ST_FRAME_OPEN | ST_BUSY, ST_FRAME_OPEN, 100000, "abandoned frame", data);
+    lists.load_frame(0);
+    configure_case();
+    open_frame(1, 1);
+    stream_prims(0, lists.prim_id.size());
+    close_frame(0, 0);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1661,6 +2055,19 @@
     reset_was_low    = 1;
     reset_first_edge = -1;
     latency_measured = 0;
+    clear_written    = -1;
+    ready_before     = '{1'bx, 1'bx};
+    aclk_last        = -1000;
+    aclk_restart     = -1;
+    aresetn_before   = 0;
+    interface_open_edge = -1;
+    stall_read_edge  = -1;
+    stall_read_addr  = '0;
+    stall_checked    = 0;
+    stall_unjudged   = 0;
+    first_read_stalls = 0;
+    first_read_data  = '0;
+    first_read_edge  = -1;
     frame_head_base  = '0;
     frame_pool_base  = '0;
     frame_pool_limit = '0;
@@ -1705,7 +2112,7 @@
     repeat (8) @(negedge clk);
     rst_n = 1'b1;
     axil_rst_n = 1'b1;
-    if (test_name != "reset_core" && test_name != "reset_axil" && test_name != "registers")
+    if (test_name != "reset_core" && test_name != "reset_axil" && test_name != "registers" && test_name != "stalls")
       wait_reset_end("power-on reset");
 
     case (test_name)
@@ -1720,6 +2127,7 @@
       "reset_core": run_reset_core();
       "reset_axil": run_reset_axil();
       "registers":  run_registers();
+      "stalls":     run_stalls();
       default:      fail($sformatf("unknown run %s", test_name));
     endcase
     finish_bench();
