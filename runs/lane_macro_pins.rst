=========================================================
Run record: router violations at the register files' pins
=========================================================

Run L6 (lane detailed route), the lane's first detailed route. It stopped
after its rounds with violations that no longer fell:

.. code-block:: text

   Violations left: 1030 Metal Spacing on M4, 436 Short on M4, 289 Lef58EolKeepOut on M4,
     26 Lef58EolKeepOut on M5, 10 Lef58SpacingEndOfLine on M5, 9 Cut Spacing on V5, ...
   21 at ( 61.15 5.93 ) - ( 61.25 7.15 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 1817 violations are left after 6 rounds; this layout does not close.

Every marker lay within 0.1 um of a register file's west edge, and half of
them named VDD or VSS. The register files' signal pins are 0.024 um squares
on M4 at x = 0, and their M4 supply stripes start at x = 0.048, in line with
some pins. The router reached many pins by a via from M5 (or M3) whose M4
enclosure spread past the pin into the stripe's end or the macro's M4
obstruction.

Fix: before global routing, a routing blockage on M3 and on M5 along each
register file's pin edge, from 0.072 um outside to 0.1 um inside it. The
router then leaves each pin westward on M4 and changes layer further out.
No supply strap of the lane lies within the strips.

.. table:: Before and after

   =====  ===================  ==========
   Run    Change               Violations
   =====  ===================  ==========
   L6     no blockage          1,817
   L7     M3 and M5 strips     0
   =====  ===================  ==========
