=====================================================
Run record: supply vias onto the register files' pins
=====================================================

1 Cause of the top's M4.W.3 markers
===================================

Run F8 (whole sign-off of the top, build of commit ``7f52853``) failed drc
on one judged rule:

.. code-block:: text

   fail rule/M4.W.3: 4580 of 'M4 vertical width may not be an even integer multiple of its
   minimum width' at (253.88, 96.58) in plc_top, (253.88, 98.11) in plc_top, (249.08, 96.58)
   in plc_top and 4577 more; stock blocks have none

Every marker lies inside a register file's outline in a lane. The register
files' supply pins are M4 stripes 0.096 um tall, 0.768 um apart, and the
lane's macro grid crosses them with M5 straps 0.216 um wide. The power grid
generator fills the whole crossing with the via's M4, so each via of rule
``M5_M4widePWR0p864`` (``via4_5_216_96_2_1_250_58``, 3,112 placed in a lane)
draws an M4 rectangle of 0.216 x 0.096 um around its two rows of cuts. The
flow's deck forbids M4 shapes whose vertical width is an even multiple of
0.024 um (48, 96, 144 nm and so on). In the lane's own sign-off the register
files are black boxes taken as their LEF pins, which cover that metal, and
drc passes. In the top's layout the register files are empty cells of the
lane's GDS, and the via's M4 stands alone.

The generator keeps the crossing's full height whatever the via's options:
with ``-max_rows 1`` it widened the enclosure to 36 nm (M4 still 0.096 um),
and with ``-fixed_vias VIA45`` it built an array whose M4 again covered the
crossing (probe in a scratch session on the lane's floorplan database).

2 Fix
=====

A probe drew four vias over an M5 strap and ran the flow's KLayout deck on
them alone:

.. table:: Via shapes under the flow's deck (probe V1)

   ====  ================================================  =====================
   Case  Shapes                                            Markers
   ====  ================================================  =====================
   A     M4 0.216 x 0.096, two cut rows (as built)         M4.W.3 (2 edges)
   B     M4 0.216 x 0.072, one cut row                      none
   C     M4 0.216 x 0.024, one cut row                      none
   D     two M4 bars 0.216 x 0.024 at the pin's edges,      none
         one cut row in each
   ====  ================================================  =====================

(Case A's cut rows were drawn 14 nm apart in the probe and also broke
V4.S.1-2-3; the built via's are 34 nm apart.) Case D keeps two cuts of
0.216 x 0.024 um for each crossing, as before, with edges on the 24 nm grid
of M4.AUX.1.

The first attempt put the redraw into the lane's power grid script, after
``pdngen``. Global placement was unchanged, but the detailed placement
differed (final HPWL 174,778 um against 174,764), and the rebuilt lane (run
m4a) ended at -14.5 ps of setup at SS against m3's +2.8 ps. It was dropped.

The redraw now runs in the lane's final stage, on the routed database
(``flow/register_file_vias.tcl``). Each via of that rule whose M4 is an even
multiple of the minimum width gets a new definition with the two bars of
case D and M5 over both, and each placement is replaced by it. The new shapes
lie inside the old via's M4 and the strap's M5, so no routed wire comes nearer
to them. The stage fails if it finds no such via.

3 Results
=========

Run m4 is the lane's final stage of commit ``7c75340`` on m3's routed
database; T24 is the top's final stage and GDS merge on T23's.

.. table:: Before and after

   ==================================  ===================  ===================
   Item                                Before (m3, T23)     After (m4, T24)
   ==================================  ===================  ===================
   Lane final DEF                      -                    same but the 3,112
                                                            vias and one via
                                                            definition
   Lane LEF, Liberty SS / TT / FF      -                    byte for byte equal
   Lane SPEF, SS                       -                    last-digit changes
                                                            in a few values
   Top final DEF and SPEF              -                    byte for byte equal
   Lane sign-off (F7 / G1)             PASS, +5.75 / +1.86  PASS, +5.75 / +1.86
                                       ps                   ps
   Top drc, judged markers (F8 / D1)   4,580 (M4.W.3)       0
   ==================================  ===================  ===================

D1 is ``signoff run --only drc`` of the top on the new build; its deck ran
on 343 of the die's 1,715 windows, drawn with the default seed as in F8. G1 is the lane's
whole sign-off of the same build (SIGNOFF PASS, 29 checks passed). F9 is the
top's whole sign-off of commit ``7c75340``, with ``--record`` (the figures it
wrote equal those of F8, so ``runs/signoff.csv`` did not change):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1356 s
           note: the deck ran on 343 of the die's 1715 windows; --seed draws others
           note: 272332 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 632 s
   PASS  ir           2 of 2 items passed, 3517 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
           error die_aspect: this run measured no figure height_um; ... [open: limit: ...]
   figures: ... setup_slack_ns=0.00401 hold_slack_ns=0.005043 ...
   SIGNOFF OPEN plc_top (not signed off): 28 passed; open: goals; not applicable: frozen,
   antenna, rebuilt, faults, record

IR drop in F9 is 1.891% on VDD and 1.552% on VSS, as in F8. The via bars
take away M4 that lies inside each register file's pin, where the pin
itself joins the two bars. F8, D1 and F9 drew their windows with the default seed, so the windows that
held F8's markers were checked again; the other windows were not.

V1 is the lane's whole sign-off of the same build with the release bars
(``--release``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 657 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS plc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


D2 is the top's ``--only drc`` run with ``--seed 2``, which draws another
343 windows (285,331 stock markers against 272,332): it passes too. R2, the
CI script on a clean checkout of commit ``7c75340``, passed in about 13
minutes; its final DEF files and netlists of both levels equal the project
build's byte for byte.

V2 is the top's whole sign-off of the same build with the release bars
(``--release``). Every check passes but the goals, where the die aspect goal
cannot be evaluated, and a release run lets no pending row stand:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 457 s
   ERROR goals        4 of 5 items passed, 0 s
           error die_aspect: this run measured no figure height_um; ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL plc_top (not signed off): 29 passed; failed: goals; not applicable: frozen,
   antenna, rebuilt, faults
