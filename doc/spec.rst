=====================================
NOUAKCHOTT-PLC Design Specification
=====================================

NOUAKCHOTT-PLC is the primitive list compressor of the binning unit of a
tile-based mobile GPU. It takes one primitive per cycle from the binner,
expands it into one record for each screen tile it covers, and encodes each
tile's records into a compressed list in the L2. It is built in ASAP7 at
1.45 GHz (690 ps) as one top level, ``plc_top``, holding eight identical
hardened lane partitions, ``plc_lane``, and 80 SRAM macros. The ports,
registers and list format are specified in the NOUAKCHOTT-PLC Interface
Specification, which this document does not repeat.

1 Levels and size
=================

The block has two levels. The names below are used by the constraints, the
layout scripts and the sign-off limits.

.. table:: Levels

   =========  ============  =====================================  ==============
   Level      Module        Instances                              Planned cells
   =========  ============  =====================================  ==============
   Partition  ``plc_lane``  ``u_lane_0`` to ``u_lane_7`` in top    36,000 each
   Top        ``plc_top``   one                                    25,000 own
   =========  ============  =====================================  ==============

The sizing parameter ``LANES`` (4 to 8, default 8) sets the number of lanes.
It was chosen after the first synthesis as described in the Timing Budgets
document, section 1. Each lane holds ten macros: eight ``fakeregfile_128x64``
(8.36 x 33.6 um) for tile state and two ``fakeregfile_64x64``
(8.36 x 28.0 um) for its word queue.

The kit's macros have one typical Liberty view only (read 218 ps, setup and
hold 50 ps). Every figure in this project that rests on that view is an
estimate and is marked so.

2 Data flow
===========

A primitive enters the binner input register, and the expander walks its tile
rectangle in windows of ``A x B`` tiles, one window per cycle. A window holds
at most one tile of each lane, so the spine carries one 128-bit payload
(primitive ID and three vertex indices) per window with a valid bit and a
local tile index for each lane. The spine is a chain of registers with no
stall: a root register at the south end and one station at each of rows 1, 2
and 3. A window issues only when every lane it touches holds a credit for its
input FIFO, and each lane returns one credit for each entry it frees.

Each lane reads the record's tile state from its macros, forwards newer state
of the same tile from the records ahead of it, encodes the record against
that state and its dictionary, updates the tile's bit offset, merges the code
into the tile's partial word and writes the state back. Completed words and
link words enter the lane's word queue. The lane's microarchitecture is given
in the Lane Microarchitecture chapter.

Finished words travel north to the arbiter at the north end of the spine
under the same credit scheme. The arbiter moves up to four words per cycle
onto the four write ports, each of which has a two-entry skid buffer. The
list-chunk allocator at the north end answers each lane's chunk requests
with a grant or a denial. The AXI4-Lite registers, the clock divider and the
reset synchronisers sit at the south end with the binner input. The top's
microarchitecture is given in the Top Microarchitecture chapter.

3 Clocks and modes
==================

The block has one clock input and two modes. The clocks are listed below;
their names are used by every constraint and limit.

.. table:: Clocks

   =============  ==========================================  ============  =================
   Clock          Source                                      Period        Insertion limit
   =============  ==========================================  ============  =================
   ``clk``        port ``clk``, south end of the spine        690 ps func,  650 ps
                                                              10 ns shift
   ``axil_clk``   clock gate output in ``plc_clk_div``,       1,380 ps      765 ps
                  ``clk`` divided by two
   ``axil_aclk``  output port ``axil_aclk``, forwarded copy   1,380 ps      --
   =============  ==========================================  ============  =================

The divider is a toggle register that drives the enable of a clock gate, so
``axil_clk`` is one high phase of ``clk`` in every two periods. The two
clocks are synchronous and transfers between them are timed, not
synchronised. In mode ``shift`` the gate's test enable passes ``clk`` to the
AXI4-Lite registers, so no clock multiplexer is needed.

.. table:: Modes

   =========  ========  ===========  ==================================================
   Mode       Period    ``scan_en``  Use
   =========  ========  ===========  ==================================================
   ``func``   690 ps    0            functional operation and at-speed capture
   ``shift``  10 ns     1            scan shift at 100 MHz
   =========  ========  ===========  ==================================================

Timing is signed off at SS, 0.63 V, 100 C with 5% on-chip variation, and hold
also at FF. Clock uncertainty is 20 ps for setup and 8 ps for hold.

4 Resets
========

``rst_n`` and ``axil_rst_n`` are asynchronous and active low. Each enters
through a synchroniser wrapper, ``plc_reset_sync``. Every functional register
has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. The only exceptions are the flops of the AXI4-Lite reset
synchroniser, which are cleared asynchronously so that the AXI4-Lite domain
enters reset while its clock is stopped.

The synchronised core reset is stretched to at least 16 cycles, longer than
any spine round trip, and pipelined up the spine to each lane's ``rst_n``.
The top's credit counters, arbiter and allocator leave reset aligned with the
farthest lane, so no credit or word from before a reset survives it. The core
reset holds the divider, so ``axil_clk`` stops during it. The AXI4-Lite reset
asserts at once from either input and is released two ``axil_clk`` edges
after both inputs are high and the core reset sequence has ended. It leaves
the block on ``axil_aresetn`` for the AXI4-Lite master. What each reset does
alone is tabulated in the Interface Specification, section 3.

5 Latency and throughput
========================

The architecture fixes two latencies, and the design meets them as below.

.. table:: Fixed latencies

   ====================================================  =============  ==========================================
   Requirement                                           Limit          Design
   ====================================================  =============  ==========================================
   Binner transfer to the farthest lane's input          7 cycles       5 cycles: input register (transfer edge),
   register, without contention                                         root (1), stations (2, 3, 4), row 3 (5)
   Tile-state offset update (7-bit add and forwarding)   1 cycle        offset stage with its own forwarding
   ====================================================  =============  ==========================================

Each lane accepts one record per cycle, including back-to-back records to one
tile, so the block takes eight records per cycle on primitives that fill whole
windows. The four write ports take four words per cycle in all. The workload
run of the testbench measures both rates; its mix is given in the model's
documentation.

6 Test
======

Every flop except the AXI4-Lite reset synchroniser's is a scan flop
(``SDFH*``, which has only an inverted output, so chains invert). Flops are
swapped for scan flops after the floorplan and stitched by location after a
first global placement. Each lane has four chains, and the top has four of
its own and brings the lanes' chains straight to its ``scan_in`` and
``scan_out`` ports. Clock gates are ASAP7 ``ICG`` cells behind the wrapper
``plc_clock_gate``, with the test enable on ``scan_en``, in every partition.
No chain ends on a synchroniser's first stage.

7 Targets
=========

The targets below are the specification's. They are judged by the sign-off
command where the last column says so, and otherwise by the project's own
scripts.

.. table:: Targets

   ==================================  ======================================  ============
   Target                              Figure                                  Judged by
   ==================================  ======================================  ============
   Clocks, uncertainty                 690 ps, 1,380 ps, 10 ns shift;          sign-off
                                       setup 20 ps, hold 8 ps
   I/O budgets                         Interface Specification, section 2      sign-off
   Insertion delay                     650 ps (765 ps divided clock)           own, flat
   Skew, macro clock pins counted      120 ps across lanes and top             own, flat
   Hold buffers                        under 7% of cell area                   own
   Lane starting utilization           62%                                     own
   Plain channels between lanes        at most 12 um                           own
   SLVT share                          at most 35% of cells                    own
   Static IR drop                      3% per rail: 1.0% lane, 2.0% top        sign-off
   Records per 1,000 cycles            at least 7,600                          sign-off goal
   Words per 1,000 cycles              at least 3,800                          sign-off goal
   Farthest lane latency               at most 7 cycles                        sign-off goal
   Test                                full scan, clock gating everywhere      own scan-shift simulation
   ==================================  ======================================  ============

8 RTL freeze
============

The RTL was frozen at commit ``f773a89``, after the testbench reached 99.5%
of lines and 99.4% of branches and caught 90% of the drawn mutants and 95%
of those in control logic. Any later change to ``rtl/`` or ``macros/`` needs
a reason from a report, a review or a failing test, recorded with the change.

.. table:: Changes after the freeze

   ===========  ==========================================================  ==================================
   Commit       Change                                                      Reason
   ===========  ==========================================================  ==================================
   ``80c6ac9``  Register-file models drive unknowns after a cycle without   Design Review Table, R-rows of the
                a read. The forwarding stage keeps its own copy of the      first full pass (read data held by
                tile-state row while a record waits in the read stage       the register file)
                (233 flops, one clock gate).
   ===========  ==========================================================  ==================================

