=====================================================
Run record: flat timing closure at the top's ports
=====================================================

1 Cause
=======

Flat timing of C1 missed setup by 32.9 ps at SS on the write ports and hold
by 0.1 ps at FF on the binner inputs, where the top's own sign-off passed.
C2 repeated the flat check on the final lane and top builds (T10) and gave
the same two figures. Both misses come from the reference of the port
budgets. In flat timing the budgets count from the register nearest the
block's mean clock, which is a lane register (60,280 of the 74,367 sinks),
while the top's own timing takes a top register. The top's clock left the
``clk`` port on its own root chain, apart from the lane trunk, so a port
path got no reconvergence credit against the lane register, and the top's
registers sat 4 ps (SS) and 6 ps (FF) after the block's mean.

.. code-block:: text

   C2 (T10), func at SS
   g_port[0].u_port.wr_data[46]/CLK            451.0  launch, late
   u_lane_2/u_offset.merge_words[127]/CLK      381.5  reference, early
   clock reconvergence pessimism                 0.0
   wr0_data[46] (out)                          704.4  required 671.5, slack -32.9
   block mean 414.2 ps, top registers 418.4 ps, lane registers 413.3 ps

The write-port registers stood about 104 um south of their pins, with
250 ps from clock to the port, of which 160 ps were an inverter and three
BUFx2 repeaters.

2 Fix
=====

Three changes in the top's flow, one commit:

- The registers that drive ``wr*_`` ports, with the inverter behind each QN,
  are fenced across the spine 20 um inside the north edge (856 cells,
  174.8 um2).
- The top's own tree hangs on the clock trunk at the highest row that keeps
  its registers within one balance step of the goal, so that the top's
  registers and the lanes share the trunk's first buffers. Delay buffers at
  the tree's root make up the rest.
- Lane branches are trimmed to the top's registers at SS and FF together,
  taking the worse of the two misses.

The fence was tried at three insets on the previous commit's sources
(``fa071ac``), with the trunk tap in every run:

.. table:: Trials (flat, extracted)

   =====  ===============  ===============  ===========  ====================================
   Run    Fence            Setup SS         Hold FF      Worst path
   =====  ===============  ===============  ===========  ====================================
   T11    at the edge      -20.6 ps         +5.1 ps      ``wr2_ready`` to ``wr_data[11]``
   T12    none             -13.1 ps         +2.1 ps      ``wr_addr[28]`` to ``wr2_addr[28]``
   T13    20 um inside     +4.0 ps          -3.4 ps      ``bin_rect[0]`` to ``head[35]``
   T14    40 um inside     -19.0 ps         +5.8 ps      ``wr_data[16]`` to ``wr3_data[16]``
   =====  ===============  ===============  ===========  ====================================

At the edge the ``wr*_ready`` inputs reached the fenced registers over so
little wire that hold repair padded them (an HB3 and an HB1 on one path)
past their 350 ps input budget. At 40 um the output paths kept too much
wire. T15 is the final change, built by ``make top`` on commit ``7b888da``
with the three flow files of commit ``26b035d`` and the lane of build
``plc_lane`` copied whole.

3 Before and after
==================

The figures below are C2 and C3, flat checks on T10 and T15.

.. table:: Before and after

   ================================  ==============  ==============
   Figure                            T10 (C2)        T15 (C3)
   ================================  ==============  ==============
   Flat setup SS, func (overall)     -32.9 ps        +7.2 ps
   Flat hold FF, func (overall)      -0.1 ps         -3.5 ps
   Flat hold SS, func (overall)      +20.2 ps        +10.7 ps
   Flow setup WNS SS                 +1.0 ps         +3.7 ps
   Flow hold WNS FF                  +5.9 ps         +5.2 ps
   Skew, all lanes and top           82.1 ps         94.9 ps
   Top hold cells (flow's count)     2.89%           3.56%
   Top standard cell area            8,800.6 um2     8,838.7 um2
   ================================  ==============  ==============

The hold miss at FF moved from ``bin_rect[23]`` to ``bin_rect[3]`` into
``u_expander.spare[67]``. In C3 the top's registers still average 258.9 ps
at FF against 249.5 ps for the lanes' (7 ps after the block's mean), and
reconvergence credit is not given between an input delay's reference and
the capture clock, so the tap does not help an input. The flow balances
each lane by its pin arrival plus the insertion of its timing view, and
C3 shows the lanes 7 ps (SS) and 9 ps (FF) earlier than the flow's own
balance intends. Where that offset comes from was not traced.

4 Acceptance reports (C3)
=========================

Every spine-to-lane path meets setup at SS and hold at SS and FF in both
modes. The first rows of the table that the flat check prints are:

.. code-block:: text

   Mode func: worst slack between the spine and each lane (ps)
   lane      direction    setup SS   hold SS   hold FF
   u_lane_0  spine to lane    15.7     336.7     174.1
   u_lane_0  lane to spine    74.9     225.7     108.7

The lane budget tables (``lane_budgets.txt`` in the check folder) take the
budgets from the lane's sign-off configuration when the check runs and
fail if the lane's SDC of the mode sets other maximum delays. C3 read an
input minimum of -120 ps from commit ``7b888da``. All 128 budget items pass.
Lines of ``u_lane_0`` are:

.. code-block:: text

   port        dir  corner side  measured  budget  margin   clock  clk-q  repeat   wire
   chunk_addr  inp  SS     max      239.0     300   +61.0    33.2   96.3    99.1    5.6
   chunk_addr  inp  FF     min       54.4    -120  +174.4    -7.7   38.8    19.5    3.9
   word_addr   out  SS     max      251.1     280   +28.9    82.4    0.0   150.4   18.3
   word_addr   out  FF     min       20.0    -130  +150.0   -36.9    0.0    35.5   21.3

The clock report passes all 252 items. Port skew is at most 9.9 ps.

.. code-block:: text

   insertion/u_lane_4/flops              max 454.2 ps, min 415.1, mean 440.4 over 7525 sinks
   insertion/u_lane_4/tile_state_bank_0  max 384.1 ps, min 379.5, mean 382.8 over 8 sinks
   insertion/u_lane_4/tile_state_bank_1  max 387.9 ps, min 382.6, mean 384.9 over 8 sinks
   insertion/u_lane_4/word_queue         max 383.6 ps, min 379.2, mean 381.7 over 4 sinks
   insertion/top/flops                   max 451.1 ps, min 431.0, mean 441.7 over 14087 sinks
   insertion/axil_clk                    max 448.2 ps, min 443.2, mean 446.4 over 182 sinks
   skew/clk/all_lanes_and_top            94.9 ps (359.6 to 454.5)

The self-test of the flat check passed on T15. With the lane parasitics
scaled by 20, 16 budget items and 24 register file groups went from a pass
to a miss, and budgets that disagree with the lane's SDC gave an error.

5 Offset between the flow's balance and flat timing
===================================================

The flow balances each lane by its clock pin's late arrival plus the
``max_clock_tree_path`` arc of the lane's timing view, and flat timing
counts from the mean of ``(early + late) / 2`` over every register. Two
sources of the offset were measured on the sources of ``a063dbe`` with the
working tree's flow scripts, which also carry uncommitted edits of other
files. The build of the top stopped at global route (an overflow of 7
tracks after repair), so the top's figures come from its clock tree stage
with parasitics estimated from placement.

Run L1 timed the routed lane alone, one corner a session, on its extracted
parasitics, with the clk port undriven as the view writer sees it. The
7,759 registers (register files and clock gates left out) compare with the
view's arc at zero input slew as follows.

.. table:: Lane insertion against its timing view (L1, ps)

   ======  ==========  ===========  ==========  ==========
   Corner  View arc    Late mean    Late max    Mid mean
   ======  ==========  ===========  ==========  ==========
   SS      214.1       213.2        224.8       195.0
   FF      127.8       124.6        134.1       115.0
   ======  ==========  ===========  ==========  ==========

Run P0 timed the top's clock tree database flat with the routed lane in
every slot. Late minus mid arrival is 35.0 ps for the top's registers and
35.1 ps for the lanes' at SS, and 19.8 against 19.4 ps at FF, so the choice
of late or mid arrival moves the balance by under 0.5 ps. The view's arc is
the larger source. Against the same database, the flow's own figure for
each lane is above the flat late mean by 1.7 ps on average at SS and by
5.0 ps at FF, while the top's registers agree to 0.1 ps.

.. table:: Lane registers' late mean, flow against flat (P0, ps)

   ========  ===========  ===========  ===========  ===========
   Lane      Flow SS      Flat SS      Flow FF      Flat FF
   ========  ===========  ===========  ===========  ===========
   u_lane_0  507.5        505.5        294.8        290.0
   u_lane_1  509.6        507.5        294.7        289.1
   u_lane_2  502.4        500.9        295.4        289.3
   u_lane_3  508.2        506.3        299.8        295.0
   u_lane_4  496.0        496.1        303.4        300.2
   u_lane_5  503.2        501.7        300.1        294.0
   u_lane_6  500.1        498.3        306.5        301.9
   u_lane_7  498.8        496.9        305.4        300.5
   Top       500.8        500.8        300.1        300.1
   ========  ===========  ===========  ===========  ===========

In P0 the top's registers stand 3.8 ps after the block's mean at FF (mid
arrivals 280.3 against 276.5 ps) and 0.7 ps before it at SS, which is the
view's excess at FF. The arc is about 3 ps above the registers' late mean
at zero slew and about 5 ps at the slews of the branch drivers, so it
cannot stand for the mean at FF. C3 measured 9 ps at FF on the routed
build. The rest of that figure arises after the clock tree stage (the trims
on extracted wires and the hold cells) and was not traced, because no
routed top of the current sources exists.

Two trials were run on the clock tree stage of the same placement. In X1
the branch trims took the view's arc less its excess over the registers'
late mean at zero slew (0.9 ps at SS, 3.1 ps at FF, from L1). Only
``u_lane_2`` (one delay buffer more) and ``u_lane_7`` (a smaller driver)
changed, and in flat timing at FF the top's registers still stood 3.2 ps
after the block's mean, against 3.8 ps in P0. A trim takes the worse of its
SS and FF misses, and the lanes' branches and trees scale from SS to FF
otherwise than the top's tree on the trunk, so the lanes cannot meet the
top at both corners by chain length and driver size alone. In X2 the flow
alone asked hold repair for 10 ps more on the binner and ``wr*_ready``
inputs. That added 31 hold cells and took the flow's setup TNS at SS from
-1,721 to -9,876 ps, with WNS at -106.5 ps in both, so it was not kept.

.. table:: Clock tree stage trials (flow summary and flat FF, ps)

   =====  ===================  ============  =========  ==============
   Run    Change               Setup TNS SS  Hold FF    Top after mean
   =====  ===================  ============  =========  ==============
   P0     none                 -1,721.4      -0.1       3.8
   X1     view arc corrected   -1,804.6      -0.3       3.2
   X2     input hold margin    -9,876.2      +0.3       not run
   =====  ===================  ============  =========  ==============

The balance needs the mean insertion of the lane's registers at each
corner, measured in the lane's own one-corner view session and read by the
top's branch trims in place of the ``max_clock_tree_path`` arc, and a trim
that can move the lanes at FF without moving them at SS.

6 Open and not run
==================

- Hold at FF on the binner inputs misses by 3.5 ps in flat timing (C3).
- The top's own sign-off was not run on T15, nor the rest of ``make
  checks``. The flow's summary is the only figure of the top's own view.
- T15 was built before commit ``ef89572`` added the ECO stage, and with the
  lane of the previous lane build, not one made from the current lane RTL.
- The budget tables split the worst path of each port at the lane's first
  or last cell, so a part of the lane's own wire is counted as the top's.
- The lanes' mean insertion is not yet available to the top's flow, so
  the balance at FF still rests on the view's arc (section 5).
- The flat check, the clock report and the top's own timing sign-off were
  not run on a build of the current sources, since the top's global route
  stopped on overflow. P0 rests on placement estimates of the top's wires.
- Figures rest on the register files' typical-only views, so they are
  estimates.
