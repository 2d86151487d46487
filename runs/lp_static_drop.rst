=====================================================================
Run record: Static Drop of the Gated-Clock Lane at the Stated Power
=====================================================================

1 The miss
==========

The project's own estimate of the static drop with each register file at
the specification's 2.0 and 1.2 mW (``make check-ir-estimate-plc_lane_lp``,
design review case PW3) failed on every build of the gated-clock lane:
1.029% in C2 and 1.026% in C3, C5 and C6, against the lane's 1.0%. Sign-off's
own drop, with the register files at their Liberty power, passed.

Run B10 rebuilt every level from a clean build on a new machine with all
eight GDS sums as released. S12 is sign-off's ``power`` check alone on the
B10 lane (31.458 mW, as in G6), whose ``instances.tsv`` the estimate reads.

.. table:: Estimate on B10 and on copies of its DEF (runs N1 to N3, power of S12)

   ====  =============================================  ========  ===================================
   Run   Layout                                         Drop      Worst point
   ====  =============================================  ========  ===================================
   N1    B10 lane as built                              1.026%    VDD 7.18 mV at ``early_macro_north``
                                                                  (59.292, 98.550) um
   N2    ``early_macro_north`` moved to x = 55.89 um    0.869%    VSS 6.08 mV at ``early_macro_south``
   N3    both row buffers moved to x = 55.89 um         0.764%    VSS 5.35 mV at ``clkbuf_0_clk``
   ====  =============================================  ========  ===================================

The two row buffers of the macro branch (``BUFx16f`` SLVT, each driving the
ten clock gates of one macro row) stand at the centre of their gates, which
the clock tree stage computes (``flow/gated_tree.tcl``). The north one sat
in the top row of the channel at x = 56.7 to 61.4 um, whose nearest core M5
strap pair is at x = 56.556 um, 2.8 um away; the straps over the register
files are the macros' own grid and do not reach the rows. The buffer's
current therefore ran along the row's M1 and M2 rails. In N2 and N3 only
the buffers' locations were changed in a copy of the DEF; placement
legality does not enter the estimate.

2 Stage 7_2_rows
================

``flow/row_buffers_eco.tcl`` runs on the routed lane after the flavour
swaps (7_eco) and before the spare stage. It moves each row buffer along
its row to straddle the nearest core M5 pair (the 0.120 um straps), locks
every other cell, legalizes, lifts and replaces fillers near the buffers,
destroys and routes again only the buffers' input and output nets, and
stops if an endpoint whose slack moved by 0.5 ps or more ends negative or
if the register files' mean clock arrival moves by more than 2 ps.

.. table:: Stage 7_2_rows (run B11, report ``reports/7_2_rows.rpt``)

   ==============================  =========================  =========================
   Figure                          Before                     After
   ==============================  =========================  =========================
   ``early_macro_north``           (58.698, 98.280) um        (57.024, 97.740) um, 1.06
                                                              um from the pair's centre
   ``early_macro_south``           (58.374, 32.400) um        (55.242, 32.940) um, 0.72
                                                              um from the pair's centre
   Setup WNS, SS                   +0.8 ps                    +1.1 ps
   Hold WNS, FF                    +2.5 ps                    +2.8 ps
   Register files' clock, SS       177.3 ps                   178.9 ps
   Register files' clock, FF       99.8 ps                    101.3 ps
   Router violations               -                          0
   ==============================  =========================  =========================

The legalizer found the sites under the pair taken and left each buffer
one row off and up to 1.06 um from the pair's centre. After the spare
stage the lane had setup +0.7 ps and hold +2.8 ps at the flow's corners,
the register-file gates' worst enable setup 38.6 ps at SS and a lead of
62.4 ps at SS (34.9 ps at FF) over the flops.

3 The top
=========

The lane's views changed with the stage: its ``min_clock_tree_path`` on
``clk`` by up to 2.9 ps (the earliest sinks are the register files), the
setup and hold arcs of ``cfg_head_base`` by up to 0.6 ps, and most other
arcs by 0.01 ps. In B11 the top's stages took the new views, and the top's
implementation changed from its floorplan on: after its routing ECO setup
was -0.8 ps at SS, where B6 had +3.1 ps, and its flavour-swap plan
(``lp/top_eco.tsv``) stopped on a cell that was already SLVT. B11's top was
not used.

From B12 the top is laid out against the lane's views from before the
stage: the spare stage and views of the lane on 7_eco, in a folder of
their own (``build/plc_lane_lp_plan``). Those views are byte for byte the
B10 lane's, and B12's top DEF equals B10's, whose GDS was B9's. Only the
top's GDS changes, with the lane's. The top's
sign-off and its hand-off take the final lane's views.

.. table:: GDS sums (SHA-256, first eight digits)

   =============  ============  ============
   Level          B10           B12
   =============  ============  ============
   Lane           ``32f25ef4``  ``1014dc04``
   Top            ``6c10f3a8``  ``f07d2166``
   =============  ============  ============

4 Sign-off and own checks
=========================

G11 signed off the B11 lane and G12 the B12 top, each with ``--record``,
on commit ``147aee1``; C7 ran ``make -k lp-checks`` and H6 ``make
handoff`` after both.

.. table:: Figures of G11, G12 and C7, beside G6, G10 and C6

   ===============================================  ==================  ==================
   Figure                                           This record         Before the stage
   ===============================================  ==================  ==================
   Lane verdict                                     SIGNOFF OPEN, 28    SIGNOFF OPEN, 28
                                                    passed, mutants     passed (G6)
                                                    open (G11)
   Lane setup, hold                                 +4.7, +1.9 ps       +4.4, +1.9 ps
   Lane power, workload at TT                       31.459 mW           31.458 mW
   Lane mutants                                     25 of 30            25 of 30
   Top verdict                                      SIGNOFF OPEN, 29    SIGNOFF OPEN, 29
                                                    passed, ``levels``  passed (G10)
                                                    open (G12)
   Top setup, hold                                  +8.6, +4.5 ps       +8.6, +4.5 ps
   Block power, workload at TT                      272.14 mW           272.14 mW
   Top static drop, Liberty power                   1.12%               1.12%
   Lane static drop, Liberty power                  0.62%               0.84%
   Lane static drop at the stated power (own)       0.766%              1.026% (fails)
   Top static drop at the stated power (own)        1.161%              1.161%
   Flat timing, setup SS and hold FF (own)          +3.1, +3.0 ps       +3.1, +2.8 ps
   Block clock skew (own)                           83.4 ps             86.4 ps
   Spare reach by role, lane and top (own)          27.2, 27.9 um       27.2, 27.9 um
   ===============================================  ==================  ==================

Every other own check of C7 passed, with each self-test failing as it
must; both levels' netlists were proved equal to the RTL. The lane's
static drop at the stated power now peaks at the register tree's root
buffer ``clkbuf_0_clk`` (VSS 5.36 mV). Sign-off's own drop of the lane
fell from 0.84% in G6 to 0.62%, with its worst point at ``early_macro_root``
(VSS 4.32 mV). G12 no longer notes a flow SDC that differs from the one
that the top is built with, since the design description now names
``constraints/lp_top_func.sdc``. H6 wrote the hand-off with the GDS sums
above and a lane of 6.847 mW in standard cells (6.846 mW in G6).

5 Other runs of the session
===========================

S11 is sign-off's ``frozen`` check alone on the ECO 2 top, run again with
signoff 1.6d to try its tool item once more. It failed on ``layer/M1``
with the same nine VIA12 changes as before, and the tool item stays on the
pending list.

R21 is ``.ci/run`` on a clean checkout of commit ``147aee1``, which passed
in 3,450 s beside G12. Its four function sign-off runs took 6 to 16 minutes
while the 1.0 layouts beside them took about 6, and CI waited for them.
From commit ``efd3e79`` they run beside every later step and are awaited at
the end. R22 on that commit passed in 3,213 s, beside C7 and H6 for its
first 25 minutes: the function runs ended 15 minutes in, and the later
steps, which shared the cores with them, took longer than in R21, so the
saving was about 4 minutes. CI stays over its aim of 30 minutes.
R22's clean build gave the lane and top GDS sums of B11 and B12 and the
six earlier levels' sums as released, and the same top DEF.

