===================================================================
Run record: outline goals, output budgets as sign-off counts them
===================================================================

This record covers the runs from commit ``fef78fc`` to the whole sign-off
runs F4 (lane) and F5 (top). Every build ran with ``make lane`` or ``make
top`` in the project's build folder, lane flow on 4 threads and top flow on
8; x1, x2, T18 and T19 ran in scratch folders with the same make targets.

1 Starting point: whole lane sign-off F3
========================================

F3 is ``signoff run signoff/plc_lane.toml`` on a rebuild of commit
``fef78fc``, whose flow figures equal run m2 (setup -33.5 ps at SS on the
``word_addr`` and ``word_data`` outputs, hold +3.8 ps at FF). It passed 26
checks and failed two classes:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.002094 ns (at least 0), cfg_head_base[1] to head_base[1]$_DFF_P_/D; 3 of 16308 endpoints miss
           fail hold/func/FF: -0.000581 ns (at least 0), chunk_addr[41] to grant_address_in[41]$_DFF_P_/D; 5 of 16308 endpoints miss
   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 12177 (at most 12100)
   figures: die_area_um2=12177 cell_area_um2=4679.7 power_mw=87.238 setup_slack_ns=-0.002094 hold_slack_ns=-0.000581

Sign-off read the output ports as passing, where the flow read them 33.5 ps
short. The die missed the outline goal that the specification set at RTL
freeze: 118.368 x 102.87 um against 116.64 x 102.87 um with 1% for
rounding. The top's die, 351.936 x 492.75 um (173,416 um2), also exceeded
its goal of 171,700 um2.

2 Output budgets: the two timers count them differently
=======================================================

The same output path, timed with the same reference register
(``u_dictionary.g_entry[5].vtx0[26]``) on the flow's extracted wires, reads
-33.7 ps in the router's timer. Its capture side there is the reference's
early arrival plus a reconvergence credit:

.. code-block:: text

   898.4 ^ u_dictionary.g_entry[5].vtx0[26]$_DFF_P_/CLK   (690 + 208.4, early arrival)
     8.0   clock reconvergence pessimism
  -280.0   output external delay
   -33.7   slack (VIOLATED)

Sign-off's own report of the next build (S10a below) shows the other rule:
the capture side is the reference's late arrival, with no credit.

.. code-block:: text

   0.9251 ^ u_word_queue.word_data[5]$_DFF_P_/CLK           (0.690 + 0.2351, late arrival)
   0.0000   clock reconvergence pessimism
  -0.2800   output external delay

At hold the two are the other way round (the router's timer takes the late
arrival, sign-off the early one). Input budgets are counted alike by both
(late arrival for setup, early for hold). The reference's early and late
arrivals lie 34 to 40 ps apart at SS and 16 to 22 ps at FF, so the flow
spent its repair on outputs that sign-off passes and left the inputs that
sign-off fails.

Two ways of passing sign-off's rule to the flow were run:

- m3a: the SDC's flow branch takes the reference's early-to-late gap off the
  output budgets. Flow -0.2 ps; sign-off's slack subset S10a read -3.6 ps on
  ``word_addr[35]`` (5 of 117 outputs), since the router's timer still adds
  its reconvergence credit.
- m3: the flow passes the reference's late arrival at SS and early arrival
  at FF, and the output budgets count from them without a reference pin, so
  no credit enters. The arrivals are measured again whenever the wire
  estimate changes: after global routing, after extraction in the routing
  stage and in the ECO and final stages (a first run without the global
  route's re-read, m3b, took its output budgets from arrivals without wires,
  169 ps in place of 236, and the ECO had to add 172 cells). The ECO stage
  now repairs setup to 3 ps.

.. table:: Lane, before and after

   ====  ===================================  ===========  ==========  ===========  ===============
   Run   Change                               Setup SS     Hold FF     Die (um2)    Sign-off slack
   ====  ===================================  ===========  ==========  ===========  ===============
   m2    (``fef78fc``)                        -33.5        +3.8        12,176.5     F3: -2.1 / -0.6
   m3a   outline, gap off output budgets      -0.2         +4.0        11,998.8     S10a: -3.6 / +2.1
   m3b   arrivals, no re-read at global       +0.9         -0.1        11,998.8     not run
         route
   m3    arrivals re-read, ECO margin 3 ps    +2.8         +2.8        11,998.8     S10: +5.8 / +1.9
   ====  ===================================  ===========  ==========  ===========  ===============

Setup and hold are the flow's final report; the last column is setup / hold
in ps from sign-off's slack check.

3 Outline
=========

``flow/floorplan.py`` narrows the lane's core by one placement step (1.728
um, the common step of the site and the M4 to M7 tracks) while the die
exceeds the goal. The lane becomes 116.64 x 102.87 um (11,998.8 um2) with a
starting utilization of 62.9% on the measured synthesis area, and the top
348.48 x 487.89 um (170,020 um2, aspect 1.4001), the outlines that the
Architecture gives at RTL freeze. Global routing of m3 had no overflow and
the detailed route no violation.

4 Ideas dropped
===============

Before F3 showed that sign-off passes the outputs, two layout changes were
tried on m2's floorplan against the flow's reading (patch not committed):

- x1: the clock gates of the output registers in SLVT (``ICGx1_ASAP7_75t_SL``,
  same footprint) after the tree: output setup -33.5 to -12.2 ps at the
  flow's final stage, hold +1.5 ps.
- x2: in addition, half of each port path's delay cells moved ahead of the
  output's inverter, or enclosed by two inverters, so that each edge passes
  half of them rising and half falling (a delay cell falls 2.3 times slower
  at SS than it rises at FF, 1.9 times taken together). Global routing
  overflowed by one and then two tracks at a register file's pin edge,
  where inverters of input chains had been placed, and the run stopped.

Both answered a reading of the flow that sign-off does not share, and both
were dropped.

5 Top: station and allocator fences
===================================

T17 is the top on the new outline (commit ``3406227``): setup +3.9 ps, hold
+5.0 ps, no router violation. Its flat check C4 failed four lane budget
items:

.. code-block:: text

   FAIL  flat_timing  func/SS/budget/u_lane_4/out/max   280.7 ps at stat_busy (-0.7)   (limit <= 280 ps)
   FAIL  flat_timing  func/SS/budget/u_lane_5/out/max   282.4 ps at stat_busy (-2.4)   (limit <= 280 ps)
   FAIL  flat_timing  func/SS/budget/u_lane_6/out/max   318.2 ps at stat_busy (-38.2)  (limit <= 280 ps)
   FAIL  flat_timing  func/SS/budget/u_lane_7/out/max   290.4 ps at rec_credit (-10.4) (limit <= 280 ps)

The registers that capture ``stat_busy`` and ``rec_credit`` of ``u_lane_6``
(``g_lane[6].u_return.g_regs.stage[0][3]`` and ``[4]``) sat at y = 138 um,
270 um south of the lane's pins at y = 409 to 429 um, behind five buffers.
T18 adds every register that captures a row's ``rec_`` or ``stat_`` outputs,
through buffers, inverters and one gate, to that row's station fence. Its
check C5 then failed only row 3's ``chunk_addr`` inputs (307.3 ps against
300): the allocator's registers drive row 3 directly, and placement had
spread the allocator over y = 107 to 308 um, the middle of the spine. T19
fences the allocator across the spine just south of the write-port fence,
at the north end where the Architecture puts it.

.. table:: Top and flat check

   ====  =============================  ==========  ========  =================================
   Run   Change                         Setup SS    Hold FF   Flat check
   ====  =============================  ==========  ========  =================================
   T17   new outline                    +3.9        +5.0      C4: 4 of 268 items missed
   T18   return registers fenced        +13.6       +5.0      C5: 2 of 268 items missed
   T19   allocator fenced               +4.6        +5.0      C6: 268 of 268 passed
   ====  =============================  ==========  ========  =================================

The project build of commit ``8ad15f5`` reproduced T19's figures,
and ``make checks`` on it (C7) passed every check but the IR estimate,
which needs the top's sign-off power: flat setup +2.1 ps at SS, flat hold
+1.3 ps at FF, hold cells 2.51% of the lane, 0.60% of the top and 2.14% of
the block, SLVT 10.1% of the block's cells, skew over all lanes and the top
82.0 ps.

6 Whole top sign-off F5 and the scan links
==========================================

F5 is ``signoff run signoff/plc_top.toml`` on the build of commit
``8ad15f5`` (T19). It took 55 minutes on 8 cores and failed three classes:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 32 of 14270 registers' next states differ from the synthesised netlist: g_lane[0].u_scan_pipe_out.g_regs.stage[0][0], ...
   OPEN  ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M9', 11.56, 486.0] lies on no wire of VDD
   PASS  slack        42 of 42 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 4580 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (253.88, 96.58) in plc_top, ...
   ERROR goals        4 of 5 items passed
           error die_aspect: this run measured no figure height_um; ...
   figures: die_area_um2=1.7002e+05 cell_area_um2=8852.7 power_mw=717.25 setup_slack_ns=0.00753 hold_slack_ns=0.002078

- Equivalence: the balanced stitch had put each lane chain's share of top
  flops between the lane's ``scan_out`` pin and its ``u_scan_pipe_out``
  register, and moved the register's D onto the share's last flop. In
  function mode that register then sampled a top flop instead of the lane.
  The own equivalence run (``make equivalence``) did not see it, because it
  takes ``scan_out`` off both sides and the link registers then drive
  nothing. The output link registers are now scan flops: the share starts
  on the net at the link register's D pin and ends at its SI pin, so D
  keeps the lane's ``scan_out``. A first rebuild (T20) put the share behind
  the link register instead and missed setup by 89.9 ps on the top's
  ``scan_out`` ports; the next (T21), with shares still taken near the
  lanes' pins, ran 32 shift wires back to the south end, overflowed global
  routing by one track and missed setup by 45 ps with ``scan_en`` free. The
  shares now come from the flops nearest the link registers at the south
  end (T22); the top's own chain 32 then ended on a row 2 station register
  and its ``scan_out`` missed its budget by 6.5 ps in flat timing (C8). The
  200 flops nearest the scan ports now stay with the top's own chains
  (T23): setup +3.7 ps, hold +5.0 ps, no router violation, and every own
  check but the IR estimate passes (C9, flat setup +1.3 ps at SS, hold
  +2.4 ps at FF). Chain lengths are unchanged: 2,120 and 2,121 flops on the
  lane chains, 2,122 and 2,123 on the top's own.
- IR: the feed points in the sign-off configuration were written for the
  former, taller die and lay off the new straps. They were written again
  from the new routed DEF (1,370 points).
- DRC: every M4.W.3 marker lies inside a register file's outline (all
  4,580, by the record's own comparison of the marker list with the lanes'
  placements and the register files' LEF sizes). They are the 0.096 um M4
  enclosures of the supply vias that the lane grid drops onto the register
  files' M4 pins. The lane's own run leaves the register files' outlines
  out as black boxes with their LEF pins; at the top the lane's GDS holds
  them as empty cells and the deck judges the vias alone. The top's
  pending row starts with 'tool:'.
- Goals: the specification's ``die_aspect`` goal divides ``height_um`` by
  ``width_um``, and sign-off measures neither. The floorplan check gives
  348.5 x 487.9 um, 1.400. The pending row starts with 'tool:'.

7 Final builds: CI run R1 and sign-off runs F6 to F8
====================================================

R1 is ``.ci/run`` on a clean checkout of commit ``7f52853`` with an empty
home folder: tests, the sign-off function subsets, both levels to GDS,
early checks, floorplan check, flow gate and equivalence, 25 minutes, exit
0. Its final DEF files equal the project build's byte for byte (the GDS
files differ in their time stamps only). The flow's final reports: lane
setup +2.8 ps, hold +2.8 ps; top setup +3.7 ps, hold +5.0 ps; no router
violation.

F6 is the whole top sign-off of that build (53 minutes on 8 cores):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 4580 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
           note: nothing fails under the pending row plc_top:ir in signoff 1.6d: remove the row if its fault is mended
   FAIL  levels       0 of 1 items passed
           fail plc_lane: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        4 of 5 items passed
   figures: die_area_um2=1.7002e+05 cell_area_um2=8860.5 power_mw=20.955 setup_slack_ns=0.00401 hold_slack_ns=0.005043

- Levels: the lane's final stage had run again after the ECO script's
  comment changed, and its GDS came out with a new time stamp, so F4 no
  longer covered it. F7 judged the lane again: SIGNOFF PASS, 28 checks,
  setup +5.75 ps, hold +1.86 ps, 87.0 mW, die 11,999 um2.
- IR: the power report of F6 gives every lane instance 0 W, since the
  lane's timing view holds no power and sign-off took none from the lane's
  own run; the pass counts the top's own 21 mW only. The configuration now
  gives each lane its own run's 87.0 mW (``macro_mw``), which counts the
  register files at their Liberty power. The own estimate at the
  specification's register-file power reads 1.03% on VDD and 0.86% on VSS
  against 2.0% (run C10).

F8 is the whole top sign-off after F7, with the lanes' power counted (58
minutes on 14 cores):

.. code-block:: text

   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 4580 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        4 of 5 items passed
   figures: die_area_um2=1.7002e+05 cell_area_um2=8860.5 power_mw=716.96 setup_slack_ns=0.00401 hold_slack_ns=0.005043
   SIGNOFF OPEN plc_top (not signed off): 27 passed; open: drc, goals

Its drop files read a lowest ``VDD`` of 0.686763 V and a highest ``VSS`` of
0.010863 V at 0.70 V, 1.89% and 1.55% against 2.0%. All 4,580 M4.W.3
markers again lie inside the register files' outlines. The pending row of
the top's IR was taken off after this run. --record wrote both levels'
figures (F7 and F8) to ``runs/signoff.csv``.
