==============================================
Run record: whole sign-off of the final builds
==============================================

Runs F1, F2 and C1 judged commit ``80e88f0`` in a clean checkout, built with
``make lane top`` (lane 4.5 minutes, then the top again in 3 minutes after
the forwarded clock's net name was fixed; the lane's DEF, GDS, LEF and
Liberty came out byte for byte as before). F1 is ``signoff run
signoff/plc_lane.toml``, F2 ``signoff run signoff/plc_top.toml``, one after
the other, and C1 is ``make checks`` on the same build.

1 Lane (F1)
===========

The lane passed 25 checks and failed three. It took 9 minutes.

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.095706 ns (at least 0), chunk_addr[33] to grant_address_in[33]$_DFF_P_/D; 236 of 15839 endpoints miss
           fail output_setup/func/SS: -0.020252 ns (at least 0), stat_busy$_DFF_P_/QN to stat_busy; 3 of 117 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.9434 % (at most 1), 20.6 mV at u_state.g_bank[1].g_macro[3].u_sram.u_macro
           fail drop/VSS: 3.2306 % (at most 1), 22.6 mV at u_state.g_bank[1].g_macro[2].u_sram.u_macro
   ERROR record       0 of 1 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: power_mw=104.95 setup_slack_ns=-0.095706 hold_slack_ns=0.006293 cell_area_um2=4854.6

The worst input path carries fourteen hold buffers, about 380 ps at SS,
between ``chunk_addr[33]`` and its capture register. They answer the lane's
minimum input delay of -120 ps at FF, which absorbs the full skew budget,
while the maximum input delay of 300 ps leaves the same path 370 ps at SS.
The two budgets cannot both be met by delay cells, whose delay triples from
FF to SS. The measured port skew is at most 22 ps (C1), so the budgets can
be derived again from it; that change was not made in this run.

The drop is read with the register files' power at 97.7 mW of the lane's
105 mW: Liberty's own power of each register file plus the 2.0 and 1.2 mW
that the limits add to it. At the requirements' assumption of 2.0 and
1.2 mW in all, the lane would draw about 25.6 mW, and the drop would scale to
about 0.8%. That scaling is an estimate, not a measurement.

2 Top (F2)
==========

The top passed 26 checks and failed four: DRC, IR drop, the record of its
figures, and levels, which fails because the lane's run F1 ended in FAIL.
The run took 70 minutes. Its timing is judged with the routed lane's views,
and flat timing is C1's.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (85.30, 167.72) in plc_top,
           (85.32, 167.72) in plc_top, (85.32, 165.41) in plc_top and 29 more; stock blocks have none
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 15.795 % (at most 2), 111 mV at u_lane_5 (287.952, 300.361)
           fail drop/VSS: 16.219 % (at most 2), 114 mV at u_lane_3 (287.952, 187.209)
   FAIL  levels       0 of 1 items passed
           fail plc_lane: build/signoff/plc_lane/report.json says FAIL
   PASS  slack        42 of 42 items passed
   PASS  goals        3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed

Setup slack is +5.1 ps at SS (``u_expander.head[8]``) and hold slack
+3.4 ps at FF (``u_expander.x_edge[2]``), from the run's timing tables. The
first whole run of the top (before commit ``80e88f0``) had failed structure,
equivalence, the gate-level runs and power on a loop through the forwarded
clock's port buffer, where the divider gate's net kept the port's name; the
rename in ``flow/clock_top.tcl`` cleared all four. The drop is that of eight
lanes at 105 mW each, fed over the top's M9 pins without bump sources. The
DRC markers lie in the top cell beside ``u_lane_2`` and were not traced in
this run.

3 Own checks (C1)
=================

``make checks`` passed the clock report, the Vt mix, the four-state reset
run and the scan shift of every chain, and failed flat timing and hold
cells.

.. code-block:: text

   PASS  clock_report skew/clk/all_lanes_and_top       82.1 ps (359.9 to 441.9)  (limit <= 120 ps)
   PASS  clock_report insertion/u_lane_0/flops          max 441.9 ps, min 402.8, mean 428.2 over 7525 sinks
   PASS  clock_report insertion/axil_clk                max 427.0 ps, min 423.8, mean 424.8 over 182 sinks
   FAIL  flat_timing  func/SS/setup/overall             -32.9 ps  (g_port[0].u_port.wr_data[46] to wr0_data[46])
   FAIL  flat_timing  func/FF/hold/overall              -0.1 ps   (bin_rect[23] to u_expander.x_edge[2])
   PASS  flat_timing  func/SS/setup/u_lane_6/in         13.4 ps   (worst spine-to-lane setup)
   PASS  flat_timing  func/FF/hold/u_lane_5/out         75.5 ps   (worst spine-to-lane hold)
   FAIL  hold_cells   plc_lane                          10.84 % (6458 cells, 526.1 of 4854.6 um2)
   FAIL  hold_cells   block                             9.38 %
   PASS  vt_mix       block                             17.87 %
   PASS  scan_shift   plc_top/chain_35                  256 of 256 bits after 3551 flops

Every path between the spine and a lane meets setup and hold at both
corners. The two overall misses lie in the top: the flat run counts the
write ports' output budget from the mean clock arrival over all registers,
the lanes' included, where the top's own sign-off counts from its own
registers, and the binner input misses hold by 0.1 ps where the top's
sign-off reads it as met. The hold-cell check counts every buffer that hold
repair added, 6,458 in the lane, where the flow's own figure (6.06%) counts
only the cells in its repair lists.

4 Figures
=========

The main figures of the three runs are below.

.. table:: Final figures

   ==============================  ==============  ==============
   Figure                          Lane            Top
   ==============================  ==============  ==============
   Setup slack, SS                 -95.7 ps        +5.1 ps
   Hold slack, FF                  +6.3 ps         +3.4 ps
   Static IR drop (worse rail)     3.23%           16.22%
   Placed cells                    28,370          52,609
   Hold cells (C1)                 10.84%          2.97%
   ==============================  ==============  ==============
