===================================================
NOUAKCHOTT-PLC Floorplan, Power and Clock Structure
===================================================

The block is a rectangle whose height is 1.4 times its width. Eight hardened
lanes stand in four rows either side of a vertical spine that holds the top
level's own logic, row 0 at the south end. Every lane is the same layout. The
east lanes are placed as drawn and the west lanes mirrored about Y, so the
pins of all eight face the spine. A 40 x 40 um TSV field sits between the
spine and ``u_lane_4`` (row 2, west), which is moved outward to make room for
it. Records, configuration and reset enter at the south end and climb the
spine through one station per row; words leave each lane toward the write
ports at the north end.

.. figure:: images/plc_top.png

   The routed top level: lanes as blocks, the TSV field, the density of the
   spine's cells and the top's wires.

The sizes below are derived from the synthesized netlists. The floorplan
stage repeats the derivation for every new netlist (``flow/floorplan.py``)
and writes its figures to ``build/LEVEL/geometry.json``; the tables give the
figures of the current netlists.

1 Lane
======

1.1 Area
--------

The lane's core holds its cells, taps and macros at a starting utilization of
62%. Its flops are swapped for scan flops before placement, so the core is
sized for the scan netlist. The lane's area is built up as follows.

.. table:: Lane area at the start of placement

   ==================================  ============  =====================================
   Item                                Area (um2)    Source
   ==================================  ============  =====================================
   Standard cells, synthesized         3,494.1       19,177 cells, 7,524 flops
   Scan flops over plain flops         548.5         SDFHx1 against DFFHQNx1, each flop
   Register files                      2,715.3       8 of 8.36 x 33.6 um, 2 of 8.36 x 28.0 um
   Taps and endcaps (estimate)         87.5          endcaps at every row end, taps at 50 um
   Sum                                 6,845.4
   Core at 62%                         11,041.0      rounded up to 11,069.1 by the grids
   ==================================  ============  =====================================

1.2 Outline
-----------

The lane's shape follows from the die. With lane width w, lane height h, a
spine of S = 60 um, a TSV column of T = 50 um, channels of c = 10 um between
rows, ends of e = 20 um and a die margin of m = 2.16 um, four rows of lanes
fill a die of aspect 1.4 when

   4 h + 3 c + 2 e + 2 m = 1.4 (2 w + S + T + 2 m)

with h = A / (w - 2 m\ :sub:`L`) + 2 m\ :sub:`L`, where A is the core area and
m\ :sub:`L` = 2.16 um the lane's own core margin. The margin is a common
multiple of the row (0.27 um) and the M4 track (0.048 um), so a macro placed
against the core edge has its pins on track. The core width is rounded to a
multiple of 1.728 um (site and 0.192 um pin grid) and its height to whole
rows.

.. table:: Lane outline

   ======================  =====================
   Item                    Value
   ======================  =====================
   Core                    112.32 x 98.55 um
   Lane outline            116.64 x 102.87 um
   Starting utilization    61.8% (measured)
   ======================  =====================

1.3 Macro arrangement
---------------------

The ten macros stand upright in two rows of five, along the north and south
core edges, with the logic band between the rows. Every macro keeps its pins
on its west edge (orientation R0 in the master layout), and each pin edge
opens onto a channel that leads down or up into the logic band. No pin edge
faces another macro across less than its channel, because over a macro only
M6 runs horizontally.

A channel must carry one macro's 208 signal pins away from its edge on the
vertical layers M3 and M5. Half of their tracks (27.8 and 20.8 per um) are
given to the escape, the rest to the channel's own logic and the M5 straps,
which needs 208 / (0.5 x 48.6) = 8.6 um, plus a row halo of 1.08 um on either
side, or 10.7 um. The macro pitch is the core width over five, 22.46 um, so
each channel is 14.1 um wide.

The two word-queue macros take the west end of each row, next to the lane's
pins, with the address half in the south row and the data half in the north
row. The tile-state banks follow by name: bank 0 fills the rest of the south
row and bank 1 the rest of the north row. The logic band between the rows is
29.2 um high.

Global placement keeps a 3 um strip in front of each pin edge free of cells
(a soft blockage), so that the pins' M4 stubs and vias are not crowded.
Rows under 14 um beside a macro may get no tap from the tap inserter, so a
tap is added in every row piece that has none.

.. figure:: images/plc_lane.png

   The routed lane (master layout, spine to the west): macros in two rows,
   cells and signal wires in the channels and the logic band.

1.4 Pins
--------

All 355 signal pins sit on the west edge, centred on the lane, in the order
in which data passes, from south to north: ``rst_n``, record inputs,
``rec_credit``, word outputs, ``word_credit``, chunk request and grant,
configuration, status and scan. The clock pin stands at the bus boundary
nearest the middle (between ``word_addr`` and ``word_data``), where the row's
clock tap arrives. Pins alternate between M4 and M6, 0.192 um apart on each
layer, so the group spans 34.0 um (34.4 um to 68.4 um above the lane's
south edge). Supply pins are the lane's M6 straps.

2 Top
=====

2.1 Spine cross-section
-----------------------

The spine is sized from the signals that cross its busiest cut. Lane ports
driven or captured by the south-end logic (records, configuration, status,
scan and reset) climb to the lanes above a cut, and word and chunk ports of
the lanes below a cut climb to the north end. A port bit that the netlist
drives from one net for several lanes (the record payload, shared chunk
grants) crosses each cut once. The counts per cut are these.

.. table:: Signals across the spine

   =============================  ============  ============  ========
   Cut                            South logic   North logic   Total
   =============================  ============  ============  ========
   Below row 0                    648           0             648
   Between rows 0 and 1           520           265           785
   Between rows 1 and 2           392           487           879
   Between rows 2 and 3           264           709           973
   Above row 3                    0             931           931
   =============================  ============  ============  ========

Long routes may take a quarter of the vertical tracks of M3, M5 and M7 (64.2
tracks per um in all); the rest serve the spine's own logic, the M5 and M7
straps and via blockage. The worst cut of 973 signals then needs
973 / (0.25 x 64.2) = 60.6 um, rounded to the 0.192 um grid as 60.67 um.
Word buses may also run on M7 over the lanes, which is margin.

2.2 Die outline
---------------

From west to east the die holds the margin, ``u_lane_4``, the TSV column,
the spine, the east lanes and the margin. The height is 1.4 times that width,
and what the four rows and three channels leave is split between the south
and north ends of the spine.

.. table:: Die and spine

   ======================  ==============================
   Item                    Value
   ======================  ==============================
   Die                     348.48 x 487.89 um (1.400)
   Spine                   x = 168.96 to 229.63 um
   Channels between rows   10.03 um (at most 12)
   South and north ends    21.0 um each
   ======================  ==============================

2.3 Lanes
---------

Lane i stands in row i / 2, west when i is even. Each lane is placed on the
0.192 um grid, which is common to the M4, M5, M6 and M7 tracks, so the
mirrored copies keep their pins on track. The placements are these.

.. table:: Lane placement (lower-left corner of the outline)

   ============  ===  ====  ===========  ===========  ===========
   Instance      Row  Side  x (um)       y (um)       Orientation
   ============  ===  ====  ===========  ===========  ===========
   ``u_lane_0``  0    west  52.320       23.040       MY
   ``u_lane_1``  0    east  229.632      23.040       R0
   ``u_lane_2``  1    west  52.320       135.936      MY
   ``u_lane_3``  1    east  229.632      135.936      R0
   ``u_lane_4``  2    west  2.304        248.832      MY
   ``u_lane_5``  2    east  229.632      248.832      R0
   ``u_lane_6``  3    west  52.320       361.728      MY
   ``u_lane_7``  3    east  229.632      361.728      R0
   ============  ===  ====  ===========  ===========  ===========

The strip west of ``u_lane_0``, ``u_lane_2`` and ``u_lane_6`` that the TSV
column leaves (50 um wide) holds rows but no planned logic.

2.4 TSV field
-------------

The field is 40 x 40 um and sits 5 um from the spine and from ``u_lane_4``.
Its north edge lies one 5 um halo below ``u_lane_6``, so it reaches into the
channel above row 2 and faces only the top 0.6 um of ``u_lane_4``'s pin
group; wires from those pins pass it to the south. The field blocks every
routing layer (M1 to M9 and Pad), the power grid included, and a placement
blockage covers the field and its halo. The routing obstructions reach 1 um
past the field, because the grid generator lets a strap's end overhang the
obstruction that stops it. Rows under the halo are cut before taps are
inserted.

.. table:: TSV field

   ======================  ==========================================
   Item                    Value
   ======================  ==========================================
   Field                   x = 123.94 to 163.94 um, y = 316.61 to 356.61 um
   Keep-out with halo      x = 118.94 to 168.94 um, y = 311.61 to 361.61 um
   ======================  ==========================================

2.5 Pins
--------

All top pins sit on the spine, at its south or north edge, alternating
between M5 and M7 at 0.192 um on each layer. The south group holds, from
west to east, ``scan_in``, the binner port, ``rst_n``, ``clk``,
``axil_rst_n``, the AXI4-Lite port, ``scan_en`` and ``scan_out`` (347 pins
over 33.2 um). The north group holds the four write ports in turn (432 pins
over 41.4 um). The supply pins are the M9 straps.

2.6 Stations
------------

A register that drives the ``rec_``, ``cfg_`` or ``rst_n`` pins of the lanes
of one row alone belongs to that row's station. The stations of rows 1 to 3
are fenced across the spine, centred on their row's lane pins, in a band
5.4 um high (their 237 registers at half density need less). Row 0 takes its
records from the root register, which stays with the expander at the south
end. The placement report (``reports/place_stations.txt``) gives the distance
from each lane input to its driving register.

3 Power grid
============

3.1 Lane grid
-------------

The lane's current is set by its register files. On the sign-off workload
the lane draws 87.0 mW at 0.70 V (run P1), of which 79.4 mW is the ten
register files' Liberty power, about 7.9 mW or 11.3 mA each. The logic's
7.6 mW is spread over the core. The grid therefore carries most of its
current from ten points, the macros' M4 stripes (44 a net, 0.096 um wide,
across the whole macro).

Each macro gets a grid of its own on M5, four straps a net over its
8.36 um width. A single 0.12 um core strap over a macro would carry its
11.3 mA along up to 5.4 um to the next M6 strap, a drop of
i r L / 8 = 3.6 mA x 41.7 ohm / 8, about 19 mV, against 7 mV for the whole
lane budget. With four 0.216 um straps (2.14 ohm/um) between M6 straps
5.4 um apart, each piece carries 0.45 mA and drops under 1 mV. The macro straps stay 0.29 um clear
of the pin edge, where the signal pins leave on M4.

The M6 straps are the platform's 0.288 um at 5.4 um. At 0.16 um and
10.8 um, which kept M6 tracks over the macros, every V5 array over a macro
fed a quarter of its current and the M6 straps gave the top half as many
landing points. The lane's M6 signal wiring (34,100 um, 20% of the layer)
leaves room for 13.6% of the tracks in straps, and the lane routed with no
violation (run P1).

.. table:: Lane straps (each a VDD and VSS pair)

   ===============  ====  ==========  ============  ==========
   Layer            Dir   Width (um)  Spacing (um)  Pitch (um)
   ===============  ====  ==========  ============  ==========
   M1/M2 rails      H     0.018       rows          0.54
   M5, core         V     0.120       0.072         5.40
   M5, macros       V     0.216       0.096         2.40
   M6, pins         H     0.288       0.096         5.40
   ===============  ====  ==========  ============  ==========

3.2 Top grid
------------

The top grid is sized from the lanes' current, which sign-off draws at the
centre of every lane pin shape: 19 points a net on each lane's centre line
(x = 59.184 um from the lane's corner), each 6.5 mA at the lane's sign-off
power of 86.7 mW and 0.70 V. A point 0.37 um of M6 pin (1.32 ohm/um) from
its V6 array drops 3.2 mV, half the top's share of 14 mV, and the former
grid, whose M7 straps lay up to 5.4 um from the centre line, put the top's
worst points there. Each lane therefore gets a
grid of its own:

* an M7 ``VDD`` strap on the lane's centre line with a ``VSS`` strap on
  either side, so both nets reach a V6 array within 0.74 um of the centre,
  and further pairs every 10.8 um for the rest of the pins,
* an M8 pair over every M6 pin pair (5.4 um a net), each strap 0.31 um off
  its pin, so the current climbs to M8 over short M7 pieces instead of
  running along M7 to an M8 strap up to 10.8 um away.

M8 and M9 elsewhere alternate ``VSS`` and ``VDD`` every 5.4 um (10.8 um a
net). The M9 straps cross every lane M8 strap, so each pin's current has an
M9 strap within 5.4 um on either side of the centre line. Cut pitches keep
the V6 and V8 arrays to the spacing rules. The platform gives M8 and M9 no
resistance, and the flow sets 8.4 and 8.9 mohm/um for them.

The straps are given in the following table.

.. table:: Top straps (each a VDD and VSS pair)

   =====================  ====  ==========  ============  ============  =========
   Layer                  Dir   Width (um)  Spacing (um)  Pitch (um)    Cut pitch
   =====================  ====  ==========  ============  ============  =========
   M5, top logic          V     0.120       0.072         5.40
   M6, top logic          H     0.288       0.096         5.40
   M7, outside lanes      V     0.544       0.192         10.80         0.078 (V6)
   M7, lane centre        V     0.544       0.192         VSS-VDD-VSS   0.078 (V6)
   M7, over lanes         V     0.544       0.192         10.80         0.078 (V6)
   M8, outside lanes      H     1.600       3.800         10.80
   M8, over lanes         H     1.600       1.000         5.40
   M9                     V     1.600       3.800         10.80         0.114 (V8)
   =====================  ====  ==========  ============  ============  =========

The top is fed at the points where the chip's grid drops onto the M9
straps, once every 21.6 um along each strap (Integration Notes, section
5.5). The grid routed with no router violation in run P2, and sign-off's
grid check passed.

3.3 IR budget
-------------

The static drop limit of 3% per rail is shared as 1.0% inside a lane and
2.0% in the top. Sign-off judges a lane fed along its M6 pins, and the
top fed at its own sources with each lane drawing its own run's power.
The lane's measured drop is below.

.. table:: Lane static drop, sign-off workload (run P1)

   =====  ==========  ======  ======  =================================
   Rail   Power (mW)  mV      %       Worst point
   =====  ==========  ======  ======  =================================
   VDD    87.0        3.77    0.54    clock buffer at (59.0, 98.6) um
   VSS    87.0        3.31    0.47    cell at (59.0, 98.3) um
   =====  ==========  ======  ======  =================================

The register files read 3.1 mV at worst. Sign-off takes their power from
Liberty (7.9 mW each), so the drop is conservative against the
specification's 2.0 and 1.2 mW per macro.

The project's own estimate solves the top's grid with each register file
at the specification's power (a lane then draws 25.6 mW) and the top's
cells at their sign-off power (20.0 mW), fed at the sign-off
configuration's points. It reads 0.52% on ``VDD`` and 0.50% on ``VSS``
(run P2, estimate), worst in the spine at (171.9, 405.8) um.

4 Clock trees
=============

4.1 Lane tree
-------------

The lane's register tree is built by the tree builder from the ``clk`` pin
at the middle of the pin group, with LVT buffers alone (``BUFx4`` to
``BUFx12f``, a ``BUFx16f`` root) so that every net of the tree carries the
clock in its own sense. Its skew bound is 25 ps, which keeps the builder
from spending skew on data paths. Clock wires are priced on M5 (19 ohm/um
against the platform's 51). The tree has seven levels and 449 buffers over
7,301 sinks (the flops and the 62 clock gates).

Two kinds of sink are taken off the clock net before the tree is built
and get small trees of their own, which leave the register tree at the net
of its root buffer:

- the 20 register file clock pins (``rclk`` and ``wclk``), whose inputs
  need 50 ps of hold. Their tree is set 60 ps ahead of the flops, and
  stays about 60 ps ahead once routed.
- the 224 flops that capture the lane's input ports, whose hold budget is
  120 ps before the clock. Their tree is set 25 ps ahead and ends about
  24 ps ahead, which saves a delay cell a bit and stays inside sign-off's
  limit of 34.5 ps (5% of the period) on the skew of port registers.

Each early tree is set to its lead by delay buffers ahead of its root, the
size of its root, and a feed from either side of the register tree's root
buffer. Both add one load to the register tree, so it keeps its own
balance. The arrivals of the routed lane, timed alone with its ``clk`` pin
driven by ``BUFx4``, are these.

.. table:: Lane clock arrivals, routed, extracted (ps)

   ============================  ==================  ==================
   Sinks                         SS (min/mean/max)   FF (min/mean/max)
   ============================  ==================  ==================
   Flops and clock gates         220 / 230 / 244     122 / 130 / 140
   Input capture flops           203 / 206 / 208     117 / 120 / 122
   Register file clock pins      165 / 170 / 174     92 / 96 / 100
   ============================  ==================  ==================

The lane's timing views are written from the routed lane with its tree
propagated on extracted wires, so their clock arcs carry this insertion,
and ``max_clock_tree_path`` on ``clk`` gives it to the top (213 ps at SS and
127 ps at FF for a 20 ps slew at the pin).

4.2 Top tree, trunk and lane branches
-------------------------------------

The top's own registers (14,270 sinks, with 92 clock gates and the
divider's gate) get a tree from the tree builder with the same buffers and
bound, ten levels and 1,240 buffers. The eight lane ``clk`` pins are taken
off the clock net first and are reached by a trunk of their own. It climbs
the spine's centre line from the ``clk`` port (x = 201.8 um) with one
``BUFx12f`` at the height of each row's lane clock pins. Each lane's branch
leaves its row's trunk buffer through a chain of ``BUFx4`` delay buffers and
ends in a driver 3 um inside the spine at the pin's height. The branch to
``u_lane_4`` crosses the TSV column from the spine's west edge.

The branches are balanced on the sum of each lane's pin arrival and the
insertion that the lane's SS view gives at that pin's slew, against the
mean arrival of the top's registers. A chain of delay buffers at the root
of the top's tree brings the top to the latest lane, and each lane's chain
length and driver size are then chosen to come nearest to it. After the
detailed route the same choice is made once more on extracted wires,
allowing the chain one buffer more or less, since placement estimates left
the lanes 27 ps apart. The ``axil_clk`` registers hang behind the divider's
gate in the top's tree, and a buffer of its own drives the forwarded port
``axil_aclk`` from the gate's output. The branches are these.

.. table:: Lane branches after the trim on extracted wires

   ============  ============  ==========  ============  ==================
   Lane          Delay chain   Driver      Pin SS (ps)   Registers SS (ps)
   ============  ============  ==========  ============  ==================
   ``u_lane_0``  5             BUFx4       238.1         454.1
   ``u_lane_1``  5             BUFx4       237.2         453.2
   ``u_lane_2``  3             BUFx4       234.5         450.8
   ``u_lane_3``  3             BUFx4       233.4         449.7
   ``u_lane_4``  1             BUFx6f      230.3         448.8
   ``u_lane_5``  1             BUFx4       230.5         446.6
   ``u_lane_6``  0             BUFx8       235.1         448.7
   ``u_lane_7``  0             BUFx8       234.4         447.9
   ============  ============  ==========  ============  ==================

4.3 Insertion and skew
----------------------

The insertion and skew below are the flow's own estimate from the trees,
not a flat measurement: the top's registers and lane pins are timed on the
top's extracted wires, and each lane's sinks are placed around its pin
arrival plus view insertion by their spread in the lane's own run. Skew
counts every sink, register file clock pins included.

.. table:: Insertion and skew estimate, routed

   =============================  =========  =========  ==========
   Figure                         SS         FF         Limit
   =============================  =========  =========  ==========
   Insertion, latest sink         468 ps     284 ps     650 ps
   Insertion, ``axil_clk``        460 ps     275 ps     765 ps
   Top registers                  437-460    259-275
   Lane registers                 437-468    253-284
   Lane input capture flops       419-432    248-266
   Register file clock pins       382-398    224-244
   Skew, all sinks                86 ps      60 ps      120 ps
   =============================  =========  =========  ==========

The split differs from the planned 250 ps of trunk and 300 ps in a lane. The
lane's tree takes about 230 ps and the top's own tree about 390 ps, so the
top's root gets three delay buffers and the lane branches up to five. The
``axil_clk`` figure bounds its registers by the top's latest register.

4.4 Non-default rules
---------------------

Timing repair on tree nets with a non-default rule can stop with
ODB-0445, so the trees are built without one. At global route every clock
net that drives only buffers (the trunk, the lane branches and the upper
levels of each tree) gets the rule ``clock_trunk``, twice the spacing on
M4 and above: 147 nets in the lane and 301 in the top. Leaf nets keep the
default rule. Clock nets route on M4 and above.

5 Routing
=========

5.1 Layers and settings
-----------------------

Each level routes signals from M2 up to its top layer, and clocks from M4.
M8 and M9 carry power only.

.. table:: Routing layers

   =====  ===========  ==========  ==================================
   Level  Signals      Clocks      Global-route capacity kept back
   =====  ===========  ==========  ==================================
   Lane   M2 to M6     M4 to M6    25% on M2 to M5, 15% on M6
   Top    M2 to M7     M4 to M7    25% on M2 to M6, 15% on M7
   =====  ===========  ==========  ==================================

A register file's M4 pins sit 0.024 um from the ends of its M4 supply
stripes, and a via dropped onto such a pin from M3 or M5 spreads its M4
enclosure into them. Thin routing blockages on M3 and M5 (0.072 um outside
to 0.1 um inside each pin edge) make the router leave every pin westward
on M4. In the top, the grid stops 1.08 um from each lane (the lanes'
placement halo), which leaves the router room to reach the lanes' M6 pins.

5.2 Stages
----------

The global route must end without overflow, or the flow stops before the
detailed route. Setup and hold are repaired again on the global route's
wires, hold with a margin of 5 ps. The detailed route must end with no
violation. Ends left with less than 3 ps of hold on extracted wires get
one LVT delay cell each, and the router routes their nets around the wires
that stand. The router's repair never buffered against crosstalk in
these runs.

.. table:: Routing results

   =====  ============  ========  ==========  ===========
   Level  Wire (um)     Vias      Overflow    Violations
   =====  ============  ========  ==========  ===========
   Lane   219,648       282,333   0           0
   Top    590,631       521,428   0           0
   =====  ============  ========  ==========  ===========

6 Scan
======

After the floorplan every DFFHQNx\ *n* becomes the SDFHx\ *n* of the same
flavour and name, with its scan enable on ``scan_en``. The flops with an
asynchronous clear in the AXI4-Lite reset synchroniser have no scan twin and
stay plain. After a first global placement the flops are cut into four bands
across the pin edge, and each chain runs out from the pin edge through one
half of its band and back through the other, so that both ends lie near the
scan ports. The lane's chains use ``scan_in[3:0]`` and ``scan_out[3:0]``.
The top's own chains use bits 32 to 35. Each lane chain reaches bits 4i to
4i+3 through one register at each end (``u_scan_pipe_in`` and
``u_scan_pipe_out`` at the south end of the spine), which the RTL wires.
The input links stay plain flops. The output links become scan flops: a
share of the top's flops nearest them runs from the net at the link's D
pin to its SI pin, so that every chain comes out about as long as the
top's own four, and D keeps the lane's ``scan_out`` in function mode. The
200 top flops nearest the scan ports stay with the top's own chains, so
that those start and end near their ports. No link joins the top's own
chains. SDFH has QN only, so every flop inverts; a chain whose
inversions would be odd ends in an inverter, and every chain then shifts its
input unchanged. No chain ends on a synchroniser's first stage. The chains
are listed in ``build/LEVEL/scan_chains.txt`` for the scan-shift simulation.

7 Floorplan checks
==================

``flow/check_floorplan.py`` (``make flow-check``) holds both placed levels
and the flow's settings to the targets below and fails on any miss;
``make flow-check-self-test`` plants one fault at a time and must see each
caught.

.. table:: Floorplan and scan targets

   =========================================  ==========================================
   Target                                     Rule
   =========================================  ==========================================
   Lane starting utilization                  62% +/- 1% (cells, taps and macros over the core)
   Lane pins                                  every signal pin on the west edge, M6 or below
   Lane macros                                R0, no macro within 10 um of a pin edge
   Die aspect                                 1.40 +/- 0.01
   West lanes                                 mirrored (MY), east lanes R0
   Channels between lanes                     at most 12 um
   TSV field                                  40 x 40 um, blocked on M1 to M9 and Pad, no cell
                                              and no supply shape over it, beside ``u_lane_4``
   Top pins                                   write ports at the spine's north end, all others
                                              at its south end
   Scan chains                                four per level, every scan flop on one chain,
                                              lane chains through a link register, the lane
                                              and another link register
   Routing layers                             lane M2 to M6, top M2 to M7, M8 and M9 supply only
   =========================================  ==========================================
