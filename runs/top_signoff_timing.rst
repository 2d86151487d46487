==========================================
Run record: the top's timing sign-off subset
==========================================

Run S3: ``signoff run signoff/plc_top.toml --only slack,electrical,clocks`` on
the routed top of T5, with the lanes timed by the views of L11. The whole
sign-off was not run. The subset took 33 minutes, most of it in six timing
sessions of about four minutes each.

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
