==================
Run record: ECO 2
==================

1 Change
========

ECO 2 makes revision 3 of the Interface Specification on the routed 1.2
top: ``STATUS.STALLED`` (section 5.2) and version 3 in ``ID``. It uses two
spare cells of cluster ``c8r1`` and rewires two pins of the ECO 1 gates at
the read data, with no cell added, removed, moved, resized or swapped
(Integration Notes, section 11). The lane with spares is unchanged.
``flow/eco2.tcl`` reads the plan of pin changes ``eco2/eco2_plan.tsv``,
checks every pin's 1.2 net, rewires, saves the database
(``eco2_rewired.odb``, with its DEF and netlist), routes the changed nets by
an incremental global route and a detailed route, saves again
(``eco2_route.odb``), extracts, compares every endpoint's slack with 1.2 at
SS and FF, and writes the final database.

.. figure:: ../doc/images/plc_top_eco2_region.png

   The ECO 2 region of the top, x = 188 to 222 um and y = 52 to 92 um: the
   two used spares in red, the two rewired ECO 1 gates in orange and the
   wires of the changed nets in cyan (the whole of each net). Drawn from the
   final DEF by ``make eco2-images``.

2 Runs
======

S1 synthesized the revision 3 RTL, the reference of the equivalence
checks. E1 is the first stage run, ``make build/plc_top_eco2/6_final.odb``
on the 1.2 build; it took 16 s, and its GDS and views followed (E2). Q5 is
sign-off's ``equiv`` on the database saved after the rewiring, before any
wire was laid (MO2). W10 was a sign-off run without the function checks;
it reported ``frozen`` (section 4) and was then stopped by the kernel's
out-of-memory killer, with two release sign-offs beside it, before its
other checks ended. W11 is the whole sign-off with ``--record``.

.. table:: Stage run E1

   ====================================  ==========================
   Figure                                Top
   ====================================  ==========================
   Pins changed                          9
   Nets rerouted (the plan's)            11
   Nets whose wires changed (DEF)        the same 11
   Spares used, left                     2, 834
   Cells added, removed, moved, resized  0, 0, 0, 0
   Setup WNS at SS, before and after     +3.7, +3.7 ps
   Hold WNS at FF, before and after      +1.4, +1.4 ps
   Endpoints whose slack moved           67
   by 0.5 ps or more
   Of them negative                      0
   Detailed route violations             0
   ====================================  ==========================

The stage's own timing of the changed pins is below, all from E1 (flow
timer, both corners in one session). The rewired figures price every net
of the top from placement, so they lie below both the 1.2 and the routed
ones.

.. table:: Changed D pins, run E1 (ps)

   ================================  ======  ============  ============  ============
   D pin                             Corner  1.2           Rewired       Routed
   ================================  ======  ============  ============  ============
   ``u_regs.axil_rdata[4]``          SS      setup +16.3   setup -0.6    setup +30.0
   ``u_regs.axil_rdata[4]``          FF      hold +32.7    hold +39.0    hold +38.1
   ``u_regs.axil_rdata[5]``          SS      setup +66.6   setup +3.0    setup +12.8
   ``u_regs.axil_rdata[5]``          FF      hold +29.3    hold +31.1    hold +30.8
   ``u_counters.stalls_q``           SS      setup +118.5  setup +72.9   setup +81.4
   ``u_counters.stalls_q``           FF      hold +7.3     hold +18.2    hold +17.9
   ================================  ======  ============  ============  ============

Bit 4 gained 13.7 ps, since its mux path lost the AND2 of the ECO 1 mask.
Bit 5 lost 53.8 ps to the path from ``bin_valid`` through the stall flag's
D net, the OAI22 and the NAND2, and keeps +12.8 ps. The stall flag's own D
pin lost 37.1 ps of setup to the 42 um branch of its D net and gained
10.6 ps of hold at FF. No path missed, so no second spare choice was
needed.

3 Equivalence
=============

Q5 proved the rewired database, before routing, equivalent to the
synthesis of the revision 3 RTL (``equiv``, 6 of 6 items in 76 s, with
``scan_en`` = 0 and the scan outputs not compared, as in every sign-off of
the top).

4 Frozen and M1
===============

W10's ``frozen`` found the ports, pins, pin order, outline, placement, base
layers (the same cells in the same places, fillers too), clock tree and
logic unchanged, with only the read-data registers of bits 4 and 5
excepted, and M8, V8 and M9 unchanged. Two items failed.

- ``listed``: the two spares were under ``except`` and matched no change,
  because they keep their places and sizes and ``logic`` compares registers.
  They were taken off the list.
- ``layer/M1``: 9 changes, each a VIA12 new or gone on a changed net, for
  example ``_16814_ (VIA12 new at 208.737 75.141)``. The DEF writes every V1
  via on M1, so no reconnection of a cell's M1 pin can pass this item,
  while the metal-only rule lets V1 change.

The M1 item stays on ``signoff/pending`` as a tool item, and
``checks/metal_only.py`` stands in for it. It found no M1 wire or patch
changed in any net or supply net, and VIA12 vias changed on 11 nets, all
named by the plan. Its self-test adds an M1 wire and a VIA12 to a net
outside the plan and fails both items.

That check compared wires and patches but not the M1 enclosure of each
VIA12, so it showed no more than ``frozen`` about the mask. It now also
merges the M1 of all routing, via enclosures and supply rails included,
compares the two layouts as one mask without regard to nets, and holds
every new or removed V1 via to the M1 pin shapes of its own net's cells
(Project Checks, section 2.9). A retry of ``frozen`` alone on the same
build reported the same 9 VIA12 changes, so the pending row stays, now
worded as what ``frozen`` compares. The table gives runs LFM1 (``make
check-metal-only-plc_top_eco2``) and LFM2 (``make self-test-metal-only``),
which took about one minute and two and a half.

.. table:: Metal-only check of the ECO 2 top, runs LFM1 and LFM2

   ==========================================  ==============================  ==============================  ==============================
   Item                                        LFM1, ECO 2 top                 LFM2, M1 wire outside the plan  LFM2, VIA12 moved off its pin
   ==========================================  ==============================  ==============================  ==============================
   M1 wires and patches unchanged              pass, 0 nets changed            fail, 1 net                     pass
   M1 vias changed only on the plan's nets     pass, 11 nets, 0 outside        fail, 1 outside                 pass, 11 nets, 0 outside
   M1 mask unchanged                           pass, 0.006336 um2 new and      fail, 2 shapes off the pins     fail, 1 shape off the pins
                                               gone, 0 off the pins
   changed V1 vias inside their M1 pins        pass, 16 new, 16 gone, 0 off    pass                            fail, 1 of 17 new off
   ==========================================  ==============================  ==============================  ==============================

Every new and removed VIA12 of LFM1 lies on a pin of its own net, for
example the new via at (208.737, 75.141) um on pin C of ``eco1_265`` and
those of the tie nets on the inputs of ``spare_c8r1_oai22_1`` that the
router reached again. The added M1 wire of LFM2 also fails the mask item,
but its VIA12 lies where the net already had one, so the via item passes
there. LFM2's moved via sits 18 nm east of the new via of ``eco1_net114``
at (205.389, 75.141) um.

5 Bench and mutants
===================

The revision 3 bench judges every ``STATUS`` read of every run against the
stall cycles seen at the ports (bench documentation, section 10). All 12
design-file runs pass in the simulator and the workload and latency figures
equal release 1.0 (``make test-eco2``). On the revision 2 RTL the bench
fails in ``reset_core``, ``reset_axil``, ``registers`` and
``stalls,stalled``, on the version in ``ID`` and on ``STALLED``
(``make eco2-bench-rev2``). The nine mutants of ``eco2/mutants/`` are all
caught (``make eco2-mutants``). Sign-off's function checks of the ECO 2
top passed with the final bench (design, bench, coverage 99.6% of lines
and 99.5% of branches, mutants 28 of 30 and 19 of 20 in control logic);
its draw put no mutant in the new logic, and its survivors 6, 21 and 98
are those of revision 2.

One mutant of the revision 3 change survives:
``eco2/survivors/next_kept_by_reset.patch`` keeps the flag's next value
through the core reset. ``axil_aclk`` stops during the core reset, and the
first read after it comes at least four ``clk`` edges after the clock
restarts, so no read can take in a reset cycle, and no port test reaches
the change (run M1 showed it surviving every run). Only the model's tests
check that rule. No proof that the mutant changes no output was run.

6 Sign-off and own checks
=========================

W11 is the whole sign-off of ``plc_top_eco2`` with ``--record``, on the
build of commit ``93705f2``. It ended SIGNOFF OPEN: 29 checks passed and
``frozen`` is open on its pending M1 item alone (section 4). The table
compares its figures with those of the 1.2 top in run W7.

.. table:: Sign-off figures, runs W7 (1.2) and W11 (ECO 2)

   ====================================  ==============  ==============
   Figure                                1.2 top         ECO 2 top
   ====================================  ==============  ==============
   Setup slack, worst mode at SS         +3.99 ps        +3.92 ps
   Hold slack, worst mode                +3.67 ps        +3.67 ps
   ``axil_rdata[5]`` D, setup at SS      +119.2 ps       +16.8 ps
   ``axil_rdata[4]`` D, setup at SS      +70.8 ps        +88.7 ps
   ``axil_rdata[5]`` D, hold at FF       +53.3 ps        +52.3 ps
   ``axil_rdata[4]`` D, hold at FF       +56.4 ps        +55.7 ps
   ``stalls_q`` D, setup at SS           +119.4 ps       +82.7 ps
   ``stalls_q`` D, hold at FF            +7.3 ps         +17.4 ps
   Cells added, removed, moved, resized  836 added       0, 0, 0, 0
   Nets rerouted or new                  125             11
   Cell area                             8,997.7 um2     8,997.7 um2
   Wire length                           646,617 um      646,642 um
   Power                                 717.0 mW        717.0 mW
   Static IR drop                        1.89%           1.89%
                                         (estimate)      (estimate)
   ====================================  ==============  ==============

Sign-off's timer puts the worst path of bit 5 on ``bin_valid`` through the
stall flag's D net, with +16.8 ps at SS; the stage's flow timer gave
+12.8 ps for it (section 2). The flag's own D pin keeps +82.7 ps, and its
hold at FF, the thinnest of the changed pins in 1.2, grew from +7.3 to
+17.4 ps with the new load.

C15 is ``make eco2-checks`` on the same build: the spare check by role,
the metal-only check, the own checks, the flow gate and equivalence, with
the lanes with spares. All passed.

.. table:: Own checks on the ECO 2 top, run C15

   ==============================  ============================================
   Check                           Result
   ==============================  ============================================
   Spare distance by role          worst 28.8 um, 0 of 53,306 cells beyond
                                   reach of a role; 2 spares used, every
                                   other input tied; complete-cluster reach
                                   40.8 um, 2,306 cells beyond 30 um of a
                                   complete cluster (43 complete of 44)
   Metal only                      no M1 wire or patch changed, VIA12
                                   changed on the plan's 11 nets alone
   Flat timing                     setup +1.8 ps (SS), hold +1.4 ps (FF)
   Clock report                    insertion 439.4 ps (``clk``), 425.0 ps
                                   (``axil_clk``), lane skew up to 70.5 ps
   Hold cells, Vt mix              block 2.10%, SLVT 11.47%
   Reset, scan chains and shift    pass; 36 top chains and 4 in each lane
                                   shift
   Static drop estimate            1.027% against 2.0%
   Equivalence                     final netlist against the revision 3 RTL
   ==============================  ============================================

The role self-test ran on the 1.2 levels only inside the release run.
LFR1 is ``make self-test-spare-roles-plc_top_eco2`` on the same build. The
ECO 2 top passed as it stands (worst 28.8 um, 2 spares used), and with
``xor2`` of cluster ``c6r4`` taken out the roles item missed on 305 cells,
exactly those to which that cluster alone brought the role, worst 42.1 um.
LFR2, the same target on ``plc_lane_spare``, took ``flop`` of cluster
``c2r1`` and missed on its 138 cells, worst 31.4 um.

7 DRC windows
=============

The top's drc draws 343 of its 1,715 windows, weighted by wiring. ``make
eco2-drc-coverage`` lists the windows that hold a wire of a changed net (9
windows, columns 19 to 21 and rows 5 to 8 of the 10 um grid) and finds
which of them each run checked. ``make eco2-drc-seeds`` runs further
draws, each in its own folder.

.. table:: DRC runs of the ECO 2 top

   =====  ========  ========  ========================  =======
   Run    Seed      Windows   ECO 2 windows checked     Result
   =====  ========  ========  ========================  =======
   W11    default   343       8 of 9                    clean
   D15    4         343       9 of 9                    clean
   =====  ========  ========  ========================  =======

Together they checked all 9 windows; W11 left out window 21,5. D15's
second draw (seed 5) was stopped to free memory once seed 4 had covered
it.

Outside those 9 windows the ECO 2 top holds the same shapes as the 1.2
top, so D15 also counts for the 1.2 cluster windows that release 1.2 left
unchecked (``spare_cells.rst``, section 4). Five of those 20 windows lay in
D15's draw (13,29 18,11 18,21 20,20 20,24), none of them among the 9 ECO 2
windows, which makes 95 of 110. These 15 stay unchecked: 12,24 12,31 13,24
14,24 15,2 15,24 16,39 17,5 17,13 18,10 21,3 22,5 22,10 22,26 23,42.
Runs LF1 and LF2, with seeds 6 and 7 on the 1.2 top, later checked five
of them (Run record: spare cells, section 4).

8 Not checked
==============

Gate-level simulation of the new logic ran only inside sign-off's
``gatesim`` (W11, 24 of 24 items, every run on the synthesized and the
final netlist). The bench fails a run when its two-phase or held-read part
sees fewer than 10 reads, so those thresholds held there too, but the
counts of the netlist runs were not read. The copying-cycle part of the bench relies on the distance from
the CLEAR's write to its copying cycle, which the specification does not
state.
