================================
NOUAKCHOTT-PLC Integration Notes
================================

These notes give chip integration what it must do around NOUAKCHOTT-PLC
beyond the ports and registers of the Interface Specification. The hand-off
views are built by ``make handoff`` (section 6).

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
   Pool         software's choice                    ``2**CHUNK_LOG2`` words
   ===========  ===================================  =========================================

Each word address is written at most once per frame, and the write ports may
deliver words in any order, so the L2 need not order writes between ports.

2 Software sequence
===================

A frame is run as follows.

#. Write ``HEAD_BASE``, ``POOL_BASE``, ``POOL_LIMIT`` and ``CHUNK_LOG2``.
#. Write ``CTRL.CLEAR``. The configuration is copied when the CLEAR is
   issued, so later register writes do not disturb the frame.
#. Let the binner send the frame's primitives.
#. Write ``CTRL.FLUSH`` once the binner has sent the last primitive, and
   wait for ``STATUS.FLUSH_DONE`` or the flush-done interrupt.
#. If ``STATUS.OVERFLOW`` is set, some lists end in an overflow link and the
   frame should be run again with a larger pool.

3 Clocks and timing conditions
==============================

``clk`` enters at the south end of the spine. The block forwards its
AXI4-Lite clock as ``axil_aclk``, and the AXI4-Lite master must run on that
clock.

All port budgets count from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` port. The binner and the L2 write interface
must therefore be clocked with a latency equal to the block's mean insertion
delay at each corner, within the skew budget of the chip. Chip-level timing
must check this condition. The block's figures are in the README's table of
results.

4 Reset
=======

``rst_n`` and ``axil_rst_n`` may be asserted at any time. The AXI4-Lite
master must be held in reset while ``axil_aresetn`` is low, so that no
transfer is left outstanding when the block resets its side of the
interface.

5 Physical
==========

The block's supply pins are its M9 straps. M8 and M9 carry power only, and
signal routing of the block ends at M7. A 40 x 40 um field for the
through-silicon vias of the stacked cache die lies inside the block between
the spine and lane ``u_lane_4``, blocked on every layer. Its position is
given in the Floorplan chapter. The binner port, AXI4-Lite port, clock,
resets and scan ports are at the south end of the spine, and the write ports
at its north end.

6 Hand-off views
================

``make handoff`` writes the GDS, LEF, Liberty for each corner, the netlist,
the SPEF for each corner and the SDC of each mode for ``plc_top`` and for
``plc_lane`` into ``build/handoff/``.
