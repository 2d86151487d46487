=============================================
Run record: the lane's timing sign-off subset
=============================================

Runs S1, S2, S4 and S6: ``signoff run signoff/plc_lane.toml --only slack,electrical,clocks``
on the routed lane of L8, L11, L12 and L13. The whole sign-off was not run.

1 First subset (S1, on L8)
==========================

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
           cfg_chunk_log2[0], cfg_chunk_log2[1], cfg_chunk_log2[2], rst_n
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.12021 ns, rst_n to stat_flush_done$_SDFFE_PP0P_/D; 349 of 15837 endpoints miss
           fail output_setup/func/SS: -0.051303 ns, u_word_queue.word_data[4]$_DFF_P_/QN to word_data[4]; 94 of 117 endpoints miss
   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk: 0.039419 ns (at most 0.0345), head_base[11]$_DFF_P_/CLK at 0.1763,
           mean 0.2157; 224 of 453 port registers over

The input capture flops' own tree ran 45 ps ahead of the flops, and
sign-off holds port registers to 5% of the period of the mean. Most inputs
met a hold cell first, which counts as a buffer, but four ports drove logic
directly.

Fixes (L9 to L11): the input capture flops' lead falls to 25 ps (18 ps
reached); the placement stage buffers every switching input; ends within
3 ps of hold on the flow's own extraction get a delay cell after the
detailed route (L11 padded 11 ends that missed by up to 5.4 ps).

2 Second subset (S2, on L11)
============================

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        32 of 36 items passed
           fail setup/func/SS: -0.12099 ns, rst_n to u_word_queue.read_pointer[4]$_SDFF_PP0_/D; 348 of 15837 endpoints miss
           fail output_setup/func/SS: -0.025876 ns, u_word_queue.word_addr[29]$_DFF_P_/QN to word_addr[29]; 18 of 117 endpoints miss
           fail hold/func/FF: -0.001267 ns, cfg_head_base[14] to head_base[14]$_DFF_P_/D; 4 of 15837 endpoints miss
   PASS  clocks       10 of 10 items passed

.. table:: Sign-off figures

   ====  ============  ============  ==========  ===========  ==========  ==========
   Run   Setup SS      Hold FF       Port skew   Clock skew   Latency SS  Clock slew
   ====  ============  ============  ==========  ===========  ==========  ==========
   S1    -120.2 ps     +1.2 ps       39.4 ps     50.8 ps      215.7 ps    32.1 ps
   S2    -121.0 ps     -1.3 ps       15.5 ps     25.7 ps      218.6 ps    30.2 ps
   S4    -79.3 ps      +0.8 ps       13.9 ps     25.7 ps      226.8 ps    30.4 ps
   S6    -95.7 ps      +6.3 ps       20.2 ps     33.4 ps      209.4 ps    32.4 ps
   ====  ============  ============  ==========  ===========  ==========  ==========

The setup misses are on port paths alone (see the record on port hold).
The hold miss of 1.3 ps on four ``cfg_head_base`` inputs, where the flow read
+0.5 ps, led to the 3 ps floor of the post-route hold fix.

3 Third subset (S4, on L12)
===========================

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.079254 ns, chunk_addr[14] to grant_address_in[14]$_DFF_P_/D; 236 of 15839 endpoints miss
           fail output_setup/func/SS: -0.00773 ns, u_word_queue.word_addr[23]$_DFF_P_/QN to word_addr[23]; 6 of 117 endpoints miss
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed

Hold passes at every corner, by 0.8 ps at FF where the flow read 3.0 ps.
The floor of 3 ps is thus only just enough. The setup misses remain on
input and output port paths alone.

4 Fourth subset (S6, on L13)
============================

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.095706 ns, chunk_addr[33] to grant_address_in[33]$_DFF_P_/D; 236 of 15839 endpoints miss
           fail output_setup/func/SS: -0.020252 ns, stat_busy$_DFF_P_/QN to stat_busy; 3 of 117 endpoints miss
   PASS  clocks       10 of 10 items passed

With the floor at 5 ps, hold passes by 6.3 ps at FF. The input capture
flops came out 24 ps ahead, and port register skew read 20.2 ps against the
limit of 34.5 ps.
