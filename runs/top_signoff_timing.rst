============================================
Run record: the top's timing sign-off subset
============================================

Runs S3, S5 and S7: ``signoff run signoff/plc_top.toml --only slack,electrical,clocks``
on the routed top of T5 (lanes timed by the views of L11), T6 (views of
L12) and T7 (views of L13). The whole sign-off was not run. Each subset
took 33 to 34 minutes, most of it in six timing sessions of about four
minutes each.

1 First subset (S3, on T5)
==========================

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1246 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: axil_aclk, axil_wdata[15]
   PASS  slack        42 of 42 items passed, 1247 s
           note: timed by the project's Liberty views as given, not flat: plc_lane
   PASS  clocks       16 of 16 items passed, 1968 s
   figures: period_ns=0.69 setup_slack_ns=0.012744 hold_slack_ns=0.006999

.. table:: Sign-off figures (mode func)

   =============  =========  =========  =========
   Figure         SS         TT         FF
   =============  =========  =========  =========
   Setup slack    +12.7 ps   +108.1 ps  +154.3 ps
   Hold slack     +20.3 ps   +13.9 ps   +7.0 ps
   =============  =========  =========  =========

Clock skew over the top's registers read 33.0 ps, port register skew
17.2 ps, latency 439 ps at SS and clock slew 33.3 ps. These count the top's
own registers only: the lanes enter as their views, so neither the lanes'
registers nor the register files' clock pins are in them.

Two ports failed the buffer rule. The divider's gate drove ``axil_aclk``
straight, and the buffer that placement had put on ``axil_wdata[15]`` was
taken out again by timing repair. The fixes: a buffer of its own between
the gate and ``axil_aclk``, and ``dont_touch`` on the placement's input
buffers.

2 Second subset (S5, on T6)
===========================

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1319 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: wr0_ready
   FAIL  slack        40 of 42 items passed, 1320 s
           fail hold/func/FF: -0.000173 ns (at least 0), wr2_ready to g_port[2].u_port.wr_data[3]$_DFFE_PP_/D;
           1 of 30443 endpoints miss
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.69 setup_slack_ns=0.009807 hold_slack_ns=-0.000173

The placement had left ``wr0_ready`` unbuffered: ``buffer_ports`` put buffers
on 201 inputs and passed over some that drove logic. The flow now buffers
every input that drives anything but a single buffer itself. The one hold
miss of 0.2 ps sat where the flow read +3.2 ps at FF, so the floor of the
delay cells after the detailed route rose from 3 to 5 ps.

.. table:: Sign-off figures of the top (mode func)

   ====  =============  =============  ==========  ==========  ===========
   Run   Setup SS       Hold FF        Clock skew  Port skew   Latency SS
   ====  =============  =============  ==========  ==========  ===========
   S3    +12.7 ps       +7.0 ps        33.0 ps     17.2 ps     439.2 ps
   S5    +9.8 ps        -0.2 ps        19.4 ps     9.5 ps      453.1 ps
   S7    +5.1 ps        +3.4 ps        16.9 ps     8.7 ps      425.1 ps
   ====  =============  =============  ==========  ==========  ===========

3 Third subset (S7, on T7)
==========================

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1230 s
   PASS  slack        42 of 42 items passed, 1231 s
           note: timed by the project's Liberty views as given, not flat: plc_lane
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.69 setup_slack_ns=0.005055 hold_slack_ns=0.003438
   SIGNOFF PARTIAL plc_top (not signed off): 3 passed

Every group of the subset passes. Setup at TT and FF keeps 104.9 and
150.2 ps, hold at TT and SS 12.0 and 27.7 ps.

S9 ran the same subset on T9, whose lane branches were trimmed on extracted
wires, with the same figures to the last digit: the top's own registers
and ports set its worst paths, and the lanes enter as their views.

A whole sign-off of the top found that a netlist written from the DEF of
these builds joined the divider gate's net (still named ``axil_aclk``) to
the port's net through the port's name, a loop through the port buffer.
The gate's net is now renamed first. T10, built with that change, matched
T9's figures and is proved equal to the RTL. The subset was not run again
on it.
