================================
NOUAKCHOTT-PLC Timing Budgets
================================

NOUAKCHOTT-PLC is timed in two levels. Each ``plc_lane`` is closed alone
against budgets at its ports, and ``plc_top`` is closed with the lane's
timing views in place of the eight lanes. Every lane port is driven or
captured by a register at both ends, a lane register near the lane edge and
a spine register at the station of the lane's row, so each budget covers one
register-to-register path that the boundary cuts in two. All times are at
SS, 0.63 V, 100 C unless a corner is named, in picoseconds.

1 Size and lane count
=====================

The sizing parameter ``LANES`` was set from the first synthesis of both
levels from the complete RTL. The top was synthesized with the lane as a
black box, so its count holds only the top's own cells. The counts below are
the synthesized netlists (``build/LEVEL/1_synth_counts.txt``), before scan
flops, clock tree, buffering and hold repair.

.. table:: First synthesis, LANES = 8

   ==================  ==========  ==========
   Cells               plc_lane    plc_top
   ==================  ==========  ==========
   Flops               7,524       13,655
   Clock gates         62          92
   Logic               8,461       12,570
   Inverters           3,116       7,625
   Buffers             4           5
   Macros              10          8 lanes
   All                 19,177      33,955
   SLVT share          4.6%        5.0%
   ==================  ==========  ==========

The total is ``LANES`` x 19,177 plus the top. At eight lanes that is
187,371 cells, and at four lanes, where the top has 20,168 cells, it is
96,876. Eight is the count in the range of 4 to 8 that comes nearest to the
planned 313,000, so ``LANES`` stays at its default of 8. The lane has 53% of
its planned 36,000 cells and the top 136% of its planned 25,000. Layout
adds scan, the clock trees, repair buffers and hold cells, which the placed
counts in the run records show. Each level is well below the 110,000
synthesized cells that one sign-off run of ASAP7 fits on the machine.

2 Common settings
=================

Both levels and both modes share the settings below. They are the
specification's, and the constraints hold them once in ``plc_lane.sdc`` and
``plc_top.sdc``.

.. table:: Settings of every mode

   ==============================  ===============================================
   Setting                         Value
   ==============================  ===============================================
   Clock uncertainty               20 setup, 8 hold
   On-chip variation               0.95 early, 1.05 late, on cells and nets
   Register files                  0.90 early, 1.10 late on cell delays, because
                                   their Liberty is a typical view only
   ``scan_en``                     0 in ``func``, 1 in ``shift`` (case analysis)
   Port driver                     ``BUFx4_ASAP7_75t_R``
   Reference of port delays        mean clock arrival at the level's registers
   ==============================  ===============================================

The flow reads the same files with ``scan_en_free`` set, which leaves
``scan_en`` switching so that hold repair also sees the shift paths. Lane
timing views are written with ``lane_views`` set, which drops the driver of
the ``clk`` port, because the view writer would add its delay to every arc.

3 Lane port budgets
===================

3.1 Geometry
------------

The lane's pins lie on its spine-facing edge in a band 34 um tall at the
middle of the edge. The two lanes of a row face each other across a spine
60 um wide, and the station of the row sits in the spine at the height of
the pin band. ``u_lane_4`` is moved outward by the TSV field and its halos,
50 um, and is the farthest lane from its station. The wire lengths below
set every lane's budget, since one hardened layout serves all eight.

.. table:: Station-to-pin wire

   ======================================  ===========  ==============
   Part                                    Other lanes  ``u_lane_4``
   ======================================  ===========  ==============
   Half the spine width                    30 um        30 um
   TSV field and halos                     --           50 um
   Half the pin band                       17 um        17 um
   Longest station-to-pin wire             47 um        97 um
   ======================================  ===========  ==============

A wire of 100 um at the platform's mean signal values (32.3 ohm/um and
0.173 fF/um) has 3.2 kohm and 17.3 fF, so its own delay (half of R x C,
plus R x 0.6 fF of the far pin) is 30 ps. Its capacitance with one cell
input gives the output load of 20 fF.

3.2 Setup
---------

The figures come from the kit's SS Liberty: the station flop
``DFFHQNx1_ASAP7_75t_R`` has a clock-to-output delay of 65 ps and a setup
time of 34 ps, and ``BUFx4_ASAP7_75t_R`` takes 65 ps into 16 fF. The skew
term is the full 120 ps allowed between any two sinks, taken against the
lane because a late top launch or an early top capture is the worst case.
The input budget is the time after the lane's mean clock edge at which a
record bit reaches the lane pin, and the output budget is the time that
the outside path needs before the station's next edge.

.. table:: Input budget (port to lane register)

   =====================================================  ========
   Part                                                   ps
   =====================================================  ========
   Skew, station launch late against the lane             120
   Station clock to output                                65
   Wire, 100 um                                           30
   Derate, 5% of the cells and wire above                 5
   Sum                                                    220
   Budget (``set_input_delay -max``)                      300
   =====================================================  ========

The 80 ps above the sum holds a repeater at the lane edge, whose delay into
the lane's own input load the lane times through its driving cell, and a
station placed away from the pin band.

.. table:: Output budget (lane register to port)

   =====================================================  ========
   Part                                                   ps
   =====================================================  ========
   Skew, station capture early against the lane           120
   Wire, 100 um                                           30
   Repeater in the spine, ``BUFx4_ASAP7_75t_R``           65
   Station setup                                          34
   Derate, 5% of the wire and repeater                    5
   Sum                                                    254
   Budget (``set_output_delay -max``)                     280
   =====================================================  ========

3.3 Hold
--------

Hold across the boundary is repaired once, inside the lane, so the minimum
delays absorb the full 120 ps of skew between the top and a lane. Every
lane input but ``scan_en`` is launched by a top flop. A station flop's
least clock-to-output delay at FF is 33 ps (``SDFHx1_ASAP7_75t_R`` at the
smallest slew and load of its table), or 31.7 ps with the early derate of
0.95, and that of the ``scan_in`` pipe register (``DFFHQNx1_ASAP7_75t_R``)
is 32.2 ps, or 30.6 ps derated. An input is credited with 30 ps, so it may
change 90 ps before the lane's mean clock edge. No credit is taken for the
wire, because the driving flop can sit next to the pins. ``scan_en`` comes
from a top port through buffers and keeps the full skew. An output must hold until 130 ps after the lane's mean edge, which
adds the station flop's largest hold time (10 ps at SS, 5 ps at FF) to the
skew.

.. table:: Minimum delays

   ======================  =========================================  ===========
   Ports                   Make-up                                    Delay
   ======================  =========================================  ===========
   Inputs                  skew less top flop clock to output at FF   -90
   ``scan_en``             skew                                       -120
   Outputs                 skew and station hold                      -130
   ======================  =========================================  ===========

At FF a ``HB4xp67_ASAP7_75t_R`` delays 42 ps and at SS 82 ps. An input
register needs about 95 ps beyond its own wire at FF, and an output about
99 ps beyond its clock-to-output delay, so two to three such cells per
boundary bit. The lane has 237 input and 117 output bits besides ``clk``,
which gives about 900 cells of 0.102 um2, or 92 um2. That is 2.6% of
the lane's 3,494 um2 of synthesized standard cells. At SS the cells add
up to 246 ps. An input path then needs 300 + 246 + 34 + 20 = 600 ps of
its 690 ps and an output path 65 + 246 + 40 + 280 + 20 = 651 ps, with
40 ps for the output cell that drives the 20 fF load.

Hold repair inserts only ``HB3xp67`` and ``HB4xp67`` in LVT, never on the
net of an output port, so that a delay cell never drives the port's load.
Every inserted cell is then kept from resizing and removal, because setup
repair had turned delay cells into fast buffers and the next stage's hold
repair then added more. Two steps change them on purpose. After the tree's
hold repair each LVT delay cell is stepped down in size while its hold
slack stays 4 ps or more. The ECO stage, on extracted wires, steps each
delay cell that lies on a setup miss down a ladder ordered by delay at SS,
through the SLVT sizes, while its hold slack stays 4 ps or more. An SLVT
delay cell costs about 1.65 ps at SS for each ps that it gives at FF,
against 1.77 for LVT and 1.95 for RVT (``HB1xp67`` to ``HB4xp67`` at the
third slew and load of their tables), so a boundary path that must hold at
FF and meet setup at SS needs less of its cycle.

3.4 Hold cells
--------------

A hold cell is a cell that hold repair inserted: an HB delay cell, or a
cell under the repair's own names (``holdN``, ``hold_route_N``), whatever
master later sizing gave it. The share of hold cells is their area over the
level's standard-cell area, without tap, fill and decap cells, and the
block's share counts each lane once per instance. The flow's stage
summaries and the project's hold-cell check both count so, against the
specification's limit of 7%.

3.5 Shift mode
--------------

In ``shift`` the clock period is 10 ns and every lane port is timed with
2.5 ns each way, as at the top. The minimum delays stay as in ``func``,
because shift runs on the same clock tree with the same skew and the same
station flops.

3.6 Budgets as constrained
--------------------------

The lane's sign-off configuration holds these budgets as its
``[[timing.port]]`` entries, and ``plc_lane.sdc`` sets them on every port
but ``clk``, with -120 ps on ``scan_en``.

.. table:: Lane port budgets

   =======  ==============  ===============  ===========  ========
   Mode     Input min, max  Output min, max  Driver       Load
   =======  ==============  ===============  ===========  ========
   func     -90, 300        -130, 280        BUFx4        20 fF
   shift    -90, 2500       -130, 2500       BUFx4        20 fF
   =======  ==============  ===============  ===========  ========

4 Top port budgets
==================

The top's budgets are the specification's and count from the mean arrival
of the named clock at the top's registers. Minimum delays are 0 and every
port has a driver of ``BUFx4_ASAP7_75t_R`` and a load of 10 fF.

.. table:: Top port budgets, mode func

   ====================================================  ========  ========  ============
   Ports                                                 In max    Out max   Clock
   ====================================================  ========  ========  ============
   ``bin_valid``, ``bin_prim_id``, ``bin_vtx*``,         300                 ``clk``
   ``bin_rect``
   ``bin_ready``                                                   380       ``clk``
   ``wrN_ready``                                         350                 ``clk``
   ``wrN_valid``, ``wrN_addr``, ``wrN_data``                       380       ``clk``
   AXI4-Lite inputs                                      690                 ``axil_clk``
   AXI4-Lite outputs, ``axil_aresetn`` included                    690       ``axil_clk``
   ``scan_en``, ``scan_in``, ``scan_out``                300       380       ``clk``
   ====================================================  ========  ========  ============

In ``shift`` every port but the clocks and resets is timed with 2.5 ns each
way against ``clk``. ``axil_aclk`` carries the generated clock of the same
name and has no delay of its own.

5 Clocks and exceptions
=======================

``axil_clk`` is a generated clock on the output of the divider's clock gate
(``u_clk_div.u_gate.u_icg/GCLK``). The gate passes the high phase of every
second ``clk`` pulse, so the clock follows edges 1, 2 and 5 of ``clk`` in
``func``: a period of 1,380 ps with 345 ps high. In ``shift`` the gate's
test enable passes every pulse and the clock is ``clk`` divided by 1.
``axil_aclk`` is a copy of ``axil_clk`` generated on the output port.
Transfers between ``clk`` and ``axil_clk`` are timed as single-cycle
paths.

The constraints hold two exceptions, both on the asynchronous resets.

.. table:: Exceptions

   =============================================  ==========================================
   Exception                                      Reason
   =============================================  ==========================================
   ``set_max_delay 690 -ignore_clock_latency``    the resets have no clock, and the bound
   from ``rst_n`` and ``axil_rst_n``              keeps each path from port to synchroniser
                                                  within one core period
   ``set_false_path -hold`` from the same ports   the synchronisers take an edge in any cycle
   =============================================  ==========================================

No path inside one clock has a multicycle or false path.

6 Synthesized timing
====================

Synthesis reports two kinds of slack. Its layout estimate (FLOW-040)
counts placement, wires, the buffers that layout will add and the clock
tree, and is the figure to close on. Its timing report uses ideal clocks,
wires by fan-out and no buffering of large nets, so it is pessimistic on
nets of high fan-out. The worst paths of the estimate at SS with the
``func`` constraints are below (``build/LEVEL/1_synth_estimate.txt``).

.. table:: Worst paths by the layout estimate

   ========  ===========================================================  ========
   Level     Path                                                         Slack
   ========  ===========================================================  ========
   plc_lane  ``u_forward.encode_record[93]`` to                           +2.4
             ``u_encoder.offset_code[6]``
   plc_lane  ``chunk_log2[1]`` to ``u_offset.merge_state[104]``           +4.7
   plc_lane  ``u_issue.read_record[129]`` to                              +6.9
             ``u_forward.encode_dictionary_slot[2]``
   plc_lane  ``rst_n`` to ``u_dictionary.fill_slot[3]``                   +16.7
   plc_lane  ``u_word_queue.word_valid`` to ``word_valid``                +143.8
   plc_top   ``u_lane_0/scan_out[0]`` to ``scan_out[0]``                  -14.9
   plc_top   ``g_cfg_level[2].u_cfg.q[3]`` to                             +6.4
             ``g_lane[4].u_head_base.q[41]``
   plc_top   ``u_expander.head[35]`` to ``u_counters.records_q[2]``       +8.2
   plc_top   ``bin_rect[3]`` to ``u_expander.x_edge[3]``                  +22.2
   plc_top   ``wr0_ready`` to ``g_port[0].u_port.spare_count[0]``         +22.4
   ========  ===========================================================  ========

The estimate meets the lane at 690 ps with 2 ps to spare. The top misses by
15 ps only on the scan outputs, which pass from the lane's pins straight to
the top's ports. Synthesis has no timing of the lane there and takes its
outputs to arrive at 0.4 of the period. With the lane's placed view, an
``u_lane_0`` scan output reaches its port 273 ps after the clock edge and
meets the 380 ps output budget by 17 ps before any wire. The lanes of rows 1
to 3 add up to about 450 um of spine to that path, so their scan ports are
not expected to meet the ``func`` budgets of 300 ps in and 380 ps out as the
RTL stands.
By the timing report the worst slack is -127.1 ps in the lane, on the same
encoder path behind an inverter that drives 37 pins unbuffered, and
-25.6 ps in the top.
