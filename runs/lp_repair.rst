==================================================
Run record: Repair of Release 1.4 and its New Top
==================================================

1 Defects and repair
====================

Four defects of the release 1.4 RTL were mended by a fourth RTL patch,
``lp/rtl_fix.patch``, on the release 1.4 RTL. The earlier releases keep
their RTL and patches.

.. table:: Defects and repair

   ==  =========================================  ===============================================
   #   Defect                                     Repair
   ==  =========================================  ===============================================
   1   The AXI4-Lite reset stage's asynchronous   A two-stage synchroniser on ``clk``
       output reached ``enable_core``, the CLEAR  (``u_axil_reset_core``) gives the register side
       and FLUSH requests and every register of   and the core the reset. Only ``axil_aresetn`` and
       the register side through logic            the masked AXI4-Lite outputs follow the
                                                  asynchronous assertion
   2   After a one- or two-edge ``rst_n`` pulse   The ready signal also clears the first stage
       on an ``axil_aclk`` edge, a stale sample   while it is low
       of the ready signal counted as the first
       release edge (E + 24, not E + 26)
   3   ``STATUS.BUSY`` read 0 with a word on its  BUSY also takes the requests themselves and
       way north, and one ``axil_aclk`` edge      stays high until the drain conditions have held
       late after a command write                 for 32 cycles, the filter starting once the
                                                  north idle flag first reads idle after a reset
   4   The design's assertions fired in mode      Each assertion stops at an edge with
       ``shift``                                  ``scan_en`` high until the next reset
   ==  =========================================  ===============================================

The register side now enters and leaves reset two ``clk`` edges after
``axil_aresetn``. The repair's own bench (``runs/lp_repair_bench.rst``)
shows that the first access after a reset is taken one ``axil_aclk`` cycle
later than before, which the locked bench accepts in all 12 runs.

2 Constraints and the reset path check
======================================

The common top constraints bounded every path from ``rst_n`` and
``axil_rst_n`` by one core period and took them off hold. Written from the
ports alone, the bound also covered the paths through the asynchronous set
of the AXI4-Lite reset stage into the core, so no check saw them. The
repaired top reads ``constraints/lp_top_func.sdc`` and ``lp_top_shift.sdc``,
which set ``reset_paths_narrow`` before the common file and add
``lp_reset_paths.sdc``: the bound runs only to the five synchroniser input
pins. The earlier tops read the common file as before; their layouts were
rebuilt on it with the same GDS sums (run B2).

A first version also made the seven reset-masked AXI4-Lite outputs false
paths from the reset ports. The sign-off subset S2 (``--only
exceptions,constrained,sdc,crossings`` on B5, 35 minutes) failed it: the
exception matched no path in any mode, because timing traces no path
through the reset stages' set and clear arcs. The outputs now keep only a
named list in the constraints, which the own check reads, and S2 passed
``constrained``, ``sdc`` and ``crossings``.

OpenSTA times no path through a preset or clear arc by default, so the
own check ``make check-reset-paths`` (``checks/reset_paths.tcl`` and
``checks/reset_paths.py``) turns those arcs on, gives the reset ports a
clocked arrival and lists every path from them. A path that ends anywhere
but at a pin that the exceptions name fails the check.

.. table:: Reset path check

   =====  ==========================================  ========================  =============
   Run    Netlist, with the repaired top's SDC        Paths                     Verdict
   =====  ==========================================  ========================  =============
   RP1    1.3 top, final (self-test)                  11 bounded, 306 other     fails, as the
                                                      (``u_regs``, intake and   self-test
                                                      command registers)        requires
   RP2    repaired top, synthesis                     13 bounded, 0 other       passes
   RP3    repaired top, final (B6)                    13 bounded (worst slack   passes
                                                      379.1 ps), 14 to masked
                                                      outputs, 0 other
   =====  ==========================================  ========================  =============

3 Layout of the repaired top
============================

The lane's netlist is the same as in release 1.4, since the lane's part of
the repair changes assertions alone, and its layout was not redone (GDS
``32f25ef4``). The top was laid out anew on the same floorplan.

.. table:: Layout runs of the repaired top

   ===  ===========================================  =============  ============  ==========================================
   Run  Change                                       Setup SS (ps)  Hold FF (ps)  Spares
   ===  ===========================================  =============  ============  ==========================================
   B2   repaired RTL, common SDC in synthesis        -7.7           +5.0          71 cells out of reach (62.2 um)
   B3   hard blockages over the lane channels        -              -             placement fails on the channels' tap cells
   B4   soft blockages, SDC in ``constraints/lp/``   -34.2          +5.1          worst 29.9 um
   B5   soft blockages, SDC beside the common files  +4.6           +4.2          worst 29.9 um
   B6   as B5, no exception on the masked outputs    +3.1           +4.5          worst 29.9 um
   ===  ===========================================  =============  ============  ==========================================

In B2 the placer and the resizer put 11 cells (clock buffers, an inverter
and a repair buffer) into the 10 um channels between lanes stacked one
above the other. The spare plan keeps clusters out of those channels, so
the grid point at column 4, row 5 lost its window and the planner left 71
cells out of reach. ``flow/channels_top.tcl`` lays a soft placement
blockage over each of the six channels of the gated-clock top, and B5 has
no cell in any of them. In B4 the repaired top had been synthesized with no
clock, because synthesis reads an SDC only in its own folder and the
sign-off helper's, and ``constraints/lp/plc_top_func.sdc`` could not source
the common file. Its worst path, ``bin_rect[2]`` to
``u_expander.x_edge[3]``, missed by 34.2 ps. With the files beside the
common ones (B5) synthesis is timed again (worst slack -1.7 ps before
layout).

The flow's figures of B6, the layout that is signed off, are setup +3.1 ps
at SS and hold +4.5 ps at FF on extracted wires, no global-route overflow
and no router violation, with 45 spare clusters (855 cells) and GDS
``2bc4bea2``. Synthesis gave -20.3 ps before layout in B6 against -1.7 ps
in B5, for the same RTL, after the exception on the outputs was dropped. No ECO script of release 1.4 became unneeded:
the lane's flavour swap (``lp/lane_eco.tsv``) still makes its final
database. B6 is the routed database on which the top's output buffer stage
of section 6 runs (B8).

4 Sign-off
==========

The lane was signed off on the repaired RTL in G4: SIGNOFF OPEN, 28 passed,
``mutants`` open on the pending list as in G2. Its layout is that of G2.

The first sign-off of the repaired top, G5 (on B6), failed ``gatesim`` on
all 12 runs of seed 2 (seed 1 passed), each at 2 ns:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 951 s
     fail final/test=smoke: fails from seed2: %Error: plc_lane_chunk_pool.sv:137:
     Assertion failed in plc_tb.dut.u_u_lane_4.u_chunk_pool.a_answer_expected

Gate simulation starts from a random state. The core reset pipeline held
random bits for its first edges and handed lane 4 a one-edge reset before
the real reset arrived. The lane's checks armed on that edge, and the top's
random chunk answer register, not yet reset, then fired
``a_answer_expected``. The checks armed at the first edge with their reset
asserted, which such a pulse satisfies. The pipeline's random bits reach a
lane for at most three edges, while the real core reset holds every lane's
and the top's reset for at least 17 and the lane bench holds the lane's for
8, so the checks now arm at the fourth edge in a row. The netlists are
unchanged (B7), G5 was stopped before its end, and the lane was signed off
again.

S3, ``--only gatesim`` on the repaired top with the new arming, passed
24 of 24. G6 signed off the lane again (SIGNOFF OPEN, 28 passed,
``mutants`` pending, setup +4.4 ps, hold +1.9 ps, 31.46 mW). G7 signed off
the top (B6):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 3478 s
   FAIL  electrical   12 of 13 items passed, 3474 s
     fail port_buffers: 3 ports meet logic with no buffer or pad between:
     axil_arready, axil_bvalid, axil_rvalid
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL plc_top_lp (not signed off): 28 passed; failed: electrical; open: levels

The three outputs are the ones that the reset masks (``x & port_reset_n``).
The flow buffers every input port at placement but leaves the outputs to
electrical repair, which put a buffer before these three in the first
build and none in B6, where the AND gates drive the 10 fF port load within
their limits. The item went on the pending list after G7 and was
mended by a scripted ECO on B6 (section 6).

.. table:: Sign-off of the repaired release

   ==========================  =================  =============  ===============
   Figure                      Repaired (G6, G7)  First build    Limit or goal
                                                  (G2, G3)
   ==========================  =================  =============  ===============
   Lane setup, hold            +4.4, +1.9 ps      +4.4, +1.9 ps  >= 0
   Top setup, hold             +8.6, +4.5 ps      +8.5, +3.4 ps  >= 0
   Lane power                  31.46 mW           31.91 mW       <= 52.2 mW
   Block power                 272.14 mW          275.81 mW      <= 430.2 mW
   Register files of a lane    24.61 mW           24.98 mW       recorded
   Top static drop             1.122 %            0.80 %         <= 2.0 %
   ==========================  =================  =============  ===============

The power of both levels falls a little because the bench's CLEAR and FLUSH
polls now wait out the BUSY filter, with the blocks idle.

5 Own checks
============

``make -k lp-checks`` (C3) on the signed-off builds passed every check but
two. The lane's static drop with the register files at the stated power
reads 1.026% against 1.0% at ``early_macro_north``, as in the first build
(1.029% in C2). Flat timing of the block misses setup at SS by 0.6 ps from
``g_port[2].u_port.wr_addr[36]`` to the port ``wr2_addr[36]``, where
sign-off's timing of the top passed with +8.6 ps; the difference between
the two was not looked into. The reset path check passed (13 bounded, 14
to masked outputs), the top's static drop at stated power reads 1.161%
against 2.0%, the block's clock skew 86.4 ps, hold cells 2.04% and SLVT
10.40%, and the spare distance by role 27.2 um in the lane and 27.9 um in
the top.

C5 repeated ``make -k lp-checks`` on B8 after G9 with the same results and
the same two failures; only the top's cell counts moved by the three
buffers. A first attempt, C4, ran while G8 had emptied the top's sign-off
folder, and its static drop estimate of the top stopped for want of
sign-off's power table, as the check must. ``make handoff`` (H4) wrote the
hand-off of both repaired levels from G6 and G9, with the power breakdown
of 31.458 mW a lane and 272.137 mW for the block.

C6 ran ``make -k lp-checks`` on B9 after G10. Flat timing now passes
(setup +3.1 ps at SS, hold +2.8 ps at FF), and only the lane's static drop
at the stated register-file power still fails (1.026%). H5 wrote the
hand-off again from G6 and G10.

6 Output port buffers
=====================

Placement buffers every input port, and an output port gets a buffer only
where electrical repair puts one for the port's load. In B6 the three
masked outputs are driven by ``AND2x2`` cells that meet the 10 fF load, so
repair left them alone. A scripted ECO on the routed top,
``flow/port_buffers_eco.tcl``, now runs between the top's final stage and
its spare stage. It finds every output port whose driver is not a buffer,
places a ``BUFx3_ASAP7_75t_R`` beside the driver with every other cell
locked, and routes the two nets of each such port again. The port keeps
its net. The stage stops if a start cell moves, if a buffer net has no
wire, or if an endpoint whose slack moved by 0.5 ps or more ends negative.
It also stops on an input port that meets anything but a single buffer or
hold buffer, which the placement stage rules out.

B8 is the stage on B6's routed database, followed by the release 1.4 spare
stage:

.. code-block:: text

   output ports driven by logic: 3
     axil_arready         _36812_ (AND2x2_ASAP7_75t_L)
     axil_bvalid          _36806_ (AND2x2_ASAP7_75t_L)
     axil_rvalid          _36804_ (AND2x2_ASAP7_75t_L)
   slack max  axil_arready          352.5    328.9
   slack min  axil_arready           60.3     69.0
   endpoints with slack moved by 0.5 ps or more: 8, negative: 0
   summary: 3 output ports buffered, 697 fillers lifted, setup WNS SS 3.1 to 3.1 ps,
     hold WNS FF 4.5 to 4.5 ps, 8 endpoints moved, 0 negative
   detailed route violations: 0

.. table:: Top before and after the output buffers

   ==============================  ==============  ==============  ==============
   Figure (flow, extracted)        B6              B8              B9
   ==============================  ==============  ==============  ==============
   Setup WNS at SS                 +3.1 ps         +3.1 ps         +3.1 ps
   Hold WNS at FF                  +4.5 ps         +4.5 ps         +4.5 ps
   Outputs without a buffer        3               0               0
   Flavour swaps (section 7)       0               0               3
   Standard cell area              8,795.2 um2     8,795.4 um2     8,795.4 um2
   Spare clusters, worst reach     45, 29.9 um     45, 29.9 um     45, 29.9 um
   Router violations               0               0               0
   GDS                             ``2bc4bea2``    ``3ff9511b``    ``6c10f3a8``
   ==============================  ==============  ==============  ==============

GDS sums are the first digits of SHA-256. B8's is that of CI run R16's
clean build of commit ``7d3049b``, since B9 replaced B8 in the build
folder; B9's is the same in the build folder and in R18's clean build.

G8, the first sign-off of B8, passed ``port_buffers``, and its
``electrical`` check failed only because the pending row of G7 had
nothing left to judge. The run was stopped there, after 35 minutes, with
every check up to ``slack`` passed, and the row was taken off the list.

G9 signed off B8 again with the row gone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2414 s
   PASS  slack        48 of 48 items passed, 2426 s
   PASS  power        3 of 3 items passed, 3264 s
   PASS  ir           2 of 2 items passed, 4220 s
   OPEN  levels       0 of 1 items passed, 0 s
     fail plc_lane: build/signoff/plc_lane_lp/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN plc_top_lp (not signed off): 29 passed; open: levels

Its figures are those of G7: setup +8.6 ps, hold +4.5 ps, 272.14 mW,
static drop 1.122% on VSS and 1.060% on VDD. The top is open only through
the lane's mutant item.

7 Flat timing of the block
==========================

The flat timing of the own checks (C3 on B6, C5 on B8) missed setup at SS
by 0.6 ps from ``g_port[2].u_port.wr_addr[36]`` to the port
``wr2_addr[36]``, where sign-off timed the same path with +57.8 ps (G9).
A probe of the flat run showed the cause. The port budgets count from the
register clock pin nearest the mean arrival of all registers on ``clk``.
Timed flat, that mean is the block's, and nearly every register sits in a
lane, so the reference was a lane flop at 396.8 ps, against a top flop in
sign-off's timing of the top with the lanes as timing views:

.. code-block:: text

   1086.8 ^ u_lane_3/u_dictionary.g_entry[27].vtx0[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -380.0  694.2   output external delay
           -0.6   slack (VIOLATED)

The flat budget is the block's own, so the path was mended and the check
left as it is. The top's plan ``lp/top_eco.tsv`` swaps the path's inverter
and two buffers for SLVT cells of the same footprint on the routed top,
before the output buffers (B9, flow/lp_eco.tcl in a folder of its own).
The next output paths in the flat run had +6.8 ps (``wr2_addr[6]``) and
more, and no other path was negative. A probe of the flat run on B9 put
``wr2_addr[36]`` above +20 ps, with ``wr2_addr[6]`` still the worst
output.

G10 signed off B9 with the figures of G9 (SIGNOFF OPEN, 29 passed, only
``levels`` open; setup +8.6 ps, hold +4.5 ps, 272.14 mW, static drop
1.122%). CI run R18 passed on commit ``970f3e7`` in 3,623 s, beside G10.

8 Lane mutants
==============

The lane catches 25 of the 30 mutants of its draw, one short of the bar. Two
survivors belong to the gating and change only power (mutants 9 and 12).
A probe bench of the lane alone (run M1), written from the specifications
and kept out of the tree and of sign-off, looked for traffic that catches
one of the other three:

- Mutants 2 (``encode_state`` bit 215, ``last_id`` bit 14, stuck at 0)
  and 18 (the FLUSH branch of the encoder field update never taken) change
  only the encoder fields that a FLUSH writes back. Only a later record of
  the same tile reads them, and records after a FLUSH without a CLEAR are
  not supported (Lane Microarchitecture, section 11).
- Mutant 5 (``!denied`` stuck at 0 in ``wait_for_answer``) differs only
  while the pool holds no chunk and has neither a request outstanding nor
  a denial. Outside the passage of a CLEAR from the FIFO to the merge
  stage, the lane then always has a request out. M1 reached the case by
  leaving four requests unanswered across a CLEAR and answering them with
  the old tag while a later CLEAR waited behind a record at a link slot.
  The mutant then wrote an overflow link with no denial. The lane as built
  waited at the link slot with nothing left to wait for, until M1 reset it
  at cycle 1034.

The top sends a CLEAR only after every chunk request has been answered
(Interface Specification, section 4.3), so the block never produces the
traffic of M1. Lane Microarchitecture, section 11, now states the rule at
the lane's ports. M1 was not added to the lane's sign-off, because it
rests on traffic that the top rules out and passes on the lane as built
only by resetting a lane that waits. The mutant item stays on the pending
list.
