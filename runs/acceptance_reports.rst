=======================================================
Run record: acceptance reports of the final build (C10)
=======================================================

C10 is ``make checks`` on the project build of commit ``7f52853`` (lane run
m3, top run T23), the build that sign-off runs F6 to F8 judged. A clean
checkout of the same commit (CI run R1, ``.ci/run`` with an empty home
folder) rebuilt both levels with the same DEF files. Every check of C10
passed. The figures below are excerpts of its reports; the register files'
timing comes from their typical-only view, so every figure that involves
them is an estimate.

1 Lane budgets against the top's delays
=======================================

The Timing Budgets give each lane the port budgets of section 3: inputs
300 ps late and -90 ps early, outputs 280 ps late and -130 ps early, counted
from the lane's mean register clock. The flat run measures, for every port
group of every lane, the top-side delay that the lane's port sees (station
clock and clock-to-output, repeaters and wire, or the capture side for an
output) and sets it against the budget. The full tables, with the parts of
each worst path, are written to ``build/checks/6_final/lane_budgets.txt``;
the smallest margin of each lane, over all port groups of mode ``func``, is
below, in ps, with the corner where it falls.

.. code-block:: text

   lane        input late    input early   output late  output early
   u_lane_0        +37.8 SS     +130.3 FF       +9.3 SS     +107.6 FF
   u_lane_1        +57.1 SS     +121.4 FF      +20.8 SS     +109.6 FF
   u_lane_2        +42.2 SS     +124.4 FF      +57.5 SS     +104.7 FF
   u_lane_3        +28.2 SS     +123.7 FF      +98.4 SS      +99.5 FF
   u_lane_4        +23.1 SS     +135.6 FF      +26.2 SS      +96.9 SS
   u_lane_5        +32.3 SS     +120.2 FF      +31.5 SS      +88.9 SS
   u_lane_6        +34.4 SS     +110.2 FF      +14.1 SS      +89.9 SS
   u_lane_7        +34.3 SS     +120.8 FF      +16.1 SS      +89.6 SS

2 Flat timing across both levels
================================

Setup at SS and hold at SS and FF, with extracted wires on both levels, for
both modes. Overall worst slack (ps):

.. code-block:: text

   func/SS/setup/overall      1.3        func/SS/hold/overall     20.5
   func/FF/setup/overall    123.0        func/FF/hold/overall      2.4
   shift/SS/setup/overall   576.4        shift/SS/hold/overall    20.5
   shift/FF/setup/overall   632.9        shift/FF/hold/overall     2.4

One row per lane and direction between the spine and the lane:

.. code-block:: text

   Mode func: worst slack between the spine and each lane (ps)
   lane      direction    setup SS   hold SS   hold FF
   u_lane_0  spine to lane    65.1     281.5     145.9
   u_lane_0  lane to spine    54.5     238.8     106.0
   u_lane_1  spine to lane    85.6     261.6     136.6
   u_lane_1  lane to spine    55.0     243.8     106.6
   u_lane_2  spine to lane    75.3     282.6     145.1
   u_lane_2  lane to spine    92.8     213.4      98.3
   u_lane_3  spine to lane    78.0     269.6     144.0
   u_lane_3  lane to spine   104.7     207.5      93.9
   u_lane_4  spine to lane    63.5     311.4     156.3
   u_lane_4  lane to spine    50.5     193.9      91.4
   u_lane_5  spine to lane    67.9     271.8     140.3
   u_lane_5  lane to spine    45.6     185.0      85.6
   u_lane_6  spine to lane    65.7     263.6     126.8
   u_lane_6  lane to spine    19.2     188.9      90.1
   u_lane_7  spine to lane    70.0     286.2     138.9
   u_lane_7  lane to spine    57.9     187.7      90.2

3 Clocks
========

Insertion delay of ``clk`` at SS in mode ``func``, flat, in ps: the mean and
maximum over each lane's registers, the mean over each macro group (tile
state banks 0 and 1, word queue), the skew within the lane with the
register files counted, and the largest skew at one of the lane's port
groups.

.. code-block:: text

   lane       flops mean  max   bank 0      bank 1      word queue  skew     worst port skew
   u_lane_0     431.6    437.6      369.1      372.1      371.0     69.8    19.2 scan_out
   u_lane_1     437.5    443.6      374.4      377.4      376.3     70.5    24.2 chunk_req
   u_lane_2     430.9    436.9      368.5      371.5      370.4     69.7    24.6 cfg_chunk_log2
   u_lane_3     429.7    435.7      367.2      370.2      369.1     69.8    26.4 scan_out
   u_lane_4     432.5    438.5      370.5      373.5      372.4     69.3    22.1 chunk_addr
   u_lane_5     428.5    434.6      366.1      369.1      368.0     69.7    26.1 chunk_addr
   u_lane_6     429.6    435.7      366.7      369.7      368.6     70.2    23.7 cfg_chunk_log2
   u_lane_7     428.9    434.9      366.0      369.0      367.9     70.2    25.0 cfg_head_base

.. code-block:: text

   PASS  clock_report insertion/top/flops               max 439.1 ps, min 410.8, mean 428.0 over 14087 sinks  (limit max <= 650 ps)
   PASS  clock_report insertion/axil_clk                max 424.5 ps, min 419.1, mean 421.7 over 182 sinks  (limit max <= 765 ps)
   PASS  clock_report skew/axil_clk                     5.4 ps (419.1 to 424.5)  (limit <= 120 ps)
   PASS  clock_report skew/clk/all_lanes_and_top        78.8 ps (364.7 to 443.6)  (limit <= 120 ps)

4 Cells, Vt mix and floorplan
=============================

.. code-block:: text

   PASS  hold_cells   plc_lane   2.51 % (1367 cells, 116.6 of 4648.1 um2)  (limit < 7.0 %)
   PASS  hold_cells   plc_top    0.49 % (605 cells, 43.5 of 8860.5 um2)  (limit < 7.0 %)
   PASS  hold_cells   block      2.12 % (976.6 of 46045.6 um2; plc_top with 8 x plc_lane)  (limit < 7.0 %)
   PASS  vt_mix       plc_lane   8.22 % (2045 SLVT, 4233 LVT, 18594 RVT of 24872 cells)  (limit <= 35.0 %)
   PASS  vt_mix       plc_top    24.23 % (12858 SLVT, 8863 LVT, 31343 RVT of 53064 cells)  (limit <= 35.0 %)
   PASS  vt_mix       block      11.59 % (29218 SLVT, 42727 LVT, 180095 RVT of 252040 cells)  (limit <= 35.0 %)

The floorplan check (``make flow-check``, 23 items passed on the same
build) gives the lane's starting utilization of 62.9% (target 62.0% +/-
1.0), the die 348.5 x 487.9 um (aspect 1.400), six channels between lanes
of at most 10.03 um (limit 12.0), the TSV field at x 123.9 to 163.9 um and
y 316.6 to 356.6 um with every layer blocked, no cell and no supply shape
over it, the lanes' pins on their spine edge and the top's pins at their
ends of the spine.

5 Static drop
=============

The own estimate at the specification's register-file power (2.0 and
1.2 mW) reads 1.03% on ``VDD`` and 0.86% on ``VSS`` against the top's 2.0%
(``make check-ir-estimate``, with the lanes' power from sign-off run F6's
power report). Sign-off's own figure takes the register files at their
Liberty power and is given in the record of F6.

6 Hand-off views
================

Run H1 is ``make handoff`` on the same build: the GDS, LEF, netlist, SPEF
(SS, TT, FF), Liberty (SS, TT, FF) and SDC (``func``, ``shift``) of both
levels, with a manifest of each file's SHA-256 sum and source, in
``build/handoff/``. The views are not committed; the Integration Notes,
section 9, list what each is for and what it is made from.

Runs C11 and H2
===============

C11 is ``make checks`` and H2 ``make handoff`` on the build of commit
``7c75340`` (lane run m4, top run T24), whose placement and routing equal
those of C10's build; only the lane's supply vias onto the register files
were drawn again in its final stage (Run record: supply vias onto the
register files' pins). Every PASS line of C11 equals C10's, figure for
figure, so the excerpts above stand for both. H2 wrote every view again
from the new final databases.
