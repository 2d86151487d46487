====================================
Run record: hold at the lane's ports
====================================

Runs L2 to L5, L9 and L11 (lane). Every lane
input has a budget of 300 ps late and 120 ps early against the mean clock
arrival, and every output 280 ps late and 130 ps early.

1 Cause
=======

With hold repair kept from taking setup slack (L2), hold stayed at -99 ps
(FF) on 3,589 endpoints, all on port paths. With the trade allowed (L3),
hold closed and setup failed on port paths alone:

.. code-block:: text

   failing: from inputs 349 to outputs 112 internal 0

A port path must be at most about 326 ps long at SS (690 - 300 - 20 ps
uncertainty - setup - OCV) and at least about 163 ps at FF (120 + 8 ps
uncertainty + hold + the capture flop's lateness and OCV). That needs a
path whose SS delay is at most 2.0 times its FF delay. The repair built
chains of ``HB1`` and ``BUFx2`` cells behind slow-slewing ``SDFHx1`` outputs,
whose ratio came to 2.3 to 3.3. The window is therefore narrower than the
delay cells' spread between corners, and lane timing alone cannot meet
both. In flat timing the station registers stand at the lane pins and leave
far more than the 300 ps budget, so hold was given priority.

2 Fixes
=======

- Hold repair may take setup slack, and uses only the LVT ``HB3`` and
  ``HB4`` delay cells (the most delay for their area, and an SS to FF ratio
  of 1.8 against 2.0 for RVT).
- The 224 flops that capture input ports are clocked about 20 ps ahead of
  the other flops (a first try at 45 ps failed sign-off's port register
  skew of 34.5 ps).
- Every switching input gets a buffer at placement.

.. table:: Before and after (lane, clock tree stage unless noted)

   =====  ==========================================  ============  ===========  ==========
   Run    Change                                      Setup WNS SS  Hold WNS FF  Hold cells
   =====  ==========================================  ============  ===========  ==========
   L2     hold repair keeps setup                     -0.0 ps       -99.4 ps     4.85%
   L3     hold may take setup, any HB cell            -111.3 ps     +0.1 ps      4.53%
   L4     as L3, LVT HB cells only                    -65.9 ps      +0.1 ps      6.69%
   L4     global route                                -80.3 ps      0.0 ps       7.60%
   L5     HB3 and HB4 LVT only, port flops 45 ps      -151.1 ps     +0.1 ps      4.97%
   L11    port flops 20 ps, input buffers (final)     -125.1 ps     +0.5 ps      5.38%
   =====  ==========================================  ============  ===========  ==========

3 Open
======

The lane misses setup against its own port budgets by up to 121 ps (348
input endpoints, worst from ``rst_n``) and 26 ps (18 outputs) in sign-off.
The budgets are the project's own. Either the input budget falls to what
the stations give (their registers sit at the pins), or the minimum delays
are split by corner. Flat timing across the boundary has not been run here.

4 Boundary budgets after the first full pass
============================================

Run F1 missed setup at SS by 95.7 ps on 236 lane inputs, and run C1 found
10.84% of the lane's cell area in hold cells. The minimum input budget of
-120 ps asked for about 380 ps of delay cells at SS on every input, more
than the 300 ps maximum budget left. The inputs are now credited with the
least clock-to-output delay at FF of the top flop that drives them (a
station flop, or the ``scan_in`` pipe register), less the 5% derate, which
gives -90 ps. The full 120 ps of skew stays in the budget. Port budgets in
the flow count from the register at the mean arrival of each corner, port
nets are kept out of hold repair, delay cells are trimmed to the smallest
size that keeps 4 ps of hold after the tree, and the global route stage
repairs no hold. The ECO stage steps each delay cell on a setup miss down a
ladder ordered by delay at SS, through the SLVT sizes. Run m2 is commit
``0572d01`` built with ``make lane``. T16 is the top of commit ``c5faada``
built from a clean checkout with ``make top``, whose lane matched m2.

.. code-block:: text

   m2   ECO of plc_lane: setup WNS SS -70.4 to -33.5 ps, hold WNS FF 5.0 to 3.8 ps
   m2   hold cell area  138.7 um2 (2.98% of cell area)
   T16  setup WNS SS +14.6 ps, hold WNS FF +5.6 ps, router violations 0

.. table:: Before and after (flow's final reports)

   ======================  ===========  ===========
   Figure                  F1 (L13)     m2
   ======================  ===========  ===========
   Setup WNS SS            -92.8 ps     -33.5 ps
   Setup TNS SS            -8,563 ps    -694 ps
   Hold WNS FF             +5.0 ps      +3.8 ps
   Hold cells, lane        6.06%        2.98%
   ======================  ===========  ===========

The remaining misses are on the ``word_addr`` and ``word_data`` outputs.
Their registers sit on a gated branch whose SS-to-FF delay ratio (about
1.9 with derate, through an RVT clock gate) exceeds that of the reference
registers (1.6), so they launch 19 ps after the reference at SS and 8 ps
before it at FF. The derate of 5% on about 240 ps of insertion takes
another 23 ps at SS. The delay cells that the -130 ps output budget then
needs leave the path short of setup.

Not run on m2 and T16: sign-off's timing, the own hold-cell, flat timing
and clock checks. The figures rest on the register files' typical-only
views and are estimates.
