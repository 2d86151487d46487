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
