==================
Run record: ECO 1
==================

1 Change
========

ECO 1 adds the stall counter ``CNT_STALLS`` at 0x058 and reads version 2
in ``ID`` (Interface Specification, section 5.1). The RTL change is
``eco/rtl.patch`` on a copy of the 1.0 RTL, and synthesis of the patched
top (35,858 cells) is the reference of the ECO's equivalence. The layout
change is made on the final database of the 1.0 top by the stage
``flow/eco1.tcl``, and the 1.0 top's final stage then fills, checks and
extracts the result. The lane is not touched.

The new logic is ``eco/plc_eco1_logic.sv``, synthesized alone with the
top's script. Its ports are nets of the 1.0 layout found by query: the D
net of ``bin_ready`` for a copy of that register, so that the stall
condition loads nothing on the path to the ``bin_ready`` port, the
buffered ``bin_valid``, the core reset and CLEAR registers, the AXI4-Lite
read and write handshakes and addresses, and the D nets of the read data
and response registers. The read mux of 1.0 is kept. The counter is ORed
in at its output, and ``SLVERR`` at 0x058 is cleared there. The ID's
version bits are patched at the same place, because synthesis of 1.0 folded
the constant into the mux and left no tie cell for them.

2 Runs
======

E1a placed the new logic as synthesized at the top's period. Its 32-bit
incrementer came out as a chain of OR gates, which the synthesis estimate
passed and the layout missed by 193.5 ps at SS (``cnt_stalls[30]``, 17
gates between the counter's flops). The new logic is now synthesized for
250 ps (constraints ``plc_eco1_logic_func.sdc``), which gives 241 cells,
135 of them SLVT. E1b met timing with that netlist.

The period of 250 ps was chosen by hand and not derived. The incrementer
sits in a path that the 690 ps cycle shares with the counter's flops and
the read mux, and the synthesis estimate of E1a had passed a chain that
the layout missed by 193.5 ps. A period near a third of the cycle was
taken so that synthesis would not map the incrementer as a chain again,
with margin for the wires to the counter's flops, and no longer period was
tried. The cost is the Vt mix of the new logic, 56% SLVT (135 of 241
cells), against 24% for the top's own cells. It is listed in section 5. E1c is the same stage
with the new registers' names escaped as in the 1.0 database: sign-off's
power check of run E1 (stopped) found the SPEF names of the unescaped
registers in no net. E1c's GDS equals E1b's byte for byte (SHA-256
``597e26f9...``). E2 is the whole sign-off of E1c with ``--record``, and
C12 the own checks on it (``make eco-checks``).

.. table:: ECO stage, run E1c

   ====================================  ==============================
   Figure                                Value
   ====================================  ==============================
   Cells added                           242 (241 new logic, 1 clock
                                         leaf buffer)
   Cells removed, resized, moved         0, 0, 0
   Nets rerouted or new                  308 (stage); 365 by sign-off's
                                         count of E2
   Region                                x 190 to 218 um, y 56 to 96 um
   Fillers of the region                 20,809 lifted; 19,721 put back
                                         in place, 1,088 covered for
                                         good, 55 new in gaps
   Setup WNS at SS, before and after     +3.7 ps, +3.7 ps
   Hold WNS at SS, before and after      +19.4 ps, +19.3 ps
   Hold WNS at FF, before and after      +5.0 ps, +1.5 ps
   Endpoints whose slack moved           30,369 by 0.5 ps or more or new,
                                         none negative
   ====================================  ==============================

The stage compares the slack of every register input and output port
before and after, with parasitics extracted from the routed wires each
time. Most moves are small and come from the port budgets, which count
from the register whose clock arrival lies nearest the mean: the new
registers move that mean. The largest setup losses are at the patched D
pins (``axil_rresp[1]`` from +337.4 to +134.7 ps, ``axil_rdata[4]`` from
+131.1 to +16.8 ps). The worst hold after the ECO is +1.5 ps at
``u_regs.pool_base[17]`` (+5.1 ps before), an input path from
``axil_wdata`` whose budget moved with the reference register.

Every new clock pin reaches the ``clk`` port through buffers only, and no
clock gate or the divider lies on the way. The report line of the first
flop:

.. code-block:: text

   clock trace u_counters.cnt_stalls\[0\]$_DFF_P_: clkbuf_eco1_clk (BUFx8_ASAP7_75t_L)
     <- clkbuf_8_11__f_clk (BUFx6f_ASAP7_75t_L) <- clkbuf_7_35_0_clk <- clkbuf_6_6__f_clk
     <- clkbuf_5_3_0_clk <- clkbuf_4_3_0_clk <- clkbuf_leaf_0_clk <- clkbuf_2_0__f_clk
     <- clkbuf_1_0_0_clk <- clkbuf_0_clk <- clock_trunk_1 <- clock_trunk_0 <- port clk

The 34 new flops join top chain 20 between ``u_counters.cnt_records[5]``
and ``u_counters.cnt_records[6]``, which brings that chain to 215 of the
top's own flops (2,155 with the lanes' flops on it).

The picture shows the region (white outline) with the 1.0 cells in grey,
the new cells in red and the new leaf buffer in yellow
(``eco/region_picture.py`` on the final DEF of E1c).

.. image:: ../doc/images/plc_top_eco_region.png

3 Sign-off and own checks
=========================

E2, the whole sign-off of the ECO top with ``--record``, gave SIGNOFF PASS
with 30 checks passed (antenna, rebuilt, faults and record not
applicable). Its 17 figures are written to ``runs/signoff.csv`` under
``plc_top_eco``.

.. code-block:: text

   E2, plc_top_eco (65 min 48 s, -j 12, beside other runs)
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  rtl          6 of 6 items passed, 263 s
   PASS  frozen       8 of 8 items passed, 269 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  drc          3 of 3 items passed, 2065 s
   PASS  ir           2 of 2 items passed, 2306 s
   PASS  slack        42 of 42 items passed, 2759 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS plc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. table:: Sign-off figures of the 1.0 top (F10) and the ECO top (E2)

   =============================  ============  ============
   Figure                         1.0 (F10)     ECO (E2)
   =============================  ============  ============
   Setup slack, SS                +4.01 ps      +3.99 ps
   Hold slack, worst mode at FF   +5.04 ps      +3.67 ps
   Timed endpoints                61,972        62,108
   Cell area                      8,860.5 um2   8,890.6 um2
   Wire length                    642,326 um    646,142 um
   Power on the workload          716.96 mW     717.00 mW
   IR drop VDD / VSS              1.89 / 1.55%  1.89 / 1.55%
   =============================  ============  ============

Sign-off's ``frozen`` check compares the ECO's final layout with the 1.0
top's final DEF. Ports, pins, pin order, outline, placement and the M8, V8
and M9 layers pass unchanged. It does not compare fillers, and an
exception naming the 1,088 covered fillers failed as matching no change
in a run of that check alone on E1b, so the list was dropped. Its figures are 242 cells
added, none removed, resized or moved.

The own checks of C12 on the ECO top with the 1.0 lanes pass, except its
own equivalence run, which had no answer until run Q3 (below). Flat
timing across both levels: setup +1.6 ps at SS, hold +1.3 ps at FF (1.0:
+1.3 and +2.4 ps). The clock report counts 14,121 top flops (34 more than
1.0), insertion 439.4 ps at most and skew 78.8 ps across all lanes and the
top. Hold cells stay at 0.49% of the top and 2.12% of the block, SLVT at
24.4% of the top and 11.6% of the block. Chain 20 shifts 256 of 256 bits.
The static drop estimate at the specification's macro power is 1.027% on
VDD and 0.856% on VSS, as for 1.0.

The own equivalence run (``make equivalence-plc_top_eco``, with the
patched RTL as reference and registers free to merge)
ended without an answer three times: in C12 with the patched top's
synthesis as its guide, in Q1 with the 1.0 top's, and in Q2 with both reset
inputs held for 40 cycles, where its budget ran out after 2,310 s. Each
time it named the AXI4-Lite outputs and the ``read_ready`` register as
suspects and left 2,275 registers of the reference unpaired, among them
``u_expander.head``, which the ECO does not touch.

The cause lay in the guide. The synthesis stages that guide the checker
carry a register table naming the instance of each RTL register in the
synthesized netlist. The ECO netlist keeps the 1.0 synthesis's instance
names, and two registers whose reset the two syntheses mapped differently
carry other name suffixes in the patched synthesis:
``g_port[1].u_port.sent`` and ``u_counters.prim_q``. The patched table
named these two instances, which the ECO netlist lacks, and the 1.0 table
lacked the 34 new registers. Either way, the guide did not fit, and the
checker's search without it ran out of budget. With the two names of the
patched table changed to the ECO netlist's, the same job ended EQUIVALENT
in a scratch run, and so did a run of the patched RTL's netlist against
the ECO netlist without a guide.

The equivalence recipe now rewrites the copied table by script (see
``tools/``) so that each kept register names the netlist's instance with
the same register name. The script fails when a register has no such
instance or several. On the patched table against the 1.0 netlist, it
failed as it should (34 registers not matched, exit 1).

Run Q3 is ``make equivalence-plc_top_eco equivalence-plc_top
equivalence-plc_lane`` on the build of commit ``929d610`` with the
rewritten table. It took 34 s. The ECO top (2 of 14,301 registers renamed
in the table), the 1.0 top and the lane (none renamed) were each proved
equivalent to their RTL (exit 0), with registers free to merge, ``scan_en``
held at 0 and the macros compared at their pins. The log lines are in
Team Tools of NOUAKCHOTT-PLC (in ``tools/``), section 6.

CI now runs this equivalence of the ECO top too, beside sign-off's
``equiv``; run R8 (``.ci/run`` on a clean checkout of commit ``a69edb0``,
empty home folder) passed with it in 936 s.

4 DRC windows
=============

Sign-off's DRC of the top checks 343 of the die's 1,715 windows, each
9.96 um square. ``eco/drc_windows.py`` lists the 30 windows in which the
ECO placed a cell or routed a net, from the 1.0 and ECO final DEF files,
and reads which of them a DRC run checked. It failed, as it should, while
windows were left unchecked.

.. table:: DRC runs of the ECO top and the ECO's windows they checked

   =====  ==========  ========  ==================  ==============
   Run    Seed        Windows   ECO windows         Found
   =====  ==========  ========  ==================  ==============
   E2     default     343       19 of 30            nothing
   D3     2           343       20 of 30            nothing
   D5     3           343       23 of 30            nothing
   D6     4           343       25 of 30            nothing
   D7     9           343       23 of 30            nothing
   D8     11          343       21 of 30            nothing
   D9     12          343       20 of 30            nothing
   =====  ==========  ========  ==================  ==============

E2, D3 and D5 together checked 25 of the 30, and D6 added window 21,2
(column and row from the lower left corner). Windows 20,1, 20,2, 21,1 and
21,3 remained. The draw of a seed is fixed once its window layouts are
written, so seeds 5 to 15 were started with one core each, their windows
read, and each run stopped: seeds 9 (20,2 and 21,3), 11 (20,1 and 20,2)
and 12 (21,1) cover the rest between them, and they ran in full as D7, D8
and D9 with five cores each. With them every one of the 30 windows was
checked in some run, and ``make eco-drc-coverage`` over the seven runs
passes (30 of 30).

5 Not checked
=============

The fillers of the region are outside sign-off's ``frozen`` check, and
the ECO's report names those it removed. The stall counter's 32-bit wrap is
reached only in the model's tests. Hold at FF is thin after the ECO
(+1.5 ps in the flow, +1.3 ps flat). The new logic was synthesized at a
period of 250 ps chosen by hand (section 2), and 56% of it is SLVT.

6 Release 1.1
=============

Release 1.1 is commit ``7bd4b2f``.

K3a was the first ``make signoff`` in a clean checkout of commit
``4b5e240``, with empty build and home folders. It stopped after 999 s with
exit 2. The lane gave SIGNOFF PASS, but the disk filled during the top's
sign-off ("no space left on device"), mostly with the outputs of the DRC
seed runs. Those outputs were deleted, apart from the window layouts and
results that ``make eco-drc-coverage`` reads, and the run was started
again from an empty build folder.

K3 is that run again: ``make signoff`` in a clean checkout of ``4b5e240``,
empty build and home folders, 10,052 s (2 h 47 min), exit 0.

.. code-block:: text

   SIGNOFF PASS plc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS plc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check_floorplan: 23 passed, 0 failed
   1.0 top:  flat_timing: 268 items, 0 missed (func SS setup +1.3 ps, FF hold +2.4 ps)
             clock_report: 252 items, 0 missed (skew 78.8 ps, 14,087 top flops)
             hold_cells, vt_mix, reset_xprop, scan_chains, scan_shift: 0 missed
             PASS ir_estimate: 1.027% against 2.0%; flow gate: 0 unlisted failure(s)
             equivalence of plc_lane and plc_top: equivalent (exit 0)
   ECO top:  flat_timing: 268 items, 0 missed (func SS setup +1.6 ps, FF hold +1.3 ps)
             clock_report: 252 items, 0 missed (skew 78.8 ps, 14,121 top flops)
             hold_cells, vt_mix, reset_xprop, scan_chains, scan_shift: 0 missed
             PASS ir_estimate: 1.027% against 2.0%; flow gate: 0 unlisted failure(s)
             equivalence of plc_top_eco: equivalent (exit 0), 2 guide names rewritten

The ECO top's figures equal E2's: setup +3.99 ps, hold +3.67 ps, 242 cells
added, die 170,020 um2, aspect 1.4001, power 717 mW. The GDS sums are the
released 1.0 ones (lane ``15bfbf14...019de``, top ``782a7daf...f48d9e``)
and the ECO top's ``597e26f9...f90230``, as in the project build.

K4a, ``make handoff`` on K3's build with commit ``4b5e240``, stopped at
once: the lane views' check summed their sources under the paths of the
ECO view, while their stamp holds the build folder's paths. The project
build stopped the same way. Commit ``7bd4b2f`` passes the build folder's
paths to that check; its only other differences from ``4b5e240`` are run
records and the README, and ``make signoff`` does not run the hand-off
recipe. K4 is ``make handoff`` with ``7bd4b2f`` on K3's build; it wrote the
lane's and the ECO top's views with their manifests. The ECO top's
manifest gives GDS ``597e26f9...``, and its views equal those of the
project build with the same commit.

V5 is the whole sign-off of ``plc_top_eco`` with ``--release`` on K3's
build, with ``-j 10`` and its own output folder (72 min 58 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 1950 s
   PASS  ir           2 of 2 items passed, 3989 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS plc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
