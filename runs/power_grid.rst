=================================
Power grid and static IR drop
=================================

Cause
=====

Both levels failed sign-off's static drop in the whole runs F1 and F2: the
lane read 2.94% on VDD and 3.23% on VSS against 1.0%, and the top 15.8% and
16.2% against 2.0%. The lane's voltage map put every one of the ten worst
points on a register file, 13.4 to 22.6 mV, with the cells at 8 mV or less.
Each register file draws about 11 mA from its M4 stripes, and the core grid's
M5 pitch of 5.4 um left one 0.12 um M5 strap a net over each 8.36 um macro.
That strap carried the whole current to the M6 straps, and the macros
beside a second strap (columns 0 and 1) read 13.6 mV against 20.6 mV for
the others.

.. code-block:: text

   fail drop/VDD: 2.9434 % (at most 1), 20.6 mV at u_state.g_bank[1].g_macro[3].u_sram.u_macro
   fail drop/VSS: 3.2306 % (at most 1), 22.6 mV at u_state.g_bank[1].g_macro[2].u_sram.u_macro

Fix in the lane
===============

The register files got a macro grid of four 0.216 um M5 straps a net at
2.4 um, joined to their M4 stripes and to the M6 straps, and the M6 straps
became the platform's 0.288 um at 5.4 um. The choice was made on F1's
routed lane, with its grid replaced and its signal wires removed, solved by
sign-off's solver at sign-off's resistances and F1's instance power
without the former macro allowance (86.6 mW).

.. table:: Lane grid trials on F1's database (estimates)

   =================================================  ==========  ==========
   Grid                                               VDD (%)     VSS (%)
   =================================================  ==========  ==========
   F1's grid, as built                                2.42        2.58
   Macro straps, M6 0.160 um at 10.8 um               0.94        0.90
   Macro straps, M6 0.288 um at 10.8 um               0.76        0.67
   Macro straps, M6 0.160 um at 5.4 um                0.76        0.68
   Macro straps, M6 0.288 um at 5.4 um (chosen)       0.75        0.67
   =================================================  ==========  ==========

Run P1 built the lane to GDS and its views with the new grid in its own
folder, and ran sign-off's ir, grid and drc checks on it. The router ended
with no violation. Setup at SS reads -67.9 ps (TNS -10.1 ns) and hold at
FF +5.1 ps, from the flow's final report. The setup miss lies on the
lane's input budget paths, as in L13.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row plc_lane:ir: remove the row
   drop/VDD: 0.538 % (at most 1), 3.77 mV at clkbuf_leaf_8_early_clock_early_macro_root (59.022, 98.55)
   drop/VSS: 0.47214 % (at most 1), 3.31 mV at clkbuf_leaf_8_early_clock_early_macro_root (59.022, 98.28)

.. table:: Lane before and after

   ==============================  ==============  ==============
   Figure                          F1              P1
   ==============================  ==============  ==============
   Power on the workload           104.95 mW       87.0 mW
   Static drop, VDD                2.94%           0.54%
   Static drop, VSS                3.23%           0.47%
   Worst register file             22.6 mV         3.1 mV
   Router violations               0               0
   Setup WNS, SS (flow)            -92.8 ps        -67.9 ps
   ==============================  ==============  ==============

F1's power still held the 2.0 and 1.2 mW per macro that the limits then
added. P1 was synthesized from the working tree's RTL of its day.

Voltage map
===========

In P1 the drop no longer builds up at the macros. Of 134,037 cell pins on
VDD, 61 read more than 3 mV, and the mean is 0.23 mV. The worst lie along
the north core edge (y = 98.3 to 98.6 um) in the channel between the
north row's macros at x = 47 and 61 um, where the rails run from the last
core M5 strap to the macro halo and are fed from one end. The register
files read 3.1 mV at worst (``u_word_queue.u_sram_data``).

Top level
=========

The top was not built again with the new lane, so its sign-off figure is
still F2's. Trials on the top's floorplan with P1's lane views, all lanes
at 86.6 mW, the top's own cells at zero power and the grid's M7 to M9 part
replaced, show where its drop lies. Sign-off's solver injects a hardened
block's current at the centre of each of its pin shapes, so the lanes'
current runs along their M6 pins from the V6 arrays to those centres.
Halving the V6 arrays over one lane of F2 raised its drop from 91 to
161 mV. P1's lane has 19 pins a net, 0.288 um wide, against F2's 10 of
0.16 um, and that alone took the top's grid from 13.0% to 6.5%.

.. table:: Top grid trials on the floorplan with P1's lane (estimates, top cells at zero power)

   ===================================================  ===================  ========
   M7 over lanes / M8 / M9 pitch (um)                   Sources              VDD (%)
   ===================================================  ===================  ========
   10.8 / 21.6 / 21.6 (the current grid)                every M9 strap       6.53
   5.4 / 21.6 / 21.6                                    every M9 strap       4.67
   5.4 / 10.8 / 10.8                                    every M9 strap       2.59
   2.7 / 10.8 / 10.8                                    every M9 strap       1.84
   2.7 (lane grid only) / 10.8 / 10.8                   every M9 strap       1.83
   2.7 (lane grid only) / 10.8 / 10.8                   points every 21.6    2.18
   2.7 (lane grid only) / 10.8 / 10.8                   points every 43.2    2.60
   ===================================================  ===================  ========

None of these grids was built, routed or judged by sign-off, and none
reaches 2.0% with the top's own current added and sources at points. The
top grid, the sources in the top's sign-off configuration and an own
estimate at the specification's macro power remain open.

Top grid (P2)
=============

The lanes' current enters the top's grid at the centre of each lane pin
shape, so the new grid puts an M7 ``VDD`` strap on every lane's centre
line between two ``VSS`` straps, an M8 pair over every lane pin pair, and
M8 and M9 at 10.8 um a rail (Floorplan, section 3.2). The top's sign-off
configuration now feeds each rail at 1,454 points, once every 21.6 um
along each M9 strap, in place of whole straps.

Run P2 built the top with this grid in its own folder, on a copy of the
lane of the same day. The lane was not rebuilt. The top's placement ran
with the working tree's scan stitching script of that day, which differed
from the committed one.

.. code-block:: text

   router violations after the ECO: 0
   summary: setup WNS SS                     -28.6 ps
   summary: hold WNS FF                        5.0 ps
   PASS  grid         7 of 7 items passed
   PASS  power        3 of 3 items passed
           note: the power of plc_lane is only what Liberty and power.macro_mw state

.. table:: Top before and after (the grid's own figures)

   ===============================  ==================  ==================
   Figure                           F2 / T10            P2
   ===============================  ==================  ==================
   M8, M9 pitch a rail              21.6 um             10.8 um
   Feed                             whole M9 straps     points every 21.6 um
   Router violations                0                   0
   Setup WNS, SS (flow)             +1.0 ps             -28.6 ps
   Hold WNS, FF (flow)              +5.9 ps             +5.0 ps
   Grid check                       pass                pass
   Static drop, own estimate        -                   0.52% VDD, 0.50% VSS
   ===============================  ==================  ==================

The own estimate (``make check-ir-estimate``) counts each lane at 25.6 mW,
its sign-off power of 86.7 mW with the register files at the
specification's 2.0 and 1.2 mW, and the top's cells at 20.0 mW from P2's
sign-off power run. Its worst point lies in the spine at (171.9, 405.8)
um. Its self-test, with the register files at twenty times that power,
failed at 3.19% as it must. The layout tool's solver places a lane's
current at the lane's centre, not at its pins, so the estimate does not
see the pin centre effect that shaped the grid.

The top's sign-off power run gave the lanes no power of their own (the
lane's run was not found under the judged build folder), so the sign-off
drop of P2 rests on the top's 20.0 mW alone and was not recorded here.
Setting ``macro_mw.plc_lane`` to the lane's run (86.7 mW) was not tried.
The setup miss of P2 was not traced, and the earlier top build of the
same day stopped at its global route, so no build of that day with the
former grid exists to compare against.

Not checked
===========

The lane's other sign-off checks were not run on P1. The top was not
built or judged with the new lane. The layout tool's own solver read 4.7%
on F1's lane where sign-off's read 2.4% on the same grid and power, so
the flow's figures are not used here.
