==========================================
Run record: flow gate of every level in CI
==========================================

1 Change
========

CI gated the flow's final reports of the 1.0 lane and top alone, because
the ``ci`` target called ``flow-gate`` without a view. The ECO top, both
levels with spares, the ECO 2 top and both gated-clock levels were routed
in CI but judged only by their early runs, which read no slack, and their
flow gates ran only in the release check targets outside CI. A negative
slack or router violation of a delivered level would therefore have passed
CI.

Four targets in ``checks/checks.mk`` now gate the later levels. Each makes
the view folder with the target that the release's own checks use and
calls ``flow-gate`` with that release's view arguments, exactly as its
check target does. The ``ci`` target runs each one in the block that
routes its levels, in the foreground beside that block's early runs, and
its exit status joins the block's status, which is judged at the end of
the block as before. The levels are placed as in the table below.

.. table:: Flow gate of each level in CI

   ========================================  ======================  ===================  =====================
   Levels                                    View folder             Target               CI block
   ========================================  ======================  ===================  =====================
   ``plc_lane``, ``plc_top``                 (the build folder)      ``flow-gate``        after the 1.0 layouts
   ``plc_top_eco``                           ``build/eco_view``      ``flow-gate-eco``    after the 1.0 layouts
   ``plc_lane_spare``, ``plc_top_spare``     ``build/spare_view``    ``flow-gate-spare``  after ``make spare``
   ``plc_top_eco2``                          ``build/eco2_view``     ``flow-gate-eco2``   after ``make eco2``
   ``plc_lane_lp``, ``plc_top_lp``           ``build/lp_view``       ``flow-gate-lp``     after ``make lp``
   ========================================  ======================  ===================  =====================

The ECO view also holds the 1.0 lane and the ECO 2 view the lane with
spares, so those two lanes are gated twice, at a cost of a few log lines.

A view folder links each level under its 1.0 name, and the gate used to
name the level by that link. Its lines then read ``plc_top`` for every
top, and its pending keys (``LEVEL_flow_setup``, ``LEVEL_flow_hold``,
``LEVEL_flow_drc``) took the 1.0 name. A listed miss of the 1.0 top would
have excused the same miss on every later top, and no miss of a later
level could be listed under its own name. ``checks/flow_gate.py`` now
names a linked level after the link's target (``plc_top_lp_flow_setup``).
Nothing in ``signoff/pending`` is a flow gate key, so no verdict changes.

2 Runs
======

All runs used the project build of 2026-12-25, whose final reports were
written between 06:19 and 06:46 UTC. The reports of the 1.0 top, the ECO
top, the top with spares and the ECO 2 top were rewritten by a rebuild from
06:43, with the same figures. CG1 to CG5
ran one at a time from 06:46:43 to 06:47:21 UTC, with no layout tool
running. Trial runs of CG1 to CG5 at 06:39, on the reports before the
rebuild, gave the same verdicts and figures in 4.3 to 8.9 s. The wall
time and peak memory are those of ``/usr/bin/time -v``.

.. table:: Runs

   =====  =============================================  =========  ========  ==========================================
   Run    Command                                        Wall time  Memory    Result
   =====  =============================================  =========  ========  ==========================================
   CG1    ``make flow-gate``                             4.4 s      15 MB     pass, ``plc_lane``, ``plc_top``
   CG2    ``make flow-gate-eco``                         8.1 s      16 MB     pass, ``plc_lane``, ``plc_top_eco``
   CG3    ``make flow-gate-spare``                       7.5 s      15 MB     pass, ``plc_lane_spare``, ``plc_top_spare``
   CG4    ``make flow-gate-eco2``                        10.0 s     15 MB     pass, ``plc_lane_spare``, ``plc_top_eco2``
   CG5    ``make flow-gate-lp``                          8.5 s      15 MB     pass, ``plc_lane_lp``, ``plc_top_lp``
   CG6    ``make self-test-flow-gate THREADS=4``         28.8 s     0.83 GB   pass, 19 of 19 cases behaved
   CG6a   the text self-test on a copy of the script     not timed  -         14 of 16 cases behaved, both listed
          with the former naming                                              view cases misbehaved
   CG7    bad inputs of section 4, 18 cases run three    83.7 s     16 MB     all 54 runs as expected
          ways
   CG8    ``make flow-gate`` on a view with a missing    3.4 s      16 MB     fails, exit 2, 2 unlisted failures
          top
   =====  =============================================  =========  ========  ==========================================

Each gate is one process of a single thread that reads three short
reports a level, in 0.14 s. The rest of its time is make reading the
makefiles twice, once for the target and its view (3.2 s for
``lp-view``) and once for ``flow-gate`` with the view arguments. CI gains
34.1 s in all (CG2 to CG5), spread over four blocks, with 16 MB at most.
No level had to be left out for time.

3 Figures
=========

The table gives the items of every level in CG1 to CG5. Every supply is
connected, no net is unrouted and routing is complete at every level.

.. table:: Flow gate items (CG1 to CG5)

   ==================  ===========  ===========  ==========  ==========  ==========  =============
   Level               Setup SS     Setup FF     Hold SS     Hold FF     Router      Routable nets
                       (ps)         (ps)         (ps)        (ps)        violations
   ==================  ===========  ===========  ==========  ==========  ==========  =============
   ``plc_lane``        +2.8         +184.8       +30.9       +2.8        0           25,706
   ``plc_top``         +3.7         +137.2       +19.4       +5.0        0           54,350
   ``plc_top_eco``     +3.7         +137.2       +19.3       +1.5        0           54,592
   ``plc_lane_spare``  +2.9         +183.2       +30.9       +3.9        0           25,742
   ``plc_top_spare``   +3.7         +137.2       +19.3       +1.4        0           54,680
   ``plc_top_eco2``    +3.7         +137.2       +19.3       +1.4        0           54,680
   ``plc_lane_lp``     +1.2         +178.9       +28.8       +2.9        0           25,760
   ``plc_top_lp``      +5.9         +145.7       +21.3       +5.0        0           53,351
   ==================  ===========  ===========  ==========  ==========  ==========  =============

4 Bad inputs
============

The gate's self-test (CG6) judges written summaries and reports of one
level at a time and breaks copies of the lane's routed DEF. Its text cases
did not pass through a view folder, so three cases were added in which the
level's folder is a link to a level with a setup slack of -4.4 ps. The miss
must fail unlisted, fail when listed under the link's name, and be open
when listed under the target's name. With the former naming the last two
misbehaved (CG6a).

CG7 gated each of the six later levels on a scratch view in
``build/ci_gate_test/``, with nothing of the design changed. Each case
holds copies of the level's final reports with one fault, linked under the
level's view name as in its view folder, and the other level of the view
linked to its real build. The faults are a setup slack at SS of -4.4 ps,
a hold slack at FF of -1.0 ps and a router report with one short. Every
case ran three ways:

- The ``flow-gate`` recipe with ``BUILD`` set to the scratch view and the
  real pending list must fail.
- The script with a copy of the pending list that adds the level's own key
  must pass with the item open.
- The script with a copy that adds the key under the view name must fail.

All 54 runs gave the expected exit status. The lines below are from the
three runs of the gated-clock top's setup case (exit 2, 0 and 1) and from
two other cases.

.. code-block:: text

   FAIL  plc_top_lp setup WNS SS               -4.4, not listed as plc_top_lp_flow_setup
   OPEN  plc_top_lp setup WNS SS               -4.4, listed as plc_top_lp_flow_setup
   FAIL  plc_top_lp setup WNS SS               -4.4, not listed as plc_top_lp_flow_setup
   FAIL  plc_lane_lp hold WNS FF                -1, not listed as plc_lane_lp_flow_hold
   FAIL  plc_top_eco2 router violations          1, not listed as plc_top_eco2_flow_drc

CG8 linked the view's top to a folder that does not exist, as after a top
that did not route, and the gate failed on the missing connectivity report
and summary.

5 Before and after
==================

The table compares CI's flow gate before and after the change.

.. table:: Flow gate in CI

   ============================================  =====================  ==============================
   Item                                          Before                 After
   ============================================  =====================  ==============================
   Levels gated                                  2 of the 8 routed      8 of the 8 routed
   Pending key of a level in a view              its 1.0 name           its own name
   Time of the flow gate                         4.4 s (CG1)            38.5 s (CG1 to CG5)
   Self-test cases                               16                     19
   ============================================  =====================  ==============================

6 Not checked
=============

- ``make ci`` was not run whole, so the new targets have not yet run inside
  a CI run. CG2 to CG5 ran them alone on the existing builds.
- CI's own time misses the requirement. The requirements aim at 30
  minutes, and R13 took 3,425 s beside a top sign-off and a DRC run. CI was
  not timed alone, and this change adds about 34 s.
- The scratch cases of CG7 are not a target of the project. The gate's
  self-test keeps the view naming under test, but no self-test runs the
  four new targets on a broken view.
- The synthesized netlists of both gated-clock levels were rewritten at
  06:34 UTC for a repaired RTL, after their final reports of 06:29 and
  06:32. CG5 and CG7 judged those earlier layouts.
- The gate reads the flow's reports and trusts their figures. Their
  agreement with sign-off's timing was not checked here.
