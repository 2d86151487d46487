=======================
Run record: release 1.0
=======================

1 Limits
========

The locked top limits now state the die aspect goal as ``die_height_um /
die_width_um``, figures that the placement check of sign-off measures,
with the bounds of 1.39 to 1.41 as before. Commit ``185a879`` takes that
file and removes the pending list, whose one row was this goal.

2 Reproducible GDS
==================

The GDS of each level is written by the final stage's merge script with
zero time stamps in the library and every cell, in place of the time of
writing (commit ``185a879``). Run m5 is the lane's final stage of that
commit on m4's routed database, run twice (the stage's stamp removed before
the second run); T25 is the same for the top on T24's.

.. table:: Files of the two runs of each final stage

   =====  ==================================================  ==================================
   Run    Files compared                                      Result
   =====  ==================================================  ==================================
   m5     lane GDS, DEF, netlist, database, SPEF (SS)         byte-identical; GDS SHA-256
                                                              ``15bfbf14...9de``
   T25    top GDS, DEF, netlist                               byte-identical; GDS SHA-256
                                                              ``782a7daf...d9e``
   =====  ==================================================  ==================================

Against the GDS of m4 and T24, written with the time of writing, the new
files differ only in the dates of the library and cell headers: a record
by record comparison with those dates masked found 4,672,135 equal records
in the lane and 25,719,093 in the top. The final DEF files of m5 and T25
equal m4's and T24's.

Make's hand-off refused the rebuilt lane (run H3, first attempt): it
judged the lane's views stale because the final database had a newer date,
although its content and the views' stamp were unchanged. The hand-off now
compares the sum over the views' sources with the views' stamp, and that
each view is not older than the stamp. It failed on a stamp with wrong
content and on a Liberty view dated before its stamp, and passed on the
build (H3).

3 Sign-off with ``--record``
============================

G2 and F10 are the whole sign-off runs of the lane and the top on that
build, each with ``--record``. The only change they wrote to
``runs/signoff.csv`` is the new figure ``die_aspect`` of the top (1.40005);
every other figure equals F7's and F9's.

.. code-block:: text

   G2, lane (7 min 42 s, -j 14)
   PASS  drc          3 of 3 items passed, 293 s
   PASS  ir           2 of 2 items passed, 457 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=11999 ... power_mw=87 period_ns=0.69 setup_slack_ns=0.00575
   hold_slack_ns=0.001858 timed_endpoints=32850 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS plc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   F10, top (60 min 43 s, -j 14)
   PASS  drc          3 of 3 items passed, 1288 s
           note: the deck ran on 343 of the die's 1715 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 662 s
   PASS  ir           2 of 2 items passed, 3251 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... die_area_um2=1.7002e+05 ... power_mw=716.96 period_ns=0.69 setup_slack_ns=0.00401
   hold_slack_ns=0.005043 timed_endpoints=61972 exceptions=3 excepted_endpoints=12
   max_delays_ns=0.69 die_aspect=1.4001
   SIGNOFF PASS plc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals of F10 read ``die_aspect/min 1.4001 (at least 1.39)`` and
``die_aspect/max 1.4001 (at most 1.41)``. IR drop: lane 0.514% on VDD and
0.510% on VSS against 1%, top 1.891% and 1.552% against 2%, with the
register files at their Liberty power (estimates).

4 Sign-off from a clean checkout
================================

K1a was ``make signoff`` in a clean checkout of commit ``4dcdeb4`` with an
empty build folder and an empty home folder. It rebuilt both levels and
stopped before sign-off: the target ran the own checks first, and the
static drop estimate among them reads the power that sign-off writes, which
a clean build does not have yet:

.. code-block:: text

   ERROR ir_estimate: build/signoff/plc_top/power/instances.tsv is missing; the check cannot run
   make: *** [Makefile:189: signoff] Error 2

Commit ``8003b2a`` runs the own checks after both sign-off runs, each even
if another failed, and adds the flow gate and the equivalence check to
them. (V3a, a lane release run on K1a's build, was run in a checkout where
the locked files could not be compared, and is not a run of record.)

K1 is ``make signoff`` in a clean checkout of commit ``8003b2a``, the
release commit, beside the locked files, with an empty build folder
(a new folder under ``/var/cache``) and an empty home folder. It took 74
min 47 s (06:53 to 08:08 UTC on 2026-12-23), with sign-off's default core
count, and exited 0:

.. code-block:: text

   lane
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 123 s
   PASS  drc          3 of 3 items passed, 271 s
   PASS  mutants      2 of 2 items passed, 322 s
   PASS  ir           2 of 2 items passed, 451 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=11999 ... cell_area_um2=4648.1 ... power_mw=87 period_ns=0.69
   setup_slack_ns=0.00575 hold_slack_ns=0.001858 timed_endpoints=32850 ...
   SIGNOFF PASS plc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 714 s
   PASS  drc          3 of 3 items passed, 1329 s
   PASS  ir           2 of 2 items passed, 2900 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=1.7002e+05 ... cell_area_um2=8860.5 ... power_mw=716.96
   period_ns=0.69 setup_slack_ns=0.00401 hold_slack_ns=0.005043 timed_endpoints=61972
   exceptions=3 excepted_endpoints=12 max_delays_ns=0.69 die_aspect=1.4001
   SIGNOFF PASS plc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   own checks
   check_floorplan: 23 passed, 0 failed
   flat_timing: 268 items, 0 missed, 0 errors: passed
   clock_report: 252 items, 0 missed, 0 errors: passed
   hold_cells: 3 items, 0 missed, 0 errors: passed
   vt_mix: 3 items, 0 missed, 0 errors: passed
   reset_xprop: 21 items, 0 missed, 0 errors: passed
   scan_chains: 10 items, 0 missed, 0 errors: passed      (lane)
   scan_shift: 5 items, 0 missed, 0 errors: passed        (lane)
   scan_chains: 74 items, 0 missed, 0 errors: passed      (top)
   scan_shift: 37 items, 0 missed, 0 errors: passed       (top)
   PASS ir_estimate: 1.027% against 2.0%
   flow gate: 0 unlisted failure(s)
   equivalence of plc_lane: ... equivalent (exit 0)       (checker's line shortened)
   equivalence of plc_top: ... equivalent (exit 0)        (checker's line shortened)

Every figure of K1 equals G2's and F10's, and the own checks' figures equal
C11's (flat setup +1.3 ps at SS and hold +2.4 ps at FF, skew of all lanes
and the top 78.8 ps, hold cells 2.12% of the block's cell area, SLVT
11.59% of its cells, static drop estimate 1.027% on VDD and 0.856% on VSS).
The final GDS, DEF, netlists and SS parasitics of both levels and the
lane's LEF and Liberty equal the project build's (runs m5 and T25) byte for
byte.

K2 is ``make handoff`` on K1's build (37 s). Its two manifests give the same
size and SHA-256 sum for every one of the 22 views as H3's on the project
build, so the hand-off views rebuild byte for byte from a clean checkout.

5 Release bars
==============

V3 and V4 are the whole sign-off runs of the lane and the top with
``--release`` on K1's build, each with ``-j 14`` and its own output folder
(7 min 19 s and 55 min 39 s). Both pass:

.. code-block:: text

   V3, lane
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 308 s
   PASS  ir           2 of 2 items passed, 435 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS plc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   V4, top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 418 s
   PASS  lvs          7 of 7 items passed, 625 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 2943 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS plc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's drc in V4, as in K1 and F10, ran on 343 of the die's 1,715
windows drawn with the default seed.
