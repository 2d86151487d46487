=====================================================
Run record: scan enable timing with scan_en left free
=====================================================

Runs L1, L2 and T1 (clock tree stage). The flow reads the mode ``func``
constraints with ``scan_en_free`` set, so that hold repair also covers the
shift paths.

1 Lane, first clock tree
========================

Setup repair after the tree started from 7,023 failing endpoints, all of
them scan enable pins:

.. code-block:: text

   0 | ... | -598.640 | -1377604.1 | 7023 | u_merge.running[102]$_DFF_P_/SE
   [INFO RSZ-0046] Found 10005 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-9488] 8042 endpoints that miss hold take setup slack, which setup repair has to win back.

With ``scan_en`` free, its paths were timed at 690 ps with the default 300 ps
input budget, while its 120 ps hold budget asked for delay on the same
7,524 pins. Hold repair could not pad them without breaking setup, and
left hold at -106.5 ps (FF) after 3,255 cells.

Fix: under ``scan_en_free`` alone, paths from ``scan_en`` get four cycles of
setup and keep their hold at the launch edge, because the enable switches
only around the slow shift cycles. Sign-off never sets ``scan_en_free`` and
still holds ``scan_en`` by case analysis.

2 Top, first clock tree
=======================

The top's setup TNS read -2,243 ns. One path shows the cause: hold repair
had strung 60 delay cells on ``scan_en`` (6 ns), and setup then missed the
four-cycle edge by 3.3 ns:

.. code-block:: text

   u_regs.irq_status[0]$_SDFF_PP0_/SE   required 2315.16  actual 2319.90  (hold, axil_clk)

The hold multicycle counted launch cycles of ``clk`` while the setup
multicycle counted capture cycles of the divided ``axil_clk``, so the hold
check of the AXI4-Lite registers moved to about 2.3 ns. With ``-end`` on the
hold multicycle both count capture cycles.

.. table:: Before and after

   =====  =============================  =============  ============  ==========
   Run    Change                         Setup WNS SS   Hold WNS FF   Hold cells
   =====  =============================  =============  ============  ==========
   L1     scan_en free, no multicycle    +0.3 ps        -106.5 ps     4.78%
   L2     four-cycle setup on scan_en    -0.0 ps        -99.4 ps      4.85%
   T1     hold multicycle on launch      TNS -2,243 ns  +5.4 ps       5.07%
   T2     hold multicycle with -end      -38.2 ps       +0.5 ps       1.90%
   =====  =============================  =============  ============  ==========

L2 still missed hold at the lane's ports, which the record on port hold
takes up.

3 Condition on the tester
=========================

The multicycle holds only if ``scan_en`` changes with the clock stopped long
enough around the change. Sign-off never times a change of ``scan_en``, so
the condition is stated in the Integration Notes, section 7, and the scan
shift simulation checks its own waveform against it (run K1). A change must
come at least 650 ps after the last rising edge of ``clk`` and at least
4,530 ps before the next. The self-test changes ``scan_en`` at a falling
edge and restarts the clock one core period later, and the item then
misses on both limits:

.. code-block:: text

   FAIL  scan_shift   plc_lane/scan_en_timing   2 changes, 3 timing violations  (limit 650 ps from an edge to a change, 4530 ps to the next edge)

The top does not time the ``scan_en`` wire from its port to the lanes'
pins, because the lane's timing view has no arc on that pin. Inside the
lane the flow allows 2,460 ps from the lane's own reference (four cycles
less the 300 ps input budget), which leaves about 2,070 ps of the 4,530 ps
for that wire and the offset between the two levels' clocks. That margin is
not checked by any run.
