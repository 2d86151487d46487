=====================================================
Run record: M4 line-end markers and the ECO stage
=====================================================

1 Cause of the M4.S.2 markers
=============================

Run F2 (whole sign-off of the top) failed drc on 32 markers of one rule, all
in the top cell:

.. code-block:: text

   fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (85.30, 167.72) in plc_top,
   (85.32, 167.72) in plc_top, (85.32, 165.41) in plc_top and 29 more; stock blocks have none

Every marker pairs two shapes that belong to the lane's own GDS, and all of
them lie at the same place inside a lane (x = 83.64 to 83.665 um from the
lane's origin) in ``u_lane_1`` to ``u_lane_4``. The top's sign-off checks a
sample of windows, so the other lanes show none although they carry the same
cell. At the marker at (85.30, 165.41) the two shapes are:

.. code-block:: text

   M4  plc_lane            (85.320,165.408; 85.479,165.432)  signal wire onto a register file pin
   M4  plc_lane/VIA_VIA45  (85.249,165.396; 85.295,165.420)  supply via, M5 strap to M4 stripe

The register file's signal pins lie on M4 at its west edge (0 to 0.024 um),
and its M4 supply stripes start 0.024 um further east. Where an M5 strap of
the lane's grid crosses that edge, the grid drops a single VIA45 onto the
first 48 nm of the stripe, 25 nm from the signal pin beside it. The wire that
the router brings onto the pin then stands 25 nm from the via's M4 with
12 nm of overlap, under the deck's 40 nm line-end spacing. The router's rules
and the macro's abstract do not show the conflict, and the lane's own
sign-off passed drc because the register files are black boxes there, whose
pin edge covers both shapes. In the lane of commit ``80e88f0`` this happens
24 times, on the west edges of ``u_state.g_bank[0].g_macro[2]`` and
``g_bank[1].g_macro[2]``.

2 Fix
=====

The detailed route stage now removes, before it routes, every supply via
whose M4 enclosure comes within 40 nm of a macro signal pin that overlaps it
across the track. The stripe keeps its via arrays under the next strap of the
same net, 5.4 um east. No other stage changed.

Run E1 took the lane database of commit ``80e88f0`` at global route through
the new detailed route, the final stage and the GDS stream in a scratch
folder. The route removed the 24 vias and ended with no router violation.
The M4.S.2 formula of the flow's deck, applied by a short KLayout probe to
the whole lane GDS, found the following.

.. table:: M4 line-end pairs in the lane GDS

   ==========================  ===============  =========================
   Lane GDS                    Supply vias cut  M4.S.2 pairs (probe)
   ==========================  ===============  =========================
   F2's lane, before           0                24
   E1, same database, after    24               0
   ==========================  ===============  =========================

The lane of the current floorplan (build ``h_eco``), whose register files
and M5 straps have moved since, has no such via, and the stage removed none
there. Sign-off drc of the top was not run again on either layout, so the
top's count after the fix rests on the probe and on every marker lying in
the lane cell. The removed vias were not weighed in an IR-drop run.

3 ECO stage
===========

A new stage, ``5_3_eco``, runs between the detailed route and the final
stage. It extracts the routed layout, reads the parasitics at SS and FF, and
counts setup and hold misses, slew, capacitance and fanout violations and the
router's own violations. On a clean layout it copies the routed database
unchanged and says so. Otherwise it repairs limits, then setup by sizing and
buffering with logic and pins kept, then gives each remaining hold miss one
delay cell, legalizes the new and resized cells with every other cell locked,
removes the wires of every touched net and of every net that the router's
check named, and routes them again incrementally. It writes
``5_3_eco.odb``, ``5_3_eco.def`` and ``reports/5_3_eco.rpt``, and the final
stage reads its database. The router-violation gate of the flow moved from
the detailed route to this stage.

The stage ran twice, as follows.

.. table:: ECO runs

   =====================================  ===========  ===========  ===========  ===========  ======  =======  =====
   Run                                    Setup WNS    Hold WNS FF  Slew         Router       Added   Resized  Nets
                                          SS (ps)      (ps)         violations   violations   cells   cells    routed
   =====================================  ===========  ===========  ===========  ===========  ======  =======  =====
   E1 lane, before                        -94.7        +5.4         111          0            -       -        -
   E1 lane, after                         -166.7       -0.1         9            0            331     120      1,040
   E2 lane (``h_eco``), before            -54.4        +5.0         0            0            -       -        -
   E2 lane (``h_eco``), after             -44.0        +5.0         0            0            0       5        10
   =====================================  ===========  ===========  ===========  ===========  ======  =======  =====

E2 is the stage in the make flow on the current lane: five buffers were
resized and setup rose by 10.4 ps. E1 is a trial on a mixed input, the lane
database of ``80e88f0`` read with the working tree's newer constraints,
which add an 80 ps slew limit at every output. Its 111 slew misses were all
output ports behind chains of hold buffers. Slew repair added three-buffer
chains at those ports, which cost 72 ps of setup, and one new hold miss of
0.1 ps at FF came up after the route. 263 unchanged cells were shifted by
the repairs themselves before the legalization, which locks them only
afterwards. The stage takes no round back when its figures get worse, so
such a round stands in its report.

4 Not done
==========

- Sign-off drc of the top on a top built with the fix.
- The ECO stage on the top: the build of the top in ``h_eco`` had not
  reached it when this record was written.
- An IR-drop run on a lane with the supply vias removed.
