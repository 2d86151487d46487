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
   channels between the register files and in the logic band.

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
