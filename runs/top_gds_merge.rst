=======================================
Run record: the lane's GDS in the top's
=======================================

Run T3 (top final stage). The stream-out reported success, but the
``plc_lane`` cell of the top's GDS held no shape and no instance:

.. code-block:: text

   Warning: Macro not found in LEF file: plc_lane - creating dummy macro
   plc_lane insts 0 bbox ()

The reader takes a relative LEF or GDS path from the DEF's folder, so
``build/plc_lane/plc_lane.lef`` and ``build/plc_lane/6_final.gds`` were not
found from ``build/plc_top``. The script's check of missing layouts also only
looked for the name among the GDS files, not for content.

Fixes: every LEF and GDS path is made absolute; a used macro counts as laid
out only if its cell is not empty; the lane's copies of kit cells, which
the reader renames NAME$1 (176 of them), are folded into the kit's own
cells, so that every instance is of a library cell; the top's GDS now
depends on the lane's GDS.

.. table:: Before and after

   =====  =====================  ===================  ================
   Run    Change                 plc_lane cell        Cells in the GDS
   =====  =====================  ===================  ================
   T3     relative paths         empty                232
   T4     absolute paths         426,237 instances    257
   =====  =====================  ===================  ================
