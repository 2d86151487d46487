=========================
Run record: spare cells
=========================

1 Change
========

Release 1.2 adds clusters of 19 spare cells to the lane and to the top
(Integration Notes, section 10). ``flow/spare_grid.py`` plans each level's
clusters from its released DEF, and ``flow/spare.tcl`` places them on the
released database: the 1.0 lane's for the lane, and the ECO 1 top's, with
the views of the lane with spares, for the top. The stage lifts the fillers
that touch a cluster's window, creates the cluster at the window's centre,
ties every input to the cluster's tie cells, legalizes the clusters with
every start cell locked, routes the new tie nets, fills the windows again,
extracts and compares every endpoint's slack with the start. A database is
saved after placement, after routing and at the end. ``make lane top eco``
still gives the released GDS sums of 1.0 and 1.1.

.. figure:: ../doc/images/plc_lane_spare.png

   The lane with spares (master layout): its 18 clusters in red, in the
   channels between the register files and in the logic band. Drawn from
   the final DEF by ``make spare-images``, as is the next picture.

.. figure:: ../doc/images/plc_top_spare_region.png

   The top with spares from x = 110 to 240 um and y = 230 to 360 um: the
   spine, the logic beside the TSV field and ``u_lane_4``'s east edge, with
   the clusters in red.

2 Runs
======

The machine was replaced before this work, so W1 rebuilt the released
levels from a clean build folder (``make eco``, then ``make top``). Their
GDS gave the released SHA-256 sums: lane ``15bfbf14...``, 1.0 top
``782a7daf...`` and ECO top ``597e26f9...``.

W2 was the first lane stage. W3, the first top stage, stopped when 76
spares of four clusters were legalized outside their windows: the windows
lay in the top's fences (the station rows), which only their own cells may
use. The planner now reads the DEF's regions and keeps clear of them, and
the top's grid origin moved from y = 14 to 32 um, which gave 44 clusters
instead of 52 with the fences left out. W4, the first lane sign-off,
stopped in its netlist steps because each tie net had its tie cell's name,
which a Verilog netlist cannot hold. The tie nets are now named
``spare_<cluster>_low_<index>``. W5 is ``make spare`` with both fixes, W6
the lane's whole sign-off with ``--record`` and W7 the top's (W7a, started
before the patched testbench was built, was stopped). Q4 is the own
equivalence of both levels with spares.

.. table:: Spare stages, run W5

   ====================================  ==================  ==================
   Figure                                Lane                Top
   ====================================  ==================  ==================
   Clusters                              18                  44
   Spare cells added                     342                 836
   Start cells moved, removed, resized   0, 0, 0             0, 0, 0
   Fillers lifted                        2,109               11,139
   Fillers placed again in the windows   597                 7,510
   Tie nets routed                       36                  88
   Setup WNS at SS, before and after     +2.8, +2.9 ps       +3.7, +3.7 ps
   Hold WNS at SS, before and after      +30.9, +30.9 ps     +19.3, +19.3 ps
   Hold WNS at FF, before and after      +2.8, +3.9 ps       +1.5, +1.4 ps
   Endpoints whose slack moved           8,739               402
   by 0.5 ps or more
   Of them negative                      0                   0
   Cells resized                         0                   0
   ====================================  ==================  ==================

No endpoint whose slack moved became negative, so the sizing step had
nothing to mend at either level. In the lane, most of the moves come from
the port budgets. The lane's constraints time its ports from the register
whose clock arrival lies nearest the mean, and the new wires changed the
extracted arrivals enough that another register became that reference at
FF, which moved the output budget by 1.1 ps. The top's "before" figures
are those of the 1.1 top timed with the views of the lane with spares.

3 Sign-off and own checks
=========================

W6 and W7 are the whole sign-off runs of ``plc_lane_spare`` and
``plc_top_spare`` on the layouts of W5, with ``--record``. Both gave
SIGNOFF PASS. Their ``frozen`` check compares each level with its start DEF
and found no start cell moved, removed or resized, the ports, pins, pin
order, outline, placement, clock tree and logic unchanged but for the
``spare_*`` cells and nets, and at the top M8, V8 and M9 unchanged.

.. table:: Sign-off figures, runs W6 and W7, against the start levels

   ==============================  ====================  ====================
   Figure                          Lane (1.0 / spares)   Top (1.1 / spares)
   ==============================  ====================  ====================
   Setup slack, worst mode at SS   +5.75 / +5.72 ps      +3.99 / +3.99 ps
   Hold slack, worst mode          +1.86 / +1.86 ps      +3.67 / +3.67 ps
   Cells added                     342 (goal <= 684)     836 (goal <= 1,672)
   Cells moved, removed, resized   0, 0, 0               0, 0, 0
   Nets rerouted or new            70                    125
   Cell area                       4,648.2 / 4,692.0     8,890.6 / 8,997.7
                                   um2                   um2
   Wire length                     214,547 / 214,818 um  646,142 / 646,617 um
   Power                           87.00 / 87.00 mW      717.00 / 717.00 mW
   Static IR drop                  0.514%                1.89% (estimate)
   DRC                             every window clean    sampled windows clean
   ==============================  ====================  ====================

Sign-off counts 70 nets of the lane and 125 of the top as rerouted or new,
against the 36 and 88 tie nets that the stage routed. The detailed router
also moved a few wires of start nets beside the windows (34 in the lane,
37 at the top), and the frozen check allows that, since no wire layer is
kept at those levels but the top's M8, V8 and M9. Their timing is in the
slack figures above and in the stage's comparison of every endpoint.

The own checks (``make spare-checks``) found these faults before they
passed. The flat timing check stopped on the spare flops, whose clock is
tied low and has an infinite arrival (C13), and now leaves out and counts
register clock pins without an arrival. The flow gate found no
connectivity report in the levels with spares (C13), which the spare stage
now writes as the final stage does. The scan check's patterns reached the
shell unquoted, and the lane was given the top's pattern for the lanes'
flops, which matched nothing and failed the new count item (C14a). Q4 proved
both levels with spares equivalent to their RTL.

.. table:: Own checks on the levels with spares (C14a, C14b, Q4 and K5)

   ==============================  ============================================
   Check                           Result
   ==============================  ============================================
   Spare distance                  lane 28.6 um, top 28.8 um worst; every
                                   cluster complete, every input tied, no
                                   output used; the self-test fails without
                                   cluster c2r1 of the lane (555 cells out of
                                   reach)
   Flat timing                     setup +1.8 ps (SS), hold +1.3 ps (FF)
   Scan chains                     lane 4 chains, 36 spare flops off them;
                                   top 36 chains, 88 own and 288 lane spare
                                   flops and the 2 reset synchronizer flops
                                   off them; every chain shifts
   Hold cells, Vt mix              block 2.10%, SLVT 11.47%
   Equivalence                     lane with spares against the 1.0 RTL, top
                                   with spares against the patched RTL
   ==============================  ============================================

4 DRC windows of the top's clusters
===================================

The lane's drc checks every window, so W6 covers each cluster of every
lane instance. The top's drc draws 343 of its 1,715 windows, weighted by
wiring. ``make spare-drc-seeds`` runs it with further seeds, each in its own
folder, and keeps only the window layouts and results once a run is read.
``make spare-drc-coverage`` lists the windows that hold a new cell or a new
or rerouted net (110 windows) and finds which of them each run checked.

.. table:: DRC runs of the top with spares

   =====  ========  ========  ========================  =======
   Run    Seed      Windows   Cluster windows checked   Result
   =====  ========  ========  ========================  =======
   W7     default   343       69 of 110                 clean
   D10    2         343       75 of 110                 clean
   D11    3         343       69 of 110                 clean
   =====  ========  ========  ========================  =======

Together the three runs checked 90 of the 110 windows (D12). These 20
stay unchecked at the top, given as column and row of the 10 um windows:
12,24 12,31 13,24 13,29 14,24 15,2 15,24 16,39 17,5 17,13 18,10 18,11
18,21 20,20 20,24 21,3 22,5 22,10 22,26 23,42. They hold a cluster, a tie
net or a rerouted wire of the top. W6 checked the same 19 cells in every
window of the lane, but the top's own placement and wiring of them stay
unchecked in these windows. D13, with seed 4, was stopped after 79 of its windows to leave
the machine to the release run, and its results are not counted. D10 and
D11 ran beside each other with four cores each and took 53 and 51 minutes.
In release 1.3, D15 drew seed 4 on the ECO 2 top, which holds the same
shapes as the 1.2 top outside the 9 windows of ECO 2, and checked 5 more of
these windows (13,29 18,11 18,21 20,20 20,24), all clean, so 95 of the 110
are checked and 15 stay unchecked (ECO 2 run record, section 7).

Runs LF1 and LF2 then drew seeds 6 and 7 on the 1.2 top, one at a time
with four threads (``make spare-drc-seeds SPARE_DRC_SEEDS=6 THREADS=4``),
since seeds 2 to 5 had been drawn before. ``make spare-drc-coverage`` was
run after each. Both were clean and took 58 and 54 minutes. Each drew 69
of the 110 cluster windows, most of them already checked, as the weighting
by wiring favours the same busy windows.

.. table:: Further DRC runs of the top with spares

   =====  ====  ========  ========================  ==============================  =======
   Run    Seed  Windows   Cluster windows checked   Of the 15 unchecked before      Result
   =====  ====  ========  ========================  ==============================  =======
   LF1    6     343       69 of 110                 12,31 17,13 22,10               clean
   LF2    7     343       69 of 110                 13,24 21,3                      clean
   =====  ====  ========  ========================  ==============================  =======

Both runs reported no violation of a judged rule. The markers of the rules
that stock blocks also break (282,885 in LF1 and 266,494 in LF2) are not
judged, as in every earlier run. The count of checked cluster windows
moved as the table below gives.

.. table:: Cluster windows of the top checked by some DRC run

   ========================  =======  =========
   After                     Checked  Unchecked
   ========================  =======  =========
   D15 (release 1.3)         95       15
   LF1                       98       12
   LF2                       100      10
   ========================  =======  =========

These 10 stay unchecked: 12,24 14,24 15,2 15,24 16,39 17,5 18,10 22,5
22,26 23,42. LF3, with seed 8, was stopped after 120 of its 343 windows,
when the two and a half hours set for these runs had passed, and like D13
its results are not counted. Further seeds are needed to reach the 10
windows, each drawing about a fifth of the die.

5 Not checked
=============

The spare flops' clocks are tied low, so no timing check reaches them
until an ECO connects them. The sign-off's ``frozen`` check does not compare
fillers, so the fillers that the clusters replaced are known only from the
stage's report (2,109 lifted and 597 placed again in the lane, 11,139 and
7,510 at the top). The top's "before" figures of the stage come from the
1.1 top timed with the views of the lane with spares, and the 1.1 top was
not signed off with those views. Ten of the 110 cluster windows of the
top were not drawn by any DRC run up to LF2 (section 4). The Integration Notes' count
was derived with the planner on the released layouts in the same session
as the first stage runs, not before them. ``make signoff-1.1`` and ``make
signoff-1.0`` were not run after the change of the ``signoff`` target;
their recipes are the former one split in two.

6 Release 1.2
=============

Release 1.2 is commit ``c6e5225``. K5 is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of that commit, with empty
build and home folders. It started at 03:36 UTC on 2026-12-24, ran
6,268 s (1 h 44 min) and exited 0. It built every level from synthesis,
signed off both levels with spares with the release bars, and ran every
own check on them.

.. table:: Release run K5

   ==================================  ==========================================
   Item                                Result
   ==================================  ==========================================
   ``plc_lane_spare``                  SIGNOFF PASS, 30 passed (release bars)
   ``plc_top_spare``                   SIGNOFF PASS, 31 passed (release bars)
   Setup, hold at sign-off             lane +5.72 / +1.86 ps, top +3.99 / +3.67
                                       ps, as in W6 and W7
   Spare distance and self-test        pass; the self-test fails the lane without
                                       c2r1 (555 cells out of reach) and the top
                                       without c6r4 (349 cells)
   Flat timing                         setup +1.8 ps (SS), hold +1.3 ps (FF)
   Clock report                        252 items pass; skew 78.8 ps
   Scan chains and shift               every chain of both levels shifts
   Static drop estimate                VDD 1.03%, VSS 0.86%
   Flow gate, equivalence              pass, both levels
   GDS, SHA-256                        lane ``15bfbf14...``, 1.0 top
                                       ``782a7daf...``, ECO top ``597e26f9...``,
                                       lane with spares ``d5d1a9b6...``, top with
                                       spares ``516f0360...``, the same as W1 and
                                       W5
   ==================================  ==========================================

W8 is ``make handoff`` on the project build, which wrote the 1.2 set with
both spare lists, and W9 ``make handoff-1.1``, whose top GDS has the 1.1
sum ``597e26f9...``.
