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
