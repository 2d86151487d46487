=====================================================
Run record: sign-off of the gated-clock lane and top
=====================================================

1 Runs
======

The gated-clock lane and top of release 1.4 were signed off on the builds
of ``make lp`` described in the layout record (runs LL9 and LT1, then the
flavour swap below). G1 is the lane's first whole run, G2 the lane's run
with ``--record`` after the swap, and G3 the top's run with ``--record``
on the top rebuilt from G2's lane. C1 is ``make lp-checks`` on the same
builds before G3, C2 the same after it. K9 is ``make signoff-1.1`` with
the release bars in a clean checkout, run once whole beside them.

.. table:: Sign-off runs of release 1.4

   =====  =================  ============================================  ==========  =========  ========
   Run    Level              Verdict                                       Setup (ps)  Hold (ps)  Power
   =====  =================  ============================================  ==========  =========  ========
   G1     ``plc_lane_lp``    FAIL, 27 passed: slack, mutants, record       -3.8        +1.9       31.9 mW
   G2     ``plc_lane_lp``    OPEN, 28 passed, mutants open (pending)       +4.4        +1.9       31.9 mW
   G3     ``plc_top_lp``     OPEN, 29 passed, levels open on the lane      +8.5        +3.4       275.8 mW
   =====  =================  ============================================  ==========  =========  ========

2 Lane
======

G1 missed setup at SS by 3.8 ps on one endpoint, the scan input
``scan_in[3]`` into the SI pin of ``u_fifo.g_entry[14].stored[27]`` in
``func``, through four hold buffers and a port buffer that hold repair had
put there for the port's early budget. Its hold at FF was +4.5 ps, so the
window between the two was 0.7 ps wide. The flow's timer read the same path
at -7.7 ps of setup and +6.5 ps of hold. Each hold buffer and the port buffer
were tried in another flavour of the same footprint on the routed database:
the port buffer ``port_buffer2591`` in LVT gave +0.5 ps of setup and +4.5 ps
of hold in the flow's timer, the least loss of hold for the setup needed.
The swap is a scripted stage on the routed lane before the spares
(``flow/lp_eco.tcl`` with the plan ``lp/lane_eco.tsv``), which changes no
wire. G2, on the rebuilt lane, met setup by +4.4 ps and hold by +1.9 ps.

.. code-block:: text

   G1  FAIL  slack  35 of 36 items passed
               fail setup/func/SS: -0.003757 ns, scan_in[3] to u_fifo.g_entry[14].stored[27]$_DFF_P_/SI
   G2  PASS  slack  36 of 36 items passed
   G2  SIGNOFF OPEN plc_lane_lp (not signed off): 28 passed; open: mutants

Sign-off's mutants caught 25 of 30 drawn over all modules, one short of
the bar. Three survivors (2, 5 and 18) are those of the 1.0 lane, and two
are the gating's own, which change only the register files' power: a
gate's test enable stuck high (12), so that the gate passes every edge,
and a state read issued for a record that the forwarding paths serve (9).
No port shows either, and the locked bench stays as locked, so the item
is on the pending list. The bench's own mutants of the gating are in the
bench record (runs LV2 and LV6).

3 Top
=====

G3 met setup by +8.5 ps at SS and hold by +3.4 ps at FF, drew 275.8 mW
with each lane counted at the 31.91 mW of G2 (sign-off's own link to the
lane's run, noted in its power check), and passed DRC, LVS, routing,
``frozen`` (ports, pins, pin order and outline of the 1.3 top), the
mutants and the goals. Its static drop reads 0.80%. Its one open item is
``levels``: the lane's run says OPEN, because of the lane's pending
mutants, and sign-off leaves the top open with it.

.. code-block:: text

   G3  PASS  power   3 of 3 items passed
               note: each plc_lane counts with the 31.91 mW of its own run
   G3  OPEN  levels  0 of 1 items passed
               fail plc_lane: build/signoff/plc_lane_lp/report.json says OPEN [open: listed at the block's level]
   G3  SIGNOFF OPEN plc_top_lp (not signed off): 29 passed; open: levels

4 Own checks
============

C2 ran every own check of release 1.3 on the 1.4 levels through the view
folder (``make lp-checks``). All passed but one: the lane's static drop
with each register file at the specification's 2.0 and 1.2 mW reads 1.029%
against 1.0% (Power Analysis, section 10.6). The top's reads 0.842% against
2.0%. The table gives the main figures.

.. table:: Own checks of run C2

   ==========================================  =====================================================  ======
   Check                                       Result                                                 Verdict
   ==========================================  =====================================================  ======
   Flat timing across both levels              setup +2.7 ps (SS), hold +1.4 ps (FF, func and shift)  pass
   Clock report, register-file pins as sinks   skew 74.6 to 77.5 ps a lane, 90.1 ps over the block    pass
   Hold cells, SLVT share                      block 2.10%, 10.04%                                    pass
   Spare distance by role                      lane 27.2 um, top 27.5 um; role self-tests fail        pass
   Reset, scan chains and shift                21, 11 and 77 items; every chain shifts                pass
   Equivalence with the patched RTL            both final netlists equivalent                         pass
   Register-file gates' test enable            20 gates on ``scan_en``; self-test fails as it must    pass
   Static drop at stated power, lane           1.029% against 1.0%                                    fail
   Static drop at stated power, top            0.842% against 2.0%                                    pass
   Flow gate                                   no unlisted failure                                    pass
   ==========================================  =====================================================  ======

C1, the same checks before G3, stopped in the reset check on the gate
cell's missing simulation model, which the view arguments now supply.

5 Memory
========

The machine peaked at 37.3 GB during K9's top sign-off, with a lane
sign-off and a top layout beside it; its three largest processes held 12.6,
11.5 and 4.8 GB. During G3 it peaked at 44.4 GB with CI run R13 and a DRC
run beside it, 3 GB short of the machine's 47 GB; the three largest
processes held 12.4, 10.5 and 5.3 GB. The samples were taken every 10 s
for the whole machine. In RL1, with no other run beside it, the top's
sign-off took the machine to 27.0 GB, its main process alone to 23.7 GB.
Two top sign-offs at once cannot fit, so every release target runs its
levels in turn with four workers (``SIGNOFF_JOBS``). K9 ran ``make
signoff-1.1`` whole with the release bars in 7,225 s: the lane and the
ECO top SIGNOFF PASS (29 and 31 passed), every own check of the ECO top
passed, and the GDS sums of the lane (``15bfbf14...``), the 1.0 top
(``782a7daf...``) and the ECO top (``597e26f9...``) are those released.

6 Not checked
=============

- The lane's mutants: 25 of 30 caught, pending (section 2).
- The lane's static drop at the stated register-file power fails (1.029%
  against 1.0%), with the fix named but not made.
- The top is SIGNOFF OPEN only through ``levels``.
- The equivalence of the patched RTL with revision 3 is proved for the
  memory wrappers and the top, not for the lane (bench record).
- The lane's global route leaves one track of overflow, which the flow
  passes to the detailed route (layout record).
- G1, G2 and G3 ran beside other runs; their times are not those of a
  machine alone.
