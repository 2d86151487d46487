===================================
Power Analysis of Release 1.3
===================================

Release 1.3 draws 717.0 mW on the workload run (``test=workload``, mode
``func``, corner TT) in its sign-off run W11, of which each of the eight
lanes counts at the 87.0 mW of the lane's own sign-off run W6. Release 1.4
must bring these to the goals of 52.2 mW for the lane and 430.2 mW for the
top, 40% below 1.3 at each level, which the locked limits of
``plc_lane_lp`` and ``plc_top_lp`` hold (design review case PW4). This
record breaks both figures down before any change, and ranks the levers of
release 1.4 by their expected saving.

Three runs made it, and five more tried the static drop estimate of
release 1.4 (section 9.5). LA1 is ``make power-breakdown-1.3``, which runs
``checks/power_breakdown.py`` on the sign-off folders of W6 and W11 and
writes every table of sections 1 to 8 and the bounds of section 9 into
``runs/power_1_3.rst``, the generated fragment that this record includes.
LA2 is one workload run of the testbench in the simulator with a probe on
``u_lane_0`` that counts the accesses and enables of section 4 and the
unused accesses of section 9 (section 9.3). LA3 is ``make
self-test-power-breakdown``, in which the script stopped on each of six bad
copies of the lane's inputs (section 9.4). The make include is
``checks/power.mk``.

Every figure of the register files rests on their typical-only Liberty
views and is an estimate. The views charge 1.345 pJ on every rising and
every falling edge of ``rclk`` and ``wclk``, whatever ``ren_in`` and
``wen_in`` say. A real register file spends less on a disabled edge, so the
savings on silicon will be smaller than those given here.

1 Workload and totals
=====================

The lane's run covers 3,886.5 cycles of the workload and the top's 3,910.5,
from the same testbench and seed. The lane's activity is that of
``u_lane_0`` in the top's testbench (the lane's design file names that
instance). The table gives the totals and the locked goals.

.. include:: power_1_3.rst
   :start-after: .. begin-totals
   :end-before: .. end-totals

The top counts each lane at one figure, the ``macro_mw`` of 87.0 mW in its
sign-off configuration, because the lane's timing view holds no power. Its
own cells drew 21.0 mW (W11). The top's goal of 430.2 mW therefore leaves
409.2 mW for the eight lanes, 51.15 mW a lane, which is below the lane's own
goal of 52.2 mW: the top's goal binds the lanes. With the top's own cells
10% lower (18.9 mW, the plan's aim) each lane may draw 51.41 mW.

2 Internal, switching and leakage, and clock, sequential, combinational and macro
==================================================================================

Sign-off's parts and groups are below, in mW. The ``instances.tsv`` of each
run sums to these figures within 10\ :sup:`-6`, which the script checks
before it writes a table. At the top, the lanes enter only through
``macro_mw`` and are shown on a row of their own.

.. include:: power_1_3.rst
   :start-after: .. begin-parts
   :end-before: .. end-parts

Internal power is 95.3% of the lane, and almost all of it is the register
files' clock pins (section 3). Sign-off's clock group holds the clock tree's
buffers and gates with the switching of the nets that they drive; the flops'
own clock-pin power is in the sequential group (section 6). Of the top's
own 21.0 mW, 51% is sequential.

3 Register files by clock pin and data pins
===========================================

Each of the ten register files of the lane is broken down below (W6, in
mW, estimates). The clock pins follow from the view and the activity as the
timer takes them: the mean of the rise and fall energies times the pin's
transitions per second, 1.345 pJ x 2.899 x 10\ :sup:`9` = 3.899 mW for each
pin. The enables are the internal power of ``ren_in`` and ``wen_in``, the
read data the switching of the ``rdata_out`` nets, and the leakage the
view's 128.9 uW. For every register file these parts add up to sign-off's
internal power within 1%, which the script checks.

.. include:: power_1_3.rst
   :start-after: .. begin-register-files
   :end-before: .. end-register-files

The 20 clock pins draw 77.97 mW, 89.6% of the lane. The view also states
0.013 pJ a transition on the address, data and mask buses, but at the level
of each bus and not of its bits, and the timer applies none of it. Sign-off
thus leaves out 0.83 mW a lane (last column, not in the totals). Release 1.4
is measured by the same timer, so the comparison holds, but a real register
file would spend that power.

4 Register-file enables
=======================

The enables of each register file are given below as shares of the
workload's cycles, from the static probabilities of ``ren_in`` and
``wen_in`` in W6's activity. Only the rising edge of a cycle with the
enable high does work, while the view charges both edges of every cycle, so
the share of charged edges that work is half the enable share. The last
column is the clock-pin power spent on cycles without an access, which a
gate on the enable itself would save.

.. include:: power_1_3.rst
   :start-after: .. begin-enables
   :end-before: .. end-enables

A record reads and writes one bank. Of lane 0's 1,536 state reads, 1,024
are records and 512 the tile steps of the two FLUSH commands; of its 2,048
writes, 1,024 are records, 512 FLUSH steps and 512 CLEAR steps. More of the
records fall in bank 1 (793) than in bank 0 (231). The word queue is read
and written once for each of the 1,059 words of the lane.

The gates of release 1.4 take their enables from registers only, and
``advance`` stays on ``ren_in`` and ``wen_in`` (design review case PW1), so
a gate is also open in each cycle in which its record stalls. Run LA2
counted those enables on ``u_lane_0`` over 3,886 cycles, of which 1,027
stalled. The read enable is the issue register's valid bit, an operation
other than CLEAR and the bank bit of ``state_read_tile``, and the write
enable is ``writeback_valid`` and the bank bit of ``writeback_address``.
The probe's access counts equal those of W6's activity.

.. table:: Accesses and registered gate enables of u_lane_0 (run LA2)

   ==============================  ========  =================  ========  =================
   Clock pins                      Accesses  Share of cycles    Enabled   Share of cycles
   ==============================  ========  =================  ========  =================
   Bank 0 ``rclk``, each of 4      487       12.5%              932       24.0%
   Bank 1 ``rclk``, each of 4      1,049     27.0%              1,618     41.6%
   Bank 0 ``wclk``, each of 4      743       19.1%              1,181     30.4%
   Bank 1 ``wclk``, each of 4      1,305     33.6%              1,888     48.6%
   Word queue ``rclk``, each of 2  1,059     27.3%              1,059     27.3%
   Word queue ``wclk``, each of 2  1,059     27.3%              1,059     27.3%
   ==============================  ========  =================  ========  =================

The stalled cycles cost the state macros 4,056 ``rclk`` and 4,084 ``wclk``
pin-cycles, 8.2 mW a lane (estimate). The word queue's gates are exact,
because its read and write enables are already decodes of registers.

5 Units of the hierarchy
========================

Each unit's power is below, from each instance's power in W6 and W11. The
layout netlist is flat, so a cell keeps its unit only where its name does
(flops, clock gates, ties and the register files). Every other logic cell is
shared among the units of the registers, register files and gates that it
feeds, through any other such cells, in equal parts for each load; a cell
that feeds only ports or lanes is shared by what drives it instead. Clock
buffers form a row of their own, and the level's own port and status
registers another.

.. include:: power_1_3.rst
   :start-after: .. begin-units
   :end-before: .. end-units

In the lane the tile state and the word queue are 92% of the power, and
both are almost wholly register files. The pipeline's units draw 0.03 to
0.93 mW each. At the top the lanes are 97.1%; of the top's own 21.0 mW, the
four write ports (``g_port``, 6.25 mW) and the clock buffers (5.70 mW)
lead.

6 Clock tree
============

The clock tree of each level is broken down below. Buffers and gates give
their internal and leakage power. The switching of each net that a clock
cell drives gives the net's capacitance by 0.5 C V\ :sup:`2` D, with D the
driver's transitions per second and V = 0.7 V; the Liberty capacitance of
each load pin is taken out of it and the rest is wire. The flops' clock-pin
power is read from the kit's ``CLK`` pin tables at a 20 ps transition (the
tables change by under 1% from 10 to 40 ps), each condition weighted by the
static probabilities of the flop's pins and summed over both supply pins as
the timer does. On the lane's flops whose data never change this matches
their whole internal power within 1%.

.. include:: power_1_3.rst
   :start-after: .. begin-clock-tree
   :end-before: .. end-clock-tree

The lane's tree, 5.66 mW, is about twice sign-off's clock group, because
the flops' clock pins (2.74 mW) sit in the sequential group. The tree also
charges the register files' 20 clock pins, 25 fF each, with 0.355 mW. The
top's tree draws 15.24 mW, 9.46 mW of it in the clock pins of its 14,303
running flops.

7 Clock-gating coverage and efficiency
======================================

Each flop's clock pin is traced back through buffers and gates to the clock
port. Coverage is the share of clocked flops with a clock gate on that
path, and efficiency the share of flop-cycles that the gates removed, from
each clock pin's transitions against those of the clock. The divider's gate
in ``u_clk_div`` makes ``axil_clk`` and is not counted as a gate; the
top's 182 flops behind it are counted against the divided clock. The spare
flops, whose clocks are tied off, are left out.

.. include:: power_1_3.rst
   :start-after: .. begin-gating
   :end-before: .. end-gating

The lane is well gated: 95.4% of its flops sit behind one of its 63 gates,
and 78.7% of all flop-cycles are gated off. The top's coverage is 65.7%.
Its 4,905 ungated flops draw 8.28 mW in their clock pins, 39% of the top's
own power, and change on few cycles: the write ports' skid slots
(``slot_word``, 1,272 flops) on 6.2% of cycles at most, the allocator's
``group`` register never. The last column of the two tables is the clock-pin
power that a gate would save if it opened only in the cycles in which the
register changes, an upper bound, since a real enable is open at least that
often and the gate itself draws power.

8 Standard-cell power
=====================

The standard cells of each level (``power_mw`` less ``macro_power_mw``)
are below, with the share of the clock tree of section 6.

.. include:: power_1_3.rst
   :start-after: .. begin-standard-cells
   :end-before: .. end-standard-cells

The lane's standard cells draw 7.59 mW (W6) and the top's own 21.00 mW
(W11). The clock tree is 74.6% and 72.5% of them. Leakage is under 0.2 mW
at either level at TT, and the hold cells draw 0.04 mW in the lane and
0.01 mW in the top. The plan's aim of 10% below 1.3 is 6.83 mW for the lane
and 18.90 mW for the top.

9 Levers
========

9.1 Ranking
-----------

The levers are ranked below by their expected saving over the block, eight
lanes and the top. The register-file levers are estimates on the typical-only
views. Each state-macro figure counts the pin-cycles that the lever removes
in LA2, at 2.690 pJ a pin-cycle (1.003 uW over the workload); the word
queue's figure is W6's idle clock-pin power of section 4. The gates' own
power is left out of L1 to L3. Twenty gates draw about 0.03 mW (1.4 uW
each, as the busiest gates of W6), and taking the 25 fF macro pins off the
tree saves about 0.2 mW a lane, so the net change is small.

.. table:: Levers of release 1.4, ranked by expected saving

   ====  ====================================================  ============  ==============  ============  ==============================================
   ID    Lever                                                 Lane (mW)     Top's own (mW)  Block (mW)    Estimated from
   ====  ====================================================  ============  ==============  ============  ==============================================
   L1    Gate the eight state macros' ``rclk`` by issue        20.96         0               167.7         LA2: 10,200 enabled pin-cycles against 31.19
         valid, operation other than CLEAR and bank bit                                                    mW ungated (W6)
   L2    Gate the eight state macros' ``wclk`` by write-back   18.87         0               151.0         LA2: 12,276 enabled pin-cycles against 31.19
         valid and bank bit                                                                                mW ungated (W6)
   L3    Gate the word queue's ``rclk`` and ``wclk`` by its    11.35         0               90.8          W6: ``ren_in`` and ``wen_in`` at 27.2% of
         registered pop and push                                                                           cycles, both already decodes of registers
   L4    Issue no state read for a record whose tile is 1 to   3.09          0               24.7          LA2: 764 of 1,536 reads, 3,084 pin-cycles with
         5 places ahead, since the forwarding paths replace                                                their stalls
         the whole row
   L5    No read or write of state macro 0 on a FLUSH step,    1.79          0               14.3          LA2: 897 ``rclk`` and 891 ``wclk`` pin-cycles
         which only writes back the strip and ID fields that                                               of macro 0 in both banks
         it read
   L6    Gate ungated flops, first those whose enable          0.67 at most  9.27 at most    14.6 at most  W6, W11: clock-pin power of each ungated
         synthesis left as a mux (top: write-port slots,                                                   register times its cycles without a change
         allocator, expander)                                                                              (section 7); ranked below L5 because a real
                                                                                                           enable is open more often
   L7    No write of state macro 3 when the record left the    1.63          0               13.0          LA2: 1,626 ``wclk`` pin-cycles of 1,247 writes
         list pointer where it was                                                                         that left the row as it was (512 FLUSH steps,
                                                                                                           735 records)
   L8    No write of state macro 2 when the partial word is    0.68          0               5.4           LA2: 679 record writes that left the row as it
         unchanged                                                                                         was; needs a 64-bit compare in the merge stage
   L9    Clock tree structure (levels, cluster and buffer      0.20          0.38            2.0           W6, W11: 10% of the buffers, their inputs and
         sizes, wire)                                                                                      wire (1.97 and 3.77 mW); the 10% is an
                                                                                                           assumption
   L10   Vt recovery of SLVT cells with slack, and downsizing  0.018         0.161           0.30          W6, W11: each SLVT cell's leakage scaled by
                                                                                                           its LVT twin's; downsizing not measured
   L11   Fewer hold buffers                                    0.038 whole   0.013 whole     0.32 whole    W6, W11: the power of all hold cells
   ====  ====================================================  ============  ==============  ============  ==============================================

With L1 to L3 the lane comes to about 35.8 mW (87.0 less 51.2) and the top
to about 307.6 mW, both inside their goals; L4, L5, L7 and L8 bring the lane
to about 28.6 mW and the top to about 250 mW (estimates). L1 and L2 already
carry the 8.2 mW of stalled edges that case PW1 accepts (section 4). Whether
a register could close a gate one cycle ahead of a stall was not studied, so
that power is not ranked (section 9.6). L9's saving was not measured, and
its figure is an assumption. L10 and L11 save nothing measurable at TT and
are recorded as dropped. The gates and the enables of L1 to L4 match those
of the Lane Microarchitecture, sections 2.3 and 10.1, whose run LR9 gives
770 to 774 state reads a lane with L4 and 6.0 open clock pins in an average
cycle; LA2 gives 772 and 6.08 for ``u_lane_0``.

9.2 Bounds from the sign-off runs
---------------------------------

The generated bounds are below. The first table gates each register file's
clock pins on its own enables, the lower limit of any gate (W6), and the
second gives the standard-cell bounds behind L6 and L9 to L11.

.. include:: power_1_3.rst
   :start-after: .. begin-levers
   :end-before: .. end-levers

9.3 Counting run LA2
--------------------

LA2 ran the release 1.0 testbench and RTL (the lane's RTL is unchanged since
1.0) with ``+test=workload``, seed 1 and a 0.690 ns period in the simulator,
inside the wrapper below, which counts on ``u_lane_0`` at every rising edge
of ``clk``, sampled before the edge. The run ended with ``BENCH PASS`` and
the workload's figures (8,000 records and 4,000 words a kcycle), and its
access counts equal those of W6's activity. A write leaves its row
unchanged when the register file's row at the write address equals the
write data before the edge. The CLEAR steps' writes are always counted,
although in the second frame 247 of macro 0's and 247 of macro 3's find
the row already cleared, because no register tells a gate so.

.. code-block:: text

   PROBE cycles 3886 stalled 1027 queue_reads 1059 queue_writes 1059
   PROBE bank 0 reads record 231 flush 256 forwarded record 111 flush 0
   PROBE bank 1 reads record 793 flush 256 forwarded record 653 flush 0

The enabled cycles of each state macro's clock pin are below, for the
enables as in 1.3 and then with each lever added to the ones before it.

.. table:: Enabled cycles of each state macro's clock pins in u_lane_0 (run LA2)

   ===========  ======  ==========  ===========  =======  =======  ===========
   Clock pin    Macro   1.3 enable  L1, L2 gate  With L4  With L7  With L5, L8
   ===========  ======  ==========  ===========  =======  =======  ===========
   Bank 0 rclk  0       487         932          816      816      424
   Bank 0 rclk  1 to 3  487         932          816      816      816
   Bank 1 rclk  0       1,049       1,618        963      963      458
   Bank 1 rclk  1 to 3  1,049       1,618        963      963      963
   Bank 0 wclk  0       743         1,181        1,181    1,181    797
   Bank 0 wclk  1       743         1,181        1,181    1,181    1,181
   Bank 0 wclk  2       743         1,181        1,181    1,181    1,091
   Bank 0 wclk  3       743         1,181        1,181    694      694
   Bank 1 wclk  0       1,305       1,888        1,888    1,888    1,381
   Bank 1 wclk  1       1,305       1,888        1,888    1,888    1,888
   Bank 1 wclk  2       1,305       1,888        1,888    1,888    1,299
   Bank 1 wclk  3       1,305       1,888        1,888    749      749
   ===========  ======  ==========  ===========  =======  =======  ===========

The wrapper (``power_probe.sv``, kept with this record only) is:

.. code-block:: systemverilog

   `timescale 1ns/1ps
   module power_probe;
     plc_tb u_bench ();
     localparam logic [1:0] OP_RECORD = 2'd0, OP_CLEAR = 2'd1, OP_FLUSH = 2'd2;
     `define L u_bench.dut.u_lane_0
     `define RF(b, c) `L.u_state.g_bank[b].g_macro[c].u_sram.u_macro

     // Enabled cycles: 0 as in 1.3, 1 registered gate, 2 with L4 and L7,
     // 3 also L5, 4 also L8
     longint cycles, stalled, queue_read, queue_write;
     longint read_on [2][4][5], write_on [2][4][5], reads [2][3], forwarded [2][3];
     logic [1:0] writeback_op, op;
     logic read_gate, write_gate, same_tile, same_row;

     always @(posedge u_bench.clk) begin
       cycles++;
       if (`L.advance !== 1'b1) stalled++;
       if (`L.advance === 1'b1 && `L.merge_valid === 1'b1) writeback_op <= `L.merge_op;
       if (`L.u_word_queue.u_sram_data.u_macro.ren_in === 1'b1) queue_read++;
       if (`L.u_word_queue.u_sram_data.u_macro.wen_in === 1'b1) queue_write++;
       op = `L.u_issue.issue_record.op;
       same_tile = (`L.read_valid && `L.read_record.tile == `L.state_read_tile)
                || (`L.encode_valid && `L.encode_record.tile == `L.state_read_tile)
                || (`L.offset_valid && `L.offset_tile == `L.state_read_tile)
                || (`L.merge_valid && `L.merge_tile == `L.state_read_tile)
                || (`L.writeback_valid && `L.writeback_tile == `L.state_read_tile);
       if (`L.state_read === 1'b1) begin
         reads[`L.state_read_tile[7]][op]++;
         if (same_tile) forwarded[`L.state_read_tile[7]][op]++;
       end
       for (int b = 0; b < 2; b++) begin
         read_gate  = `L.issue_valid === 1'b1 && op != OP_CLEAR && `L.state_read_tile[7] == b;
         write_gate = `L.writeback_valid === 1'b1 && `L.writeback_address[7] == b;
         for (int c = 0; c < 4; c++) begin
           if (read_gate) begin
             read_on[b][c][1]++;
             if (!same_tile) begin
               read_on[b][c][2]++;
               if (!(c == 0 && op == OP_FLUSH)) begin
                 read_on[b][c][3]++;
                 read_on[b][c][4]++;
               end
             end
           end
           if (write_gate) begin
             write_on[b][c][1]++;
             case ({b[0], c[1:0]})
               3'd0: same_row = `RF(0, 0).memory[`L.writeback_address[6:0]] === `L.u_state.write_row[0];
               3'd1: same_row = `RF(0, 1).memory[`L.writeback_address[6:0]] === `L.u_state.write_row[1];
               3'd2: same_row = `RF(0, 2).memory[`L.writeback_address[6:0]] === `L.u_state.write_row[2];
               3'd3: same_row = `RF(0, 3).memory[`L.writeback_address[6:0]] === `L.u_state.write_row[3];
               3'd4: same_row = `RF(1, 0).memory[`L.writeback_address[6:0]] === `L.u_state.write_row[0];
               3'd5: same_row = `RF(1, 1).memory[`L.writeback_address[6:0]] === `L.u_state.write_row[1];
               3'd6: same_row = `RF(1, 2).memory[`L.writeback_address[6:0]] === `L.u_state.write_row[2];
               default: same_row = `RF(1, 3).memory[`L.writeback_address[6:0]] === `L.u_state.write_row[3];
             endcase
             if (!(c == 3 && writeback_op != OP_CLEAR && same_row)) begin
               write_on[b][c][2]++;
               if (!(c == 0 && writeback_op == OP_FLUSH)) begin
                 write_on[b][c][3]++;
                 if (!(c == 2 && writeback_op == OP_RECORD && same_row)) write_on[b][c][4]++;
               end
             end
           end
         end
       end
     end

     `define COUNT(b, c) \
       if (`RF(b, c).ren_in === 1'b1) read_on[b][c][0]++; \
       if (`RF(b, c).wen_in === 1'b1) write_on[b][c][0]++;
     always @(posedge u_bench.clk) begin
       `COUNT(0, 0) `COUNT(0, 1) `COUNT(0, 2) `COUNT(0, 3)
       `COUNT(1, 0) `COUNT(1, 1) `COUNT(1, 2) `COUNT(1, 3)
     end

     final begin
       $display("PROBE cycles %0d stalled %0d queue_reads %0d queue_writes %0d",
                cycles, stalled, queue_read, queue_write);
       for (int b = 0; b < 2; b++) begin
         $display("PROBE bank %0d reads record %0d flush %0d forwarded record %0d flush %0d",
                  b, reads[b][0], reads[b][2], forwarded[b][0], forwarded[b][2]);
         for (int c = 0; c < 4; c++) begin
           $display("PROBE bank %0d macro %0d rclk %0d %0d %0d %0d %0d", b, c, read_on[b][c][0],
                    read_on[b][c][1], read_on[b][c][2], read_on[b][c][3], read_on[b][c][4]);
           $display("PROBE bank %0d macro %0d wclk %0d %0d %0d %0d %0d", b, c, write_on[b][c][0],
                    write_on[b][c][1], write_on[b][c][2], write_on[b][c][3], write_on[b][c][4]);
         end
       end
     end
   endmodule

It was run beside the testbench's own sources, as the bench runs of the
Makefile list them, with ``--top power_probe``.

9.4 Generator and self-test
---------------------------

``checks/power_breakdown.py`` takes each level as ``--lane NAME=RUN`` or
``--top NAME=RUN`` and reads ``build/signoff/NAME`` (``report.json``,
``power/instances.tsv``, ``clocks.log``, ``power.log``, ``power.tcl`` with
its Liberty files, ``ports.sdc``, ``activity/activity.tcl`` and the
component count of ``layout/final.def``) and ``build/NAME/6_final.v``. It
stops with a message on a missing file or figure, a line that it cannot
read, an instance list that differs from the layout's or the netlist's, and
sums that differ from sign-off's figures. Each level is a column, so the
release 1.4 breakdown is written beside 1.3 by naming ``plc_lane_lp`` and
``plc_top_lp`` with their runs after the levels of 1.3, into a fragment of
its own.

In LA3 the real lane passed and each bad copy stopped the script with the
reason below, so the self-test passed.

.. table:: Bad inputs of the self-test (run LA3)

   ==================================  =================================================================
   Bad input                           Message
   ==================================  =================================================================
   A register file's line removed      ``instances.tsv lists 127781 instances and the layout holds 127782``
   A filler's line removed             ``instances.tsv lists 127781 instances and the layout holds 127782``
   Header columns swapped              ``the header is not instance, cell, internal_w, ...``
   Register files' values swapped      ``instances.tsv sums to 4.977626 mW of internal_power_mw``, against 82.903026
   ``leakage_power_mw`` removed        ``report.json has no figure leakage_power_mw``
   First activity line garbled         ``activity.tcl:1: cannot read 'set ::so::activity(chunk_deny)" ...``
   ==================================  =================================================================

9.5 Static drop at the stated register-file power
--------------------------------------------------

Once the clocks are gated, a register file's Liberty power can fall below
the 2.0 and 1.2 mW that the power grid was derived for. With L1 to L8,
state macro 3 of bank 0 takes 816 ``rclk`` and 694 ``wclk`` pin-cycles in
LA2, about 1.51 mW, and with its leakage 1.64 mW, so sign-off's drop would
no longer be the conservative figure (design review case PW3). The
project's own estimate, ``checks/ir_estimate.tcl``, sets each register file
to the stated power and solves a level's grid. It was tried on the 1.3
levels with the parameters that the 1.4 levels need: the lane fed along its
M6 supply pins against its 1.0% share, and the top fed at the points of its
sign-off configuration, with each lane at its own run's power and its
register files at the stated power, against 2.0%.

.. table:: Static drop estimates on the 1.3 levels (runs LA4 to LA8)

   =====  ========================  ==============================  =========  ========  =======
   Run    Level                     Register files (mW)             Drop (%)   Limit     Verdict
   =====  ========================  ==============================  =========  ========  =======
   LA4    ``plc_lane_spare``        2.0 and 1.2, stated             0.696      1.0       PASS
   LA5    ``plc_lane_spare``        40 and 24, twenty times         0.804      1.0       PASS
   LA6    ``plc_lane_spare``        100 and 60, fifty times         2.009      1.0       FAIL
   LA7    ``plc_top_eco2``          2.0 and 1.2, stated             1.027      2.0       PASS
   LA8    ``plc_top_eco2``          40 and 24, twenty times         3.114      2.0       FAIL
   =====  ========================  ==============================  =========  ========  =======

The lane's worst point at the stated power is a clock buffer of the macro
branch (4.87 mV on VSS); its register files add about 0.14 mV for each mW,
so the lane misses its 1.0% only above about 50 mW a register file. A
self-test of the lane's estimate therefore needs fifty times the stated
power, where the top's fails at twenty times.

9.6 Not measured
----------------

- Downsizing: the sign-off folders hold no slack for each cell, so L10
  gives the threshold swap alone.
- The enables that L6 would use: each register's bound assumes an enable
  open only when the register changes.
- L9's saving, which needs a trial of the tree.
- Glitch power: the activity comes from a simulation without cell delays.
- The bus-level energies of the register files (section 3), which the timer
  does not apply.
- Lanes other than ``u_lane_0``: LA2 counted lane 0, whose activity sign-off
  uses for the lane.
- The stalled edges of the state macros' gates, 8.2 mW a lane at most,
  which a gate could save only with a register that knows of a stall one
  cycle ahead.

10 Release 1.4 beside 1.3
=========================

Release 1.4 draws 31.9 mW a lane (sign-off run G2) and 275.8 mW for the
block (G3), against 87.0 and 717.0 mW in 1.3 and the locked goals of 52.2
and 430.2 mW. Sign-off counts each lane of the top at the power of the
lane's own run (31.91 mW), so the top's configuration gives the lane no
``macro_mw``. LA9 is ``make power-breakdown-1.4``, which writes the tables
below into ``runs/power_1_4.rst`` from the sign-off folders of W6, W11, G2
and G3.

The whole saving rests on the register files' typical-only views, which
charge a disabled edge of ``rclk`` or ``wclk`` in full. The gates remove
those edges, so the figures here count every removed edge at 1.345 pJ. A
real register file spends less on a disabled edge than the view says, so
silicon would save less than these figures.

10.1 Totals
-----------

The table gives both releases at each level.

.. include:: power_1_4.rst
   :start-after: .. begin-totals
   :end-before: .. end-totals

10.2 Register files
-------------------

Each state macro's ``rclk`` now takes 0.81 to 0.96 mW and its ``wclk`` 1.18
to 1.88 mW, against 3.90 mW each in 1.3, and the word queue's clock pins
1.06 mW against 3.90 mW. The register files of a lane draw 24.98 mW against
79.41 mW. Bank 1 draws more than bank 0 because the workload's tiles fall
more often in its half.

.. include:: power_1_4.rst
   :start-after: .. begin-register-files
   :end-before: .. end-register-files

10.3 Clock tree and gating
--------------------------

The lane's tree lost 245 buffers, since the register files' clock pins now
hang on a branch of 20 gates, and its clock tree draws 5.04 mW against
5.66 mW. The 20 gates add to the lane's count of clock gates (83 against
63). The flops' coverage and efficiency are those of 1.3, because no flop
gating was added.

.. include:: power_1_4.rst
   :start-after: .. begin-clock-tree
   :end-before: .. end-clock-tree

.. include:: power_1_4.rst
   :start-after: .. begin-gating
   :end-before: .. end-gating

10.4 Standard cells
-------------------

The lane's standard cells draw 6.928 mW against 7.587 mW (8.7% less) and
the top's own 20.535 mW against 21.004 mW (2.2% less). Neither level
reaches the plan's aim of 10% below 1.3; neither is above 1.3.

.. include:: power_1_4.rst
   :start-after: .. begin-standard-cells
   :end-before: .. end-standard-cells

10.5 Levers taken and dropped
-----------------------------

The table gives each lever of section 9.1 and what release 1.4 did with it.

.. table:: Levers in release 1.4

   ====  =============================================  ==========================================================
   ID    Lever                                          Release 1.4
   ====  =============================================  ==========================================================
   L1    State ``rclk`` gates                           taken; 0.81 to 0.96 mW a pin (G2)
   L2    State ``wclk`` gates                           taken; 1.18 to 1.88 mW a pin (G2)
   L3    Word queue's clock gates                       taken; 1.06 mW a pin (G2)
   L4    No state read for a forwarded record           taken; the read gates close for it (Lane Microarchitecture,
                                                        section 2.3)
   L5    No macro 0 access on FLUSH steps               not taken
   L6    Gating of ungated flops                        not taken; needs RTL or synthesis changes
   L7    No macro 3 write for an unmoved pointer        not taken; rests on an invariant of the memory contents
   L8    No macro 2 write for an unchanged word         not taken
   L9    Clock tree structure                           not tried
   L10   SLVT to LVT, downsizing                        measured at about 1% of the lane's standard-cell power at
                                                        global route (runs LW1 and LW2), not in the flow
   L11   Fewer hold cells                               dropped: 1,369 against 1,367 in the lane
   ====  =============================================  ==========================================================

10.6 Static drop at the stated register-file power
--------------------------------------------------

Own check run C2 estimates the static drop with each register file at the
specification's 2.0 and 1.2 mW (design review case PW3). The lane reads
1.029% against its 1.0% and fails: its worst point is the north row buffer
of the hand-built early macro branch, ``early_macro_north`` at (59.3,
98.6) um, which stands in a channel between the register files at the
centre of its gates, 2.8 um along the row's rails from the nearest core M5
strap pair. The same estimate on the 1.3 lane read 0.696% (LA4), whose
cells there are fewer. The top reads 0.842% against its 2.0% and passes
(C2). Each self-test failed at raised register-file power, as it must.
A later stage on the routed lane moves both row buffers under their nearest
core strap pair, and the lane then reads 0.766% (C7, Run record: Static
Drop of the Gated-Clock Lane at the Stated Power).
