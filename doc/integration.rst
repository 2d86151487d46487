================================
NOUAKCHOTT-PLC Integration Notes
================================

NOUAKCHOTT-PLC is delivered to the chip as one hard block, ``plc_top``, which
holds eight instances of the hard partition ``plc_lane``. It is clocked by
``clk`` at 1.45 GHz, forwards its own AXI4-Lite clock and reset, and draws
its supply from straps on M9. These notes give what the chip must provide
around it beyond the ports and registers of the Interface Specification, and
list the views that are handed off. Release 1.2, with spare cells in
every partition (section 10), is signed off (section 8).

The figures below come from the builds that the final sign-off runs judged:
the lane of run m3 (judged in F4) and the top of run T23 (judged in F6),
both of commit ``4014885`` or later, unless a section names another run.
Figures that rest on the register files' typical-only timing view are
estimates.

1 Memory layout
===============

Software must reserve two regions of the L2 for each frame. The head region
holds one chunk per tile and starts at ``HEAD_BASE``. The pool starts at
``POOL_BASE`` and ends below ``POOL_LIMIT``.

.. table:: L2 regions

   ===========  ===================================  =========================================
   Region       Size in 64-bit words                 Alignment
   ===========  ===================================  =========================================
   Head         ``256 * LANES * 2**CHUNK_LOG2``      ``2**CHUNK_LOG2`` words
   Pool         the lists' chunks plus               ``2**CHUNK_LOG2`` words
                ``4 * LANES`` chunks
   ===========  ===================================  =========================================

Each lane keeps up to four granted chunks in hand (``CHUNK_POOL_DEPTH``), so
up to ``4 * LANES`` chunks of a frame are granted and never written. They
count in ``CNT_CHUNKS`` (Interface Specification, section 4.8).

Each word address is written at most once per frame, and the write ports may
deliver words in any order, so the L2 need not order writes between ports.

2 Software sequence
===================

A frame is run as follows.

#. Write ``HEAD_BASE``, ``POOL_BASE``, ``POOL_LIMIT`` and ``CHUNK_LOG2``.
#. Write ``CTRL.CLEAR``. The configuration is copied when the CLEAR's drain
   ends (Interface Specification, section 4.3), 36 edges of ``clk`` after
   the write on an idle frame and later with traffic, so the configuration
   registers must keep the frame's values until then. A ``STATUS`` read
   accepted after the CLEAR's write that returns BUSY 0 shows that the copy
   has been made.
#. Let the binner send the frame's primitives.
#. Write ``CTRL.FLUSH`` once the binner has sent the last primitive, and
   wait for ``STATUS.FLUSH_DONE`` or the flush-done interrupt.
#. If ``STATUS.OVERFLOW`` is set, some lists end in an overflow link and the
   frame should be run again with a larger pool.

3 Clocks
========

3.1 Core clock and latency condition
------------------------------------

``clk`` enters on M7 at the south edge of the spine (x = 201.808 um) and
feeds every register of the block, the lanes included, through the block's
own trees. The block's port budgets are not counted from the ``clk`` pin.
They count from the mean clock arrival at the top's registers, midway
between early and late arrival with the 5% derate applied, with ``clk``
driven by a ``BUFx4_ASAP7_75t_R``. The binner's and the L2's registers on
these paths must therefore be clocked with a latency from the chip's clock
source that matches the block's pin latency plus the mean arrival below, at
every corner. Whatever differs is skew that the chip's own timing of these
paths must absorb. The hand-off SDC names one register clock pin of the top
as the reference of every port delay (section 9), so chip-level timing with
that SDC checks the condition directly.

The mean arrivals were measured on the top of run T10 with its extracted
wires and its hand-off SDC of mode ``func``, one corner at a time.

.. table:: Mean clock arrival after the clock pin (ps)

   ===================================  ======  ======  ======
   Point                                SS      TT      FF
   ===================================  ======  ======  ======
   Top registers on ``clk``             418.4   310.2   248.9
   Top registers on ``axil_clk``        414.5   308.5   248.7
   ``axil_aclk`` output pin             461.5   343.5   276.7
   ===================================  ======  ======  ======

The top's timing view gives the clock insertion to the chip's timer as
``max_clock_tree_path`` on ``clk`` (412.6 ps at SS for the smallest slew of
its table), so a chip timed with the Liberty views sees the same latency.

3.2 AXI4-Lite clock and reset outputs
-------------------------------------

The block divides ``clk`` by two with a clock gate and forwards the result
on ``axil_aclk``. The clock rises with every second rising edge of ``clk``
and is high for one high phase of ``clk``, so in mode ``func`` its period is
1,380 ps and it is high for 345 ps, a duty cycle of 25%. The AXI4-Lite
master must run on ``axil_aclk`` and use its rising edge only. The clock
stops low for as long as the core reset lasts, and in mode ``shift`` the
gate passes every ``clk`` pulse, so ``axil_aclk`` then runs at the shift
clock.

``axil_aresetn`` is the block's AXI4-Lite reset, driven from a register on
``axil_clk``. The master must be held in reset while it is low, so that no
transfer is left outstanding when the block resets its side of the interface.

The AXI4-Lite port budgets of 690 ps each way count from the mean arrival of
the ``axil_clk`` registers, which leads the ``axil_aclk`` pin by 47.0 ps at
SS, 35.0 ps at TT and 28.0 ps at FF (table above). The chip's clock tree from
``axil_aclk`` to the master's registers adds to that offset, and the chip
must time the master's paths with it.

4 Reset sequence
================

Both reset inputs are asynchronous and active low, and either may be
asserted or released at any time. Each enters a synchroniser in the block,
so the chip need not align them with any clock. The block's constraints
bound the wire from each reset pin to its synchroniser to one core period
and check no hold on it. What each reset does alone is given in the
Interface Specification, section 3, and the release of the core reset
edge by edge in the Top-Level Microarchitecture, section 10.

The chip must meet the following conditions.

#. ``clk`` must run while ``rst_n`` is low. At power-up ``rst_n`` must be
   held low for at least four rising edges of ``clk``, by which every
   control output holds its reset value.
#. A later ``rst_n`` pulse acts if one rising edge of ``clk`` samples it low.
   The block stretches it internally, whatever its length. A pulse that no
   rising edge samples low acts as ``axil_rst_n`` alone: the register side
   and ``axil_aresetn`` are reset, and the frame and the counters run on.
#. ``bin_ready`` stays low until the logic of every lane has left reset, so
   the binner needs no reset sequence of its own beyond the valid/ready
   handshake.
#. The AXI4-Lite master must stay in reset while ``axil_aresetn`` is low
   (section 3.2). ``axil_aresetn`` rises two ``axil_aclk`` edges after both
   reset inputs are high and the core reset has ended.
#. Both reset inputs must be held high while the scan chains shift
   (section 7).

5 Physical
==========

5.1 Outline and layers
----------------------

The block is 348.48 x 487.89 um (runs T10 and T23). Its signal routing ends at M7,
and M8 and M9 carry only the power grid. The LEF view obstructs every layer
over the whole outline, Pad included, because it is written with every
occupied layer blocked. The chip can therefore route over the block on no
layer, and the abstract leaves no room for a supply connection from Pad down
to the M9 straps. That connection must be made against the GDS until the
abstract opens Pad over the straps (section 8).

5.2 Pin sides and pin map
-------------------------

Every signal pin sits on the spine, on the block's south or north edge. Pins
alternate between M5 and M7, 0.192 um apart on each layer. The binner port,
the AXI4-Lite port, the clock, both resets and the scan ports enter at the
south edge (347 pins over 33.2 um), and the four write ports leave at the
north edge toward the L2 (432 pins over 41.4 um). The groups are listed from
west to east below, with the pin centres of run T10. The LEF view gives the
exact shape of every pin.

.. table:: Pin map

   =====  ==============================================================  ===================  ========
   Edge   Pins                                                            x (um)               Layers
   =====  ==============================================================  ===================  ========
   south  ``scan_in[35:0]``                                               182.700 to 186.064   M5, M7
   south  ``bin_valid``, ``bin_prim_id``, ``bin_vtx0`` to ``bin_vtx2``,   186.156 to 201.516   M5, M7
          ``bin_rect``
   south  ``bin_ready``                                                   201.616              M7
   south  ``rst_n``                                                       201.708              M5
   south  ``clk``                                                         201.808              M7
   south  ``axil_rst_n``                                                  201.900              M5
   south  ``axil_aclk``, ``axil_aresetn``                                 202.000 to 202.092   M7, M5
   south  AXI4-Lite outputs (``awready``, ``wready``, ``b*``,             202.192 to 206.124   M5, M7
          ``arready``, ``rvalid``, ``rdata``, ``rresp``, ``irq``)
   south  AXI4-Lite write inputs (``awvalid``, ``awaddr``, ``wvalid``,    206.224 to 211.024   M5, M7
          ``wdata``, ``wstrb``, ``bready``)
   south  AXI4-Lite read inputs (``arvalid``, ``araddr``, ``rready``)     211.116 to 212.368   M5, M7
   south  ``scan_en``                                                     212.460              M5
   south  ``scan_out[35:0]``                                              212.560 to 215.916   M5, M7
   north  ``wr0_addr``, ``wr0_data``, ``wr0_valid``                       178.620 to 188.796   M5, M7
   north  ``wr1_addr``, ``wr1_data``, ``wr1_valid``                       188.880 to 199.056   M5, M7
   north  ``wr2_addr``, ``wr2_data``, ``wr2_valid``                       199.164 to 209.340   M5, M7
   north  ``wr3_addr``, ``wr3_data``, ``wr3_valid``                       209.424 to 219.600   M5, M7
   north  ``wr0_ready`` to ``wr3_ready``                                  219.708 to 219.984   M5, M7
   =====  ==============================================================  ===================  ========

5.3 TSV field
-------------

A 40 x 40 um field for the through-silicon vias of the stacked cache die
lies inside the block, between the spine and lane ``u_lane_4`` in the third
row. The block keeps every layer clear over it, M1 to M9 and Pad, its power
grid included, and places no cell within a 5 um halo around it. The chip
must keep its own shapes off the field on every layer, bumps and supply
connections included. Its coordinates in the block of runs T10 and T23
(floorplan check) are these.

.. table:: TSV field (block coordinates)

   ============================  ===================  ===================
   Area                          x (um)               y (um)
   ============================  ===================  ===================
   Field                         123.944 to 163.944   316.608 to 356.608
   Metal keep-out, every layer   122.944 to 164.944   315.608 to 357.608
   Placement keep-out            118.944 to 168.944   311.608 to 361.608
   ============================  ===================  ===================

5.4 Supply pins
---------------

The supply pins are the top's M9 straps, vertical and 1.6 um wide. ``VSS``
and ``VDD`` alternate every 5.4 um, with ``VSS`` centres at
x = 6.16 + 10.8 k um and ``VDD`` centres at x = 11.56 + 10.8 k um. They run
from y = 2.151 um to y = 485.739 um, and those that cross the TSV field
stop at its metal keep-out (run T23). The lanes are fed from these straps
through the top's M8 and M7 straps.

5.5 Supply condition
--------------------

The chip's grid must drop onto every M9 strap of each rail at least once
every 21.6 um along it. The sign-off configuration places these drops at
y = 10.8 + 21.6 k um on every strap, 1,370 points in all, and the static
drop of the top is judged with the supply held at those points only. A
sparser drop pitch raises the top's drop.

The static drop is computed at the typical corner in mode ``func``. Sign-off
reads 1.89% on ``VDD`` and 1.55% on ``VSS`` in the top with each lane at its
own run's 87.0 mW (run F8), and passes. With
the register files at the specification's 2.0 and 1.2 mW, the project's
own estimate reads 1.03% on ``VDD`` and 0.86% on ``VSS`` in the top (run
C10, on the build of run T23), against the top's share of 2.0%. Sign-off takes each register file's
power from its typical Liberty view, several times the specification's
figure, so its drop is larger and conservative. Both figures are
estimates, because the register files' power comes from their typical
view.

6 Write ports and binner port
=============================

The write ports and the binner port are registered at the block's edge. The
L2 must accept each write port's words independently of the others, and
``wrN_ready`` may stay low for any number of cycles. The port budgets are
those of the Interface Specification, section 2, against the reference of
section 3.1. In flat timing across both levels (run C1) the write data
outputs missed their 380 ps output budget by up to 32.9 ps at SS, and one
binner input missed hold by 0.1 ps at FF, while the top's own sign-off (F2)
met both. The chip should treat these ports' margins as unproven until the
misses are closed.

7 Scan
======

7.1 Scan chains
---------------

The block has full scan in every partition, in 36 chains. Lane i's chain k
runs from ``scan_in[4i + k]`` through a link register at the south end of
the spine, the lane's own chain k, a share of the top's flops near the
south end and a second link register, a scan flop that takes the share
at its SI pin, to ``scan_out[4i + k]``. Bits 32 to 35
are the top's own four chains. The shares are sized so that all 36 chains
come out about equally long, and every chain shifts its input unchanged.

The lengths below were traced in the final netlists of run T23 by the
scan check (run C9), and equal those of run K1. They follow the flop count
of each netlist.

.. table:: Scan chains at the top's ports

   ================================  ==================  ==================
   Chains                            Ports (bits)        Flops per chain
   ================================  ==================  ==================
   Lane i, chain 0                   4i                  2,121
   Lane i, chains 1 to 3             4i + 1 to 4i + 3    2,120
   Top, chain 32                     32                  2,122
   Top, chains 33 to 35              33 to 35            2,123
   ================================  ==================  ==================

In release 1.1 the ECO's 34 new flops join the chain at ``scan_in[20]``
(lane 5, chain 0), which then holds 2,155 flops (run C12), so a full load
takes 2,155 shift cycles. The figures below are those of release 1.0.

A full load therefore takes 2,123 shift cycles, 21.2 us at the 100 MHz shift
clock. The chip must meet these conditions:

#. ``scan_en`` is 1 for shift and 0 for functional operation and capture.
   It drives the test enable of every clock gate, so every clock, the
   AXI4-Lite clock included, runs while it is 1.
#. ``scan_en`` changes only between shift and capture, under the timing
   condition of section 7.2.
#. In mode ``shift`` every port but the clocks and resets is timed against
   ``clk`` with 2.5 ns each way at 10 ns. In ``func`` the scan ports keep the
   default budgets of 300 ps in and 380 ps out.
#. ``rst_n`` and ``axil_rst_n`` are held high while the chains shift, since
   the core reset synchroniser's flops are links of a chain. The two
   AXI4-Lite reset flops are the only flops of the block without scan.

7.2 Scan enable timing
----------------------

Each change of ``scan_en`` must come at least 650 ps after the last rising
edge at the ``clk`` pin, and the next rising edge must come at least
4,530 ps after the change. Counted in core cycles of 690 ps, the clock
stops for at least seven cycles around each change: after a pulse whose
rising edge is at 0 ps, a change at 650 ps lets the next pulse rise at
5,520 ps, the first core edge after 5,180 ps. A 10 ns shift cycle holds the whole window,
so ``scan_en`` may also change within one shift cycle, between 650 ps and
5,470 ps after its rising edge, with no cycle stopped.

The block's sign-off holds ``scan_en`` at each mode's value, so a change is
timed only by the layout flow, which leaves ``scan_en`` free in mode
``func`` with four capture cycles of setup and its hold at the launch edge.
It times a change that comes 0 to 300 ps after the mean clock arrival at
the top's registers, the scan ports' budget in mode ``func``. The
AXI4-Lite registers on ``axil_clk`` have the longest window, since their
capture edge falls 690 + 3 x 1,380 = 4,830 ps after the launching ``clk``
edge, and less the 300 ps budget this gives the 4,530 ps. The hold check
allows no change before the mean arrival, which the specification's limit
on insertion delay (650 ps) bounds.

The scan shift simulation checks its own waveform against this condition.
The top does not time its ``scan_en`` wire into the lanes, because the
lane's timing view has no arc on that pin. For the lanes' flops the window
therefore rests on the lane's own timing, which allows 2,460 ps after the
lane's reference, and on that wire, which is unchecked.

8 Open items
============

Release 1.3, the lane with spare cells and the top after ECO 2, is signed
off but for one item of the top's ``frozen`` check, whose M1 layer takes
the V1 vias of every reconnected pin as M1 changes. That item is pending as
a tool item, and an own check of M1 without those vias stands in for it
(run records W11 and C15). Release 1.2, the lane and the top with spare
cells, is signed off (runs W6 and W7, commit ``3114bcb``). Release 1.1, the top after ECO 1 with the 1.0
lane, is commit ``7bd4b2f`` (run K3), and release 1.0 is commit
``8003b2a`` (runs K1, V3 and V4). The items below stand open with their
figures and concern the chip.

.. table:: Open items

   ================================  ===================================  ========  =====================================
   Item                              Figure                               Run       Effect on the chip
   ================================  ===================================  ========  =====================================
   Register files' supply pins       the kit's M4 pins are 0.096 um       G1, F9    the chip's copy of each register
                                     tall, an even multiple of M4's                 file must bring legal pins; the
                                     minimum width; the lane's vias                 lane's own metal on them is legal
                                     onto them are two 0.024 um bars                alone (Run record: supply vias
                                     inside each pin                                onto the register files' pins)
   LEF view of the top               Pad obstructed over the outline      T10       supply connection made against
                                                                                    the GDS (section 5.1)
   ================================  ===================================  ========  =====================================

The register files of the kit have no layout, so they stay empty cells in
both GDS views, and their timing and power come from a typical view only.
Every timing and drop figure that involves them is an estimate.

9 Hand-off views
================

Release 1.3 hands off the lane with spare cells and the top after ECO 2,
whose modules are still ``plc_lane`` and ``plc_top``. ``make handoff``
collects the views of both into ``build/handoff/plc_lane/`` and
``build/handoff/plc_top/``, with each level's spare list, in which the
top's marks the two spares that ECO 2 used. ``make handoff-1.2`` collects
the release 1.2 set (both levels with spares) into ``build/handoff_1_2/``,
``make handoff-1.1`` collects the release 1.1 set (the 1.0 lane and the top after
ECO 1) into ``build/handoff_1_1/``, and ``make handoff-1.0`` the release
1.0 set into ``build/handoff_1_0/``. Each
target takes the views from the final databases of the layout flow, and
writes a ``manifest.tsv`` beside them that
gives each file's size, SHA-256 sum and the file it was made from. It does
not run any layout stage, and it fails if a final file is missing or if the
lane's views were not written from the content of the lane's final
database (the sum of their sources differs from their stamp's, or a view
is older than that stamp). The GDS of both levels is written with zero
time stamps, so a rebuild from the same database gives the same bytes and
the same SHA-256 sums. The views are listed
below.

The names are those of the level (``plc_lane`` or ``plc_top``), the corner
(SS, TT or FF) and the mode (``func`` or ``shift``).

.. table:: Hand-off views of each level

   ==========================  ==========================================  ==================================================
   File                        Use                                         Made from
   ==========================  ==========================================  ==================================================
   ``LEVEL.gds``               layout for the chip's GDS merge, DRC and    the level's final GDS, the top's with the lane's
                               LVS                                         merged in
   ``LEVEL.lef``               abstract for placement and routing          for the lane the view that the top was built
                                                                           with, for the top the final database
   ``LEVEL_CORNER.lib``        timing view of mode ``func``, with clock    the final database and that corner's SPEF, one
                               arcs through the built tree                 corner a session, with the hand-off SDC less the
                                                                           driving cell on ``clk`` (for the lane, the views
                                                                           that the top was built with)
   ``LEVEL.v``                 final netlist, fillers and taps left out    the level's final netlist
   ``LEVEL_CORNER.spef``       extracted wires for chip-level timing       the final extraction, the same wires at every
                                                                           corner because the kit has one set of rules
   ``LEVEL_MODE.sdc``          constraints of the mode                     the level's constraints, read on the final
                                                                           database with its SPEF at all three corners
   ``LEVEL_spares.tsv``        spare cells: instance, cell, cluster and    the spare stage of the level, and for the
                               centre in um, and for the ECO 2 top a       ECO 2 top the ECO 2 stage
                               state, used or spare
   ``manifest.tsv``            list of the files above                     the files above
   ==========================  ==========================================  ==================================================

The hand-off SDC is written by the timer from the project's constraints, so
every variable is resolved and no project script is needed to read it. Each
port delay names one register clock pin of the level as its reference,
chosen with all three corners loaded as the register whose clock arrival
lies nearest the mean at every corner. The committed constraints choose it
again at each corner, so the hand-off SDC times the ports slightly
differently. On the top of run T10 at SS, its worst setup slack was 2.5 ps
better than with the project's constraints in mode ``func`` and equal in
mode ``shift``, and on the lane of run L13 it was 1.0 ps better in both
modes. The written SDC keeps the exceptions but not their reasons, which
are these: ``scan_en`` is held by case analysis at each mode's value, and
each reset input has a maximum delay of 690 ps that ignores clock latency
and no hold check, because it enters a synchroniser.

The top's timing views are written from the hand-off SDC with the driving
cell on ``clk`` removed, because a view writer can add that cell's delay to
every arc. Those of run T10 came out identical to views written from the
project's constraints, and the lane's views written the same way were
identical to those the top was built with. The timing views cover mode
``func`` only. Scan shift is timed at chip level from the netlists, the
SPEF and the ``shift`` SDC.

10 Spare cells
==============

Release 1.2 adds clusters of spare cells to the lane and to the top, so
that a later fix of either level can be made in the metal layers alone. The
clusters are placed by a scripted ECO on the released databases (the 1.0
lane and the 1.1 top), with no start cell moved, and the lanes of the top
with spares are the lane with spares.

10.1 Cluster
------------

Every cluster holds the 19 cells below, all of kinds that both levels
already use. The logic cells are LVT, the flavour between the partitions'
RVT majority and SLVT. A spare is most often used on a path that the fix
has made longer, where RVT may be too slow, and a Vt cannot be changed in a
metal-only ECO, while SLVT would add most leakage to cells that stay idle.
The flops are the partitions' own scan flop, so that a spare flop can join
a chain, and the tie cells are those that synthesis uses.

.. table:: Cells of one cluster

   ========  =======================  =====  ==================
   Role      Cell                     Count  Inputs held by
   ========  =======================  =====  ==================
   inv1      ``INVx1_ASAP7_75t_L``    2      tie 0
   inv3      ``INVx3_ASAP7_75t_L``    1      tie 0
   buf2      ``BUFx2_ASAP7_75t_L``    1      tie 0
   buf4      ``BUFx4_ASAP7_75t_L``    1      tie 0
   nand2     ``NAND2x1_ASAP7_75t_L``  2      tie 0
   nor2      ``NOR2x1_ASAP7_75t_L``   2      tie 0
   xor2      ``XOR2x1_ASAP7_75t_L``   1      tie 0
   xnor2     ``XNOR2x1_ASAP7_75t_L``  1      tie 0
   aoi22     ``AOI22x1_ASAP7_75t_L``  2      tie 1
   oai22     ``OAI22x1_ASAP7_75t_L``  2      tie 1
   flop      ``SDFHx1_ASAP7_75t_R``   2      tie 1
   tie       ``TIELOx1_ASAP7_75t_L``  2      (drives)
   ========  =======================  =====  ==================

Every input, clock and scan pins included, is tied low by one of the
cluster's two tie cells, and every output is left open. A spare flop's
clock is therefore held low and no clock tree reaches it. A cluster covers
9.0 um of row and 2.43 um2.

10.2 Names
----------

A spare instance is named ``spare_<cluster>_<role>_<index>`` and a tie net
``spare_<cluster>_low_<index>``, where ``<cluster>`` is ``c<column>r<row>``,
the grid point of section 10.3. A cluster added beside a grid point to
reach a few cells that the grid leaves out takes that point's name with
``x<n>`` appended (``spare_c0r1x1_nand2_0``). The spare list of each level
(section 9) gives every spare's cell, cluster and centre.

10.3 Grid
---------

Every placed standard cell (taps, fill and the spares aside) must have an
unused spare of every role within 30 um, counted as the Manhattan distance
between cell centres. The grid gives more on the 1.2 layouts, where every
such cell has a complete cluster within 30 um, counted to the centre of each
cell of the cluster. A cluster sits in a window of filler sites 6 um wide
and 6 rows (1.62 um) high, so the grid point of a cluster may lie at most
30 - 3 - 0.81 = 26.2 um from any cell it serves.

The grid is laid over the core, and a grid point is kept where it is the
nearest point of some standard cell. The cluster then takes the nearest
window that holds all 19 cells in its free sites and stays clear of the
register files and the lanes (with a 0.5 um halo), the placement blockages
(the 3 um strips in front of the register files' pin edges and the TSV
field), the top's fences, and at the top the channels between lanes stacked
one above the other. A cell that the grid still leaves out of reach gets a
cluster at the window nearest to it.

In the lane, logic fills the band between the two rows of register files
(y = 36.7 to 65.9 um) and the five channels of each row, which reach the
core's edges (SP1 of the Design Review Table). The columns therefore follow
the register files' pitch of 22.464 um and stand in the channels, 7.7 um
from each channel's west side, clear of the pin strip on its east side.
The rows lie at y = 14, 51 and 88 um: one in the south channels, one in the
band and one in the north channels, 37 um apart.

At the top, logic fills the spine (x = 168.96 to 229.63 um), its south and
north ends and the area between ``u_lane_4`` and the spine beside the TSV
field. The grid is a diamond lattice with columns 26 um apart and points
52 um apart in each column, the odd columns shifted by 26 um, from the point
(1.3, 32) um. Each point of such a lattice serves a diamond of 26 um
Manhattan radius.

.. table:: Spare clusters by level

   ==========================  ===============  ===============
   Figure                      Lane             Top
   ==========================  ===============  ===============
   Grid points kept            16               40
   Clusters added beside them  2                4
   Clusters                    18               44
   Spare cells                 342              836
   Standard cells served       24,872           53,306
   Share of cells              1.38%            1.57%
   Share of cell area          0.94%            1.21%
   Farthest cell from a        28.6 um          28.8 um
   complete cluster
   ==========================  ===============  ===============

The block holds 8 x 342 + 836 = 3,572 spare cells. The sign-off goals on
``cells_added`` are twice the counts above, 684 for the lane and 1,672 for
the top. The counts come from ``flow/spare_grid.py`` on the released
layouts, and the distances from the spare distance check on the layouts
with spares.

10.4 Use in a metal-only ECO
----------------------------

A metal-only ECO keeps every cell and every filler where it is, and changes
only routing: M2 to M6 and the vias from V1 in the lane, M2 to M7 and the
vias from V1 at the top. M1 belongs to the cells and their rails, and the
top's M8, V8 and M9 carry the supply. A change is made on the 1.2 final
database as follows.

#. Disconnect each input of the spares that the fix uses from its tie net
   and connect it to the function's net. A tie cell left with no load stays
   in place with its net.
#. Connect the spare's outputs to their loads, which are disconnected from
   their old drivers as the fix requires.
#. For a spare flop, connect the clock pin to the nearest leaf net of the
   ungated ``clk`` tree, found as in ECO 1 by tracing the net back through
   buffers and inverters alone to the ``clk`` port, so that no clock gate or
   the divider lies on the way. Connect its SI and SE pins between two
   adjacent flops of a chain of the same level, and record the new link in
   the level's chain record. The flop's hold on the chain and from its
   clock leaf must then be checked at FF.
#. Destroy the wires of every net whose pins changed, route them by an
   incremental global route and a detailed route, and extract.

The spare distance check of the changed level (``make
check-spare-distance-LEVEL``) finds the used spares from the nets, lists
them, and must still pass with every role in reach. A cluster that gave a
cell is no longer complete, so the cells around it are reported beyond
30 um of a complete cluster, which fails nothing.

The sign-off configuration of such an ECO starts its ``[frozen]`` table from
the 1.2 final DEF and keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``base_layers`` (the same cells in the same places, fill
too), with ``logic`` and ``clock_tree`` listing the changed spares and the
clock leaf that gains a sink under ``except``, and at the top ``M8``,
``V8`` and ``M9`` under ``layers``.

11 ECO 2 (revision 3)
=====================

Release 1.3 is the 1.2 top with ECO 2, made in the metal layers alone with
two spare cells of the top. It adds ``STATUS.STALLED`` and reads 3 as the
version in ``ID`` (Interface Specification, section 5.2). The lane with
spares is unchanged. The change is written as a plan of pin changes, which
the ECO stage reads and checks against the 1.2 database before it edits
anything.

11.1 Change at the read-data path
---------------------------------

Revision 3 changes the read data in two bits and nowhere else: bit 4 of
``ID`` returns to 1, and bit 5 of ``STATUS`` carries the stall flag. Every
other register of the top keeps its next-state function, which the
sign-off ``frozen`` check shows with ``logic`` kept and only the read-data
registers of bits 4 and 5 and the two spares excepted. In the 1.2 netlist
both bits already end in an ECO 1 gate (AO221) at the D pin of the
read-data register, and the nets below hold every term that revision 3
needs, so no new register is required.

.. table:: Nets of the 1.2 top used by ECO 2

   ========================  =================================================================
   Net                       Function in 1.2
   ========================  =================================================================
   ``eco1_net078``           read accepted with ``axil_araddr[11:10]`` = 0 (ECO 1)
   ``eco1_net084``           any of ``axil_araddr[9:2]`` set, so not the ``ID`` index (ECO 1)
   ``eco1_net088``           ``axil_araddr[9:2]`` = 0, the inverse of ``eco1_net084`` (ECO 1)
   ``_16660_``               read index of ``STATUS`` (``axil_araddr[11:2]`` = 2), 1.0 read mux
   ``eco1_net114``           stall flag ``u_counters.stalls_q`` (inverted from its QN)
   ``eco1_net207``           D net of the stall flag, with the core reset and CLEAR gating
   ``_16814_``               bit 4 of the 1.0 read mux with the read-data hold
   ``eco1_net087``           ``_16814_`` masked by the ``ID`` select (ECO 1, version 2)
   ========================  =================================================================

In 1.2 the gate of bit 5 (``eco1_268``) computes ``eco1_net078`` AND
``eco1_net088`` (the ``ID`` select) OR the ``CNT_STALLS`` term OR the 1.0 mux
bit. Bit 4 (``eco1_265``) takes the 1.0 mux bit masked by the ``ID``
select, which makes the version read 2.

11.2 Gate list
--------------

Revision 3 folds the stall term into the ``ID`` term of bit 5, because both
share the read acceptance and ``axil_araddr[11:10]`` = 0 of ``eco1_net078``.
The ``ID`` input of ``eco1_268`` becomes

   ``ID index OR (STATUS index AND (stalls_q OR stalls_next))``

which two gates give over 1.2 nets, and bit 4 drops its mask by a rewire
alone. The read acceptance gates the new term through ``eco1_net078``, so
the read data holds while a read is held, as ECO 1's terms do.

.. table:: ECO 2 gates

   ===========================  ========  ===============================================  ==========================
   Spare                        Role      Function                                         Output net
   ===========================  ========  ===============================================  ==========================
   ``spare_c8r1_oai22_0``       OAI22     NOT(``_16660_`` AND (``eco1_net114`` OR          ``eco2_stall_status_n``
                                          ``eco1_net207``)), A2 left on its tie net
   ``spare_c8r1_nand2_0``       NAND2     NOT(``eco1_net084`` AND                          ``eco2_id_or_stalled``
                                          ``eco2_stall_status_n``)
   ===========================  ========  ===============================================  ==========================

Both roles are held twice in every cluster, and the second OAI22 and NAND2
of the cluster stay unused. Cluster ``c8r1`` has its centre at (209.3,
83.9) um, 10.7 um from the gates of bits 4 and 5, and is the top's nearest
cluster to the read-data logic. The next ones, ``c9r0`` and ``c7r0``, lie
36 um and 41 um away.

11.3 Pin changes
----------------

The table lists every pin that ECO 2 changes, in the order of the plan
file. The two nets that lose their only load (``eco1_net087`` and
``eco1_net088``) stay with their drivers, which then drive nothing.

.. table:: ECO 2 pin changes

   ========================  ====  ======================  ========================
   Instance                  Pin   Net in 1.2              Net after ECO 2
   ========================  ====  ======================  ========================
   ``spare_c8r1_oai22_0``    A1    ``spare_c8r1_low_1``    ``_16660_``
   ``spare_c8r1_oai22_0``    B1    ``spare_c8r1_low_1``    ``eco1_net114``
   ``spare_c8r1_oai22_0``    B2    ``spare_c8r1_low_1``    ``eco1_net207``
   ``spare_c8r1_oai22_0``    Y     open                    ``eco2_stall_status_n``
   ``spare_c8r1_nand2_0``    A     ``spare_c8r1_low_0``    ``eco1_net084``
   ``spare_c8r1_nand2_0``    B     ``spare_c8r1_low_0``    ``eco2_stall_status_n``
   ``spare_c8r1_nand2_0``    Y     open                    ``eco2_id_or_stalled``
   ``eco1_268``              A2    ``eco1_net088``         ``eco2_id_or_stalled``
   ``eco1_265``              C     ``eco1_net087``         ``_16814_``
   ========================  ====  ======================  ========================

11.4 Budgets and estimates
--------------------------

The budget of each changed D pin is its 1.2 slack at SS. The late inputs
from the AXI4-Lite port (``axil_araddr`` through ``eco1_net084``) meet one
new stage, the NAND2, in place of the inverter that drove ``eco1_net088``,
and the register-driven inputs (the stall flag and its D net) take the
OAI22 in front of it. Bit 4 loses the AND2 stage on its mux path. The stall
flag's D net gains a 42 um branch and the OAI22 pin, which costs the flag's
own D pin setup but helps its thin hold at FF.

The wire lengths below are the Manhattan distances between cell origins in
the 1.2 DEF. The slacks are the ECO stage's own timing (flow timer, both
corners in one session): before, on the 1.2 extraction; rewired, with the
new wires estimated from placement before routing; routed, on the new
extraction. All three come from stage run E1. Sign-off's figures for the
1.2 top (run W7) at SS are +70.8 ps on bit 4 and +119.2 ps on bit 5, with
its own margins.

.. table:: New wires of ECO 2, estimated from the 1.2 DEF

   ==========================  ============================  =============
   Net                         From, to                      Length (um)
   ==========================  ============================  =============
   ``_16660_``                 ``_38179_``, OAI22            13.9
   ``eco1_net114``             ``eco1_321``, OAI22           12.4
   ``eco1_net207``             ``eco1_414``, OAI22           42.2
   ``eco1_net084``             ``eco1_261``, NAND2           28.1
   ``eco2_stall_status_n``     OAI22, NAND2                  1.0
   ``eco2_id_or_stalled``      NAND2, ``eco1_268``           5.9
   ``_16814_``                 ``remap9663``, ``eco1_265``   5.0
   ==========================  ============================  =============

.. table:: Slack of the changed D pins, stage run E1 (ps)

   ================================  ======  ============  ============  ============
   D pin                             Corner  1.2           Rewired       Routed
   ================================  ======  ============  ============  ============
   ``u_regs.axil_rdata[4]``          SS      setup +16.3   setup -0.6    setup +30.0
   ``u_regs.axil_rdata[4]``          FF      hold +32.7    hold +39.0    hold +38.1
   ``u_regs.axil_rdata[5]``          SS      setup +66.6   setup +3.0    setup +12.8
   ``u_regs.axil_rdata[5]``          FF      hold +29.3    hold +31.1    hold +30.8
   ``u_counters.stalls_q``           SS      setup +118.5  setup +72.9   setup +81.4
   ``u_counters.stalls_q``           FF      hold +7.3     hold +18.2    hold +17.9
   ================================  ======  ============  ============  ============

The placement estimate prices every net of the top from placement, the
1.2 wires included, so its figures lie below the extracted ones on both
sides. The plan of pin changes and the gate list were derived from the
netlist before the first stage run. This section and its tables were
written after run E1, whose figures they quote.

11.5 Spare use
--------------

ECO 2 uses 2 of the top's 836 spare cells, both in cluster ``c8r1``, and
leaves 834. The hand-off list of the top marks each spare as used or
spare. Cluster ``c8r1`` is no longer complete, so the cells that it served
have an unused spare of every role in reach but no complete cluster
(section 10.3 and the spare distance check).
