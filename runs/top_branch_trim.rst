======================================================
Run record: the top's lane branches on extracted wires
======================================================

Runs T7 and T8 (top, final stage). The lane branches were balanced in the
clock tree stage on placement estimates of the wires. On T7's extracted
wires the lanes' registers (pin arrival plus the insertion of the lane's SS
view) spread over 27 ps, and ``u_lane_4``, whose branch crosses the TSV
column, came out earliest:

.. code-block:: text

   register clock SS                437.2     449.8     460.1 ps (min mean max)
   u_lane_0 clock SS                256.5     469.9 ps (pin, registers' mean)
   u_lane_4 clock SS                226.8     443.1 ps (pin, registers' mean)

A try at sizing the branch drivers on the global route's wires read the
lanes within 479 to 489 ps, and ``u_lane_4`` latest, so that estimate could
not be trusted either. The detailed route stage now extracts the routed
wires, gives each branch the chain length (one buffer more or less) and
driver size that bring its lane nearest to the top's registers, and routes
the changes with the hold cells in one incremental pass. T8 ran T7's
global-route database through that stage and the final stage in a scratch
folder. T9, the top built again by make from its floorplan, gave the same
figures to the last digit.

.. table:: Before and after (SS, extracted)

   =====  ==================  ==================  ================  ==========
   Run    Lanes' registers    Top's registers     Skew estimate     Violations
   =====  ==================  ==================  ================  ==========
   T7     443.1 to 469.9 ps   437.2 to 460.1 ps   106 ps            0
   T8     446.6 to 454.1 ps   437.2 to 460.1 ps   86 ps             0
   =====  ==================  ==================  ================  ==========

The skew estimate places each lane's sinks around its registers' mean by
their spread in the lane's own run (L13), register file clock pins
included. It is not a flat measurement.
