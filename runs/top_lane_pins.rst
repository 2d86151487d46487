================================================
Run record: router violations at the lanes' pins
================================================

Run T2 (top detailed route). The route stopped with 103 violations, all on
M6 and V6 at x = 229.47 to 229.54 um, just west of the east lanes' edge
(229.632 um):

.. code-block:: text

   Violations left: 43 Short on M6, 20 Lef58EolKeepOut on M6, 19 Metal Spacing on M6,
     11 Cut Spacing on V6, 9 Short on M7, 1 Lef58SpacingEndOfLine on M6.
   8 at ( 229.47 83.78 ) - ( 229.54 84.33 ): more nets than tracks

The top's M6 straps stopped at the lanes' obstruction, with their ends in
front of the lanes' M6 pins, and the wires that reached those pins came
within the straps' end-of-line keep-out. The final stage then refused to
extract the layout (RCX-0577, 45 faults), since the shorts joined nets.

Fix: the grid of the lanes (a macro grid in ``pdn_top.tcl``) takes a halo of
1.08 um, the lanes' placement halo, so the top's rails and M5 and M6 straps
stop short of the lane edges.

.. table:: Before and after

   =====  ==============  ==========  ================  ===========
   Run    Change          Violations  Setup WNS SS      Hold WNS FF
   =====  ==============  ==========  ================  ===========
   T2     no halo         103         not extracted     not extracted
   T3     halo 1.08 um    0           -8.6 ps           +0.8 ps
   =====  ==============  ==========  ================  ===========
