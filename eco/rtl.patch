--- a/top/plc_axil_regs.sv
+++ b/top/plc_axil_regs.sv
@@ -44,6 +44,7 @@
   input  logic [31:0]           cnt_words,
   input  logic [31:0]           cnt_chunks,
   input  logic [31:0]           cnt_dropped,
+  input  logic [31:0]           cnt_stalls,
 
   // Registers toward the core
   output logic                  ctrl_enable,
@@ -77,11 +78,12 @@
   localparam logic [9:0] REG_CNT_WORDS     = 10'h013;
   localparam logic [9:0] REG_CNT_CHUNKS    = 10'h014;
   localparam logic [9:0] REG_CNT_DROPPED   = 10'h015;
+  localparam logic [9:0] REG_CNT_STALLS    = 10'h016;
 
-  localparam logic [31:0] ID_VALUE = {24'h504C43, 4'd1, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h504C43, 4'd2, 4'(LANES)};
 
   function automatic logic mapped(input logic [9:0] index);
-    return (index <= REG_CHUNK_LOG2) | ((index >= REG_CNT_PRIMS) & (index <= REG_CNT_DROPPED));
+    return (index <= REG_CHUNK_LOG2) | ((index >= REG_CNT_PRIMS) & (index <= REG_CNT_STALLS));
   endfunction
 
   // --------------------------------------------------------------------------
@@ -235,6 +237,7 @@
       REG_CNT_WORDS:     read_value = cnt_words;
       REG_CNT_CHUNKS:    read_value = cnt_chunks;
       REG_CNT_DROPPED:   read_value = cnt_dropped;
+      REG_CNT_STALLS:    read_value = cnt_stalls;
       default:           read_value = '0;
     endcase
   end
--- a/top/plc_counters.sv
+++ b/top/plc_counters.sv
@@ -12,12 +12,14 @@
   input  logic [2:0]  words_sent,
   input  logic        chunk_granted,
   input  logic [3:0]  records_dropped,
+  input  logic        bin_stall,
   output logic [31:0] cnt_prims,
   output logic [31:0] cnt_records,
   output logic [31:0] cnt_clipped,
   output logic [31:0] cnt_words,
   output logic [31:0] cnt_chunks,
-  output logic [31:0] cnt_dropped
+  output logic [31:0] cnt_dropped,
+  output logic [31:0] cnt_stalls
 );
 
   // Increments are registered first, so the adders start from flops
@@ -27,6 +29,7 @@
   logic [2:0] words_q;
   logic       chunks_q;
   logic [3:0] dropped_q;
+  logic       stalls_q;
 
   always_ff @(posedge clk) begin
     if (rst || clear) begin
@@ -36,6 +39,7 @@
       words_q   <= '0;
       chunks_q  <= 1'b0;
       dropped_q <= '0;
+      stalls_q  <= 1'b0;
     end else begin
       prim_q    <= prim_accepted;
       records_q <= records_issued;
@@ -43,6 +47,7 @@
       words_q   <= words_sent;
       chunks_q  <= chunk_granted;
       dropped_q <= records_dropped;
+      stalls_q  <= bin_stall;
     end
   end
 
@@ -54,6 +59,7 @@
       cnt_words   <= '0;
       cnt_chunks  <= '0;
       cnt_dropped <= '0;
+      cnt_stalls  <= '0;
     end else begin
       cnt_prims   <= cnt_prims + 32'(prim_q);
       cnt_records <= cnt_records + 32'(records_q);
@@ -61,6 +67,7 @@
       cnt_words   <= cnt_words + 32'(words_q);
       cnt_chunks  <= cnt_chunks + 32'(chunks_q);
       cnt_dropped <= cnt_dropped + 32'(dropped_q);
+      cnt_stalls  <= cnt_stalls + 32'(stalls_q);
     end
   end
 
--- a/top/plc_expander.sv
+++ b/top/plc_expander.sv
@@ -38,7 +38,8 @@
   output logic                   prim_accepted,
   output logic [3:0]             records_issued,
   output logic [3:0]             tiles_clipped,
-  output logic                   intake_idle
+  output logic                   intake_idle,
+  output logic                   bin_stall
 );
 
   // --------------------------------------------------------------------------
@@ -173,6 +174,21 @@
     end
   end
 
+  // A copy of bin_ready for the stall counter. It takes the same next value
+  // and reset, so it always equals bin_ready, and the stall condition loads
+  // the copy instead of the register that drives the bin_ready port.
+  logic bin_ready_copy;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bin_ready_copy <= 1'b0;
+    end else begin
+      bin_ready_copy <= intake_open & ~(head_valid_next & spare_valid_next);
+    end
+  end
+
+  assign bin_stall = bin_valid & ~bin_ready_copy;
+
   always_ff @(posedge clk) begin
     if (head_load) begin
       head <= head_next;
--- a/top/plc_top.sv
+++ b/top/plc_top.sv
@@ -190,6 +190,8 @@
   logic [31:0]       cnt_words;
   logic [31:0]       cnt_chunks;
   logic [31:0]       cnt_dropped;
+  logic [31:0]       cnt_stalls;
+  logic              bin_stall;
 
   plc_axil_regs #(
     .LANES (LANES)
@@ -227,6 +229,7 @@
     .cnt_words         (cnt_words),
     .cnt_chunks        (cnt_chunks),
     .cnt_dropped       (cnt_dropped),
+    .cnt_stalls        (cnt_stalls),
     .ctrl_enable       (ctrl_enable),
     .cmd_clear         (axil_cmd_clear),
     .cmd_flush         (axil_cmd_flush),
@@ -329,7 +332,8 @@
     .prim_accepted   (prim_accepted),
     .records_issued  (records_issued),
     .tiles_clipped   (tiles_clipped),
-    .intake_idle     (intake_idle)
+    .intake_idle     (intake_idle),
+    .bin_stall       (bin_stall)
   );
 
   plc_rec_credits #(
@@ -480,12 +484,14 @@
     .words_sent      (words_sent_south),
     .chunk_granted   (chunk_granted_south),
     .records_dropped (records_dropped),
+    .bin_stall       (bin_stall),
     .cnt_prims       (cnt_prims),
     .cnt_records     (cnt_records),
     .cnt_clipped     (cnt_clipped),
     .cnt_words       (cnt_words),
     .cnt_chunks      (cnt_chunks),
-    .cnt_dropped     (cnt_dropped)
+    .cnt_dropped     (cnt_dropped),
+    .cnt_stalls      (cnt_stalls)
   );
 
   // --------------------------------------------------------------------------
