===========
Layout runs
===========

The table lists every layout run that decided something, in order. Figures
are the flow's own, at the last stage reached: WNS and TNS are setup at SS,
hold is the worse of SS and FF, and cell area is the standard cells' (macros
and lanes apart). Runs after routing are timed on extracted wires. S runs
are sign-off subsets (``--only slack,electrical,clocks``) on the run named.
A record of each decision stands beside this table.

.. table:: Layout runs

   =====  =====  ===============  ==========  ==============  ===========  ========  =========  ============  ===============================
   Run    Level  Stage reached    WNS (ps)    TNS (ps)        Hold (ps)    Overflow  DRC        Area (um2)    Record
   =====  =====  ===============  ==========  ==============  ===========  ========  =========  ============  ===============================
   L1     lane   clock tree       +0.3        0               -106.5       -         -          4,533.9       ``scan_enable_multicycle.rst``
   L2     lane   clock tree       -0.0        0               -99.4        -         -          4,499.9       ``lane_early_sinks.rst``
   L3     lane   clock tree       -111.3      -32,098         +0.1         -         -          4,641.2       ``lane_port_hold.rst``
   L4     lane   global route     -80.3       -17,969         0.0          3         -          4,660.0       ``lane_port_hold.rst``
   L5     lane   clock tree       -151.1      -28,490         +0.1         -         -          4,673.3       ``lane_port_hold.rst``
   L6     lane   detailed route   -109.2      -18,466         -0.1         0         1,817      4,798.2       ``lane_macro_pins.rst``
   L7     lane   final            -56.6       -4,911          -7.0         0         0          4,828.8       ``lane_macro_pins.rst``
   L8     lane   final            -121.1      -32,968         -0.2         0         0          4,825.7       ``lane_early_sinks.rst``
   S1     lane   sign-off subset  -120.2      -                +1.2         -         -          -             ``lane_signoff_timing.rst``
   L9     lane   final            -125.1      -16,468         -5.4         0         0          4,814.2       ``lane_signoff_timing.rst``
   L10    lane   final            -92.6       -16,386         +1.5         0         0          -             ``lane_signoff_timing.rst``
   L11    lane   final            -125.1      -16,969         +0.5         0         0          4,815.0       ``lane_signoff_timing.rst``
   S2     lane   sign-off subset  -121.0      -                -1.3         -         -          -             ``lane_signoff_timing.rst``
   L12    lane   final            -85.5       -9,412          +3.0         0         0          4,829.4       ``lane_signoff_timing.rst``
   S4     lane   sign-off subset  -79.3       -                +0.8         -         -          -             ``lane_signoff_timing.rst``
   L13    lane   final            -92.8       -8,563          +5.0         0         0          4,823.6       ``lane_signoff_timing.rst``
   S6     lane   sign-off subset  -95.7       -                +6.3         -         -          -             ``lane_signoff_timing.rst``
   T1     top    clock tree       -3,257.8    -2,243,386      +5.4         -         -          8,422.3       ``scan_enable_multicycle.rst``
   T2     top    detailed route   -12.1       -27             +5.7         0         103        8,971.4       ``top_lane_pins.rst``
   T3     top    final            -8.6        -173            +0.8         0         0          8,800.1       ``top_gds_merge.rst``
   T5     top    final            +5.2        0               +6.1         0         0          8,979.2       ``top_signoff_timing.rst``
   S3     top    sign-off subset  +12.7       -                +7.0         -         -          -             ``top_signoff_timing.rst``
   T6     top    final            +6.3        0               +3.2         0         0          8,944.8       ``top_signoff_timing.rst``
   S5     top    sign-off subset  +9.8        -                -0.2         -         -          -             ``top_signoff_timing.rst``
   T7     top    final            +1.0        0               +5.9         0         0          8,801.3       ``top_branch_trim.rst``
   T8     top    final            +1.0        0               +5.9         0         0          8,800.6       ``top_branch_trim.rst``
   S7     top    sign-off subset  +5.1        -                +3.4         -         -          -             ``top_signoff_timing.rst``
   T9     top    final            +1.0        0               +5.9         0         0          8,800.6       ``top_branch_trim.rst``
   S8     lane   sign-off subset  -95.7       -                +6.3         -         -          -             ``lane_signoff_timing.rst``
   S9     top    sign-off subset  +5.1        -                +3.4         -         -          -             ``top_signoff_timing.rst``
   F1     lane   whole sign-off   -95.7       -                +6.3         -         0          4,854.6       ``final_signoff.rst``
   F2     top    whole sign-off   +5.1        -                +3.4         -         32         8,801.0       ``final_signoff.rst``
   C1     both   own checks       -32.9       -                -0.1         -         -          -             ``final_signoff.rst``
   T10    top    final            +1.0        0               +5.9         0         0          8,800.6       ``top_signoff_timing.rst``
   P1     lane   final            -67.9       -10,118         +5.1         0         0          4,649.9       ``power_grid.rst``
   E2     lane   ECO, final       -44.0       -2,726          +5.0         0         0          4,577.4       ``top_drc_eco.rst``
   m2     lane   final            -33.5       -694            +3.8         0         0          4,648.6       ``lane_port_hold.rst``
   T16    top    final            +14.6       0               +5.6         0         0          -             ``lane_port_hold.rst``
   F3     lane   whole sign-off   -2.1        -               -0.6         -         0          4,679.7       ``closure_outline_budgets.rst``
   x1     lane   final            -12.2       -               +1.5         0         0          -             ``closure_outline_budgets.rst``
   x2     lane   global route     -26.2       -               -0.3         2         -          -             ``closure_outline_budgets.rst``
   m3a    lane   final            -0.2        -               +4.0         0         0          -             ``closure_outline_budgets.rst``
   S10a   lane   sign-off subset  -3.6        -               +2.1         -         -          -             ``closure_outline_budgets.rst``
   m3b    lane   final            +0.9        0               -0.1         0         0          -             ``closure_outline_budgets.rst``
   m3     lane   final            +2.8        0               +2.8         0         0          4,617.1       ``closure_outline_budgets.rst``
   S10    lane   sign-off subset  +5.8        -               +1.9         -         -          -             ``closure_outline_budgets.rst``
   F4     lane   whole sign-off   +5.8        -               +1.9         -         0          4,648.1       ``closure_outline_budgets.rst``
   T17    top    final            +3.9        0               +5.0         0         0          -             ``closure_outline_budgets.rst``
   C4     both   own checks       -           -               -            -         -          -             ``closure_outline_budgets.rst``
   T18    top    final            +13.6       0               +5.0         0         0          -             ``closure_outline_budgets.rst``
   C5     both   flat check       -           -               -            -         -          -             ``closure_outline_budgets.rst``
   T19    top    final            +4.6        0               +5.0         0         0          8,852.3       ``closure_outline_budgets.rst``
   C6     both   flat check       +2.1        -               +0.6         -         -          -             ``closure_outline_budgets.rst``
   C7     both   own checks       +2.1        -               +0.6         -         -          -             ``closure_outline_budgets.rst``
   F5     top    whole sign-off   +7.5        -               +2.1         -         4,580      8,852.7       ``closure_outline_budgets.rst``
   T20    top    final            -89.9       -               +4.5         0         0          -             ``closure_outline_budgets.rst``
   T21    top    global route     -45.3       -               -11.7        1         -          -             ``closure_outline_budgets.rst``
   T22    top    final            +3.6        -               +4.9         0         0          -             ``closure_outline_budgets.rst``
   C8     both   own checks       -6.5        -               +2.4         -         -          -             ``closure_outline_budgets.rst``
   T23    top    final            +3.7        0               +5.0         0         0          -             ``closure_outline_budgets.rst``
   C9     both   own checks       +1.3        -               +2.4         -         -          -             ``closure_outline_budgets.rst``
   R1     both   CI, final        +2.8/+3.7   0               +2.8/+5.0    0         0          -             ``closure_outline_budgets.rst``
   F6     top    whole sign-off   +4.0        -               +5.0         -         4,580      8,860.5       ``closure_outline_budgets.rst``
   C10    both   own checks       +1.3        -               +2.4         -         -          -             ``acceptance_reports.rst``
   H1     both   hand-off views   -           -               -            -         -          -             ``acceptance_reports.rst``
   F7     lane   whole sign-off   +5.8        -               +1.9         -         0          4,648.1       ``closure_outline_budgets.rst``
   F8     top    whole sign-off   +4.0        -               +5.0         -         4,580      8,860.5       ``closure_outline_budgets.rst``
   m4a    lane   final            -14.5       -20.0           +2.3         0         0          4,624.6       ``register_file_vias.rst``
   m4     lane   final            +2.8        0               +2.8         0         0          4,617.1       ``register_file_vias.rst``
   T24    top    final            +3.7        0               +5.0         0         0          8,860.1       ``register_file_vias.rst``
   G1     lane   whole sign-off   +5.8        -               +1.9         -         0          4,648.1       ``register_file_vias.rst``
   D1     top    sign-off drc     -           -               -            -         0          -             ``register_file_vias.rst``
   F9     top    whole sign-off   +4.0        -               +5.0         -         0          8,860.5       ``register_file_vias.rst``
   V1     lane   release bars     +5.8        -               +1.9         -         0          4,648.1       ``register_file_vias.rst``
   D2     top    sign-off drc     -           -               -            -         0          -             ``register_file_vias.rst``
   C11    both   own checks       +1.3        -               +2.4         -         -          -             ``acceptance_reports.rst``
   H2     both   hand-off views   -           -               -            -         -          -             ``acceptance_reports.rst``
   R2     both   CI, final        +2.8/+3.7   0               +2.8/+5.0    0         0          -             ``register_file_vias.rst``
   V2     top    release bars     +4.0        -               +5.0         -         0          8,860.5       ``register_file_vias.rst``
   m5     lane   final, twice     +2.8        0               +2.8         0         0          4,617.1       ``release_1_0.rst``
   T25    top    final, twice     +3.7        0               +5.0         0         0          8,860.1       ``release_1_0.rst``
   H3     both   hand-off views   -           -               -            -         -          -             ``release_1_0.rst``
   G2     lane   whole sign-off   +5.8        -               +1.9         -         0          4,648.1       ``release_1_0.rst``
   F10    top    whole sign-off   +4.0        -               +5.0         -         0          8,860.5       ``release_1_0.rst``
   K1a    both   make signoff     -           -               -            -         -          -             ``release_1_0.rst``
   V3a    lane   release bars     +5.8        -               +1.9         -         0          4,648.1       ``release_1_0.rst``
   K1     both   make signoff     +5.8/+4.0   -               +1.9/+5.0    -         0          -             ``release_1_0.rst``
   K2     both   hand-off views   -           -               -            -         -          -             ``release_1_0.rst``
   V3     lane   release bars     +5.8        -               +1.9         -         0          4,648.1       ``release_1_0.rst``
   V4     top    release bars     +4.0        -               +5.0         -         0          8,860.5       ``release_1_0.rst``
   R4     both   CI, final        +2.8/+3.7   0               +2.8/+5.0    0         0          -             ``release_1_0.rst``
   E1a    ECO    ECO stage        -193.5      -               +1.4         -         0          -             ``eco1.rst``
   E1b    ECO    ECO stage        +3.7        0               +1.5         -         0          8,890.6       ``eco1.rst``
   E1c    ECO    ECO stage        +3.7        0               +1.5         -         0          8,890.6       ``eco1.rst``
   E2     ECO    whole sign-off   +4.0        -               +3.7         -         0          8,890.6       ``eco1.rst``
   C12    ECO    own checks       +1.6 flat   -               +1.3 flat    -         -          -             ``eco1.rst``
   Q1     ECO    equivalence      -           -               -            -         -          -             ``eco1.rst``
   Q2     ECO    equivalence      -           -               -            -         -          -             ``eco1.rst``
   D3     ECO    drc, seed 2      -           -               -            -         0          -             ``eco1.rst``
   R5     all    CI               -           -               -            -         -          -             ``eco1.rst``
   D5     ECO    drc, seed 3      -           -               -            -         0          -             ``eco1.rst``
   D6     ECO    drc, seed 4      -           -               -            -         0          -             ``eco1.rst``
   R6     all    CI               -           -               -            -         -          -             ``eco1.rst``
   D7     ECO    drc, seed 9      -           -               -            -         0          -             ``eco1.rst``
   D8     ECO    drc, seed 11     -           -               -            -         0          -             ``eco1.rst``
   D9     ECO    drc, seed 12     -           -               -            -         0          -             ``eco1.rst``
   R7     all    CI               -           -               -            -         -          -             ``eco1.rst``
   Q3     all    equivalence      -           -               -            -         -          -             ``eco1.rst``
   R8     all    CI               -           -               -            -         -          -             ``eco1.rst``
   K3a    all    make signoff     -           -               -            -         -          -             ``eco1.rst``
   K3     all    make signoff     +5.8/+4.0   -               +1.9/+5.0    -         0          -             ``eco1.rst``
   K4a    all    hand-off views   -           -               -            -         -          -             ``eco1.rst``
   V5     ECO    release bars     +4.0        -               +3.7         -         0          8,890.6       ``eco1.rst``
   K4     all    hand-off views   -           -               -            -         -          -             ``eco1.rst``
   R9     all    CI               -           -               -            -         -          -             ``eco1.rst``
   W1     all    rebuild          -           -               -            -         -          -             ``spare_cells.rst``
   W2     lane   spare stage      +2.9        0               +3.9         -         0          4,692.0       ``spare_cells.rst``
   W3     top    spare place      -           -               -            -         -          -             ``spare_cells.rst``
   W4     lane   sign-off         -           -               -            -         -          -             ``spare_cells.rst``
   W5     both   spare stages     +2.9/+3.7   0               +3.9/+1.4    -         0          -             ``spare_cells.rst``
   W6     lane   sign-off         +5.7        -               +1.9         -         0          4,692.0       ``spare_cells.rst``
   W7a    top    sign-off         -           -               -            -         -          -             ``spare_cells.rst``
   W7     top    sign-off         +4.0        -               +3.7         -         0          8,997.7       ``spare_cells.rst``
   Q4     both   equivalence      -           -               -            -         -          -             ``spare_cells.rst``
   C13    both   own checks       -           -               -            -         -          -             ``spare_cells.rst``
   C14a   both   own checks       +1.8        -               +1.3         -         -          -             ``spare_cells.rst``
   C14b   both   scan checks      -           -               -            -         -          -             ``spare_cells.rst``
   W8     both   hand-off views   -           -               -            -         -          -             ``spare_cells.rst``
   W9     all    hand-off 1.1     -           -               -            -         -          -             ``spare_cells.rst``
   D10    top    drc, seed 2      -           -               -            -         0          -             ``spare_cells.rst``
   D11    top    drc, seed 3      -           -               -            -         0          -             ``spare_cells.rst``
   D12    top    drc coverage     -           -               -            -         -          -             ``spare_cells.rst``
   D13    top    drc, seed 4      -           -               -            -         -          -             ``spare_cells.rst``
   K5     all    make signoff     +5.7/+4.0   -               +1.9/+3.7    -         0          -             ``spare_cells.rst``
   R10    all    CI               -           -               -            -         -          -             ``spare_cells.rst``
   R11    all    CI               -           -               -            -         -          -             ``spare_cells.rst``
   LL1    lane   clock tree       -13.5       -148.1          -0.6         -         -          4,584.3       ``lp_layout.rst``
   LL2    lane   clock tree       -15.0       -614.4          +0.1         -         -          4,578.4       ``lp_layout.rst``
   LL3    lane   global route     -22.9       -998.6          -3.3         3         -          4,586.3       ``lp_layout.rst``
   LL4    lane   global route     -14.3       -172.1          -1.3         1         -          4,602.3       ``lp_layout.rst``
   LL5    lane   global route     -12.8       -72.9           +0.5         2         -          -             ``lp_layout.rst``
   LL6    lane   global route     -25.3       -819.0          +0.2         1         -          -             ``lp_layout.rst``
   LL7    lane   global route     -33.3       -211.9          -3.4         2         -          -             ``lp_layout.rst``
   LL8    lane   spare stage      -4.4        -4.4            +2.9         1         0          4,652.2       ``lp_layout.rst``
   LL9    lane   spare stage      -4.4        -4.4            +2.9         1         0          4,652.2       ``lp_layout.rst``
   LT1    top    spare stage      +3.0        0               +5.0         0         0          8,858.2       ``lp_layout.rst``
   LW1    lane   lever, grt       -           -               -            -         -          -             ``lp_layout.rst``
   LW2    lane   lever, grt       -           -               -            -         -          -             ``lp_layout.rst``
   B2     top    spare plan       -7.7        -8.1            +5.0         0         0          8,690.3       ``lp_repair.rst``
   B3     top    placement        -           -               -            -         -          -             ``lp_repair.rst``
   B4     top    spare stage      -34.2       -837.5          +5.1         0         0          8,834.1       ``lp_repair.rst``
   B5     top    spare stage      +4.6        0               +4.2         0         0          8,844.7       ``lp_repair.rst``
   B6     top    spare stage      +3.1        0               +4.5         0         0          8,795.2       ``lp_repair.rst``
   B8     top    output buffers   +3.1        0               +4.5         0         0          8,795.4       ``lp_repair.rst``
   G8     top    whole sign-off   -           -               -            -         -          -             ``lp_repair.rst``
   G9     top    whole sign-off   +8.6        -               +4.5         -         0          8,799.8       ``lp_repair.rst``
   C5     both   own checks       -0.6 flat   -               +14.4 flat   -         -          -             ``lp_repair.rst``
   H4     both   hand-off views   -           -               -            -         -          -             ``lp_repair.rst``
   M1     lane   mutant probe     -           -               -            -         -          -             ``lp_repair.rst``
   B9     top    swaps, buffers   +3.1        0               +4.5         0         0          8,795.4       ``lp_repair.rst``
   G10    top    whole sign-off   +8.6        -               +4.5         -         0          8,799.8       ``lp_repair.rst``
   C6     both   own checks       +3.1 flat   -               +2.8 flat    -         -          -             ``lp_repair.rst``
   H5     both   hand-off views   -           -               -            -         -          -             ``lp_repair.rst``
   B10    all    clean rebuild    -           -               -            -         -          -             ``lp_static_drop.rst``
   S11    top    ``frozen`` only  -           -               -            -         -          -             ``lp_static_drop.rst``
   S12    lane   ``power`` only   -           -               -            -         -          -             ``lp_static_drop.rst``
   N1     lane   drop estimate    -           -               -            -         -          -             ``lp_static_drop.rst``
   N2     lane   drop estimate    -           -               -            -         -          -             ``lp_static_drop.rst``
   N3     lane   drop estimate    -           -               -            -         -          -             ``lp_static_drop.rst``
   B11    lane   row buffers      +0.7        0               +2.8         -         0          4,652.2       ``lp_static_drop.rst``
   B11    top    flavour swaps    -0.8        -               +5.0         0         0          8,703.1       ``lp_static_drop.rst``
   B12    top    spare stage      +3.1        0               +4.5         0         0          8,795.4       ``lp_static_drop.rst``
   G11    lane   whole sign-off   +4.7        -               +1.9         -         0          4,684.9       ``lp_static_drop.rst``
   G12    top    whole sign-off   +8.6        -               +4.5         -         0          8,799.8       ``lp_static_drop.rst``
   C7     both   own checks       +3.1 flat   -               +3.0 flat    -         -          -             ``lp_static_drop.rst``
   H6     both   hand-off views   -           -               -            -         -          -             ``lp_static_drop.rst``
   =====  =====  ===============  ==========  ==============  ===========  ========  =========  ============  ===============================

L4 stopped at its global route (three overflows), L6 at its detailed route,
T2 at extraction, which refused the shorts. L10 raised the global route's
hold margin from 5 to 10 ps and reached 7.25% of hold cells, so it was
dropped for the delay cells after the detailed route (L11). T4 streamed T3's
database again. L12 and T6 added the clock trunk's spacing rule, the 3 ps
floor after the detailed route and the port buffers that S2 and S3 asked
for. They were also the first runs on the working tree's lane RTL, which
registers ``rst_n`` at the lane's edge (the setup misses from ``rst_n`` in
S1 and S2 are gone in S4). Hold cells stand at 6.07% of the lane's cell
area (L12) and 4.77% of the top's (T6), 5.83% over the block. L13 and T7
buffer every input at placement and raise the post-route hold floor to
5 ps. T8 ran T7's global-route database through the detailed route with
the branch trim, and the final stage, in a scratch folder, and T9 built the
top again with make and matched T8. S8 (lane L13) and S9 (top T9) repeat
S6 and S7 on the final builds with the same figures: the top's subset
passes, and the lane's fails setup on port paths alone. T10 built the top
again after the divider gate's net was renamed, so that the ``axil_aclk``
port and its own net share the name, and matched T9. The timing subset was
not run again on T10. The lane's L13 holds 6.06% of hold
cells and the top's T9 2.89%, 5.47% over the block.

F1 and F2 are whole sign-off runs of commit ``80e88f0`` in a clean checkout,
one after the other, and C1 is ``make checks`` on the same build; C1's
slacks are the flat run's overall figures. F2's DRC count is the markers of
the one rule that stock blocks do not break.

F3 is a whole lane sign-off of a rebuild of commit ``fef78fc`` (flow
figures as m2). x1 and x2 ran in scratch folders on m2's floorplan and were
dropped. m3a, m3b and m3 follow the outline and budget commits; F4 is the
whole lane sign-off of m3 (SIGNOFF PASS) and wrote ``runs/signoff.csv``.
T17 to T19 are the top on the new outline, T19 with the station and
allocator fences; C4 to C7 are the own checks on T17, T18, T19 and the
project build of commit ``8ad15f5`` (equal to T19). C6 and C7 give the flat
run's overall setup at SS and the worse hold at FF of both modes. F3 and
F4 give sign-off's figures and cell area.
F5 is the whole top sign-off of the build of commit ``8ad15f5`` (T19); its
DRC count is the markers of the one judged rule. T20 to T23 rebuilt the top
with the scan link changes, T20 to T22 in a scratch folder; C8 and C9 are the
own checks on T22 and T23.
R1 is ``.ci/run`` on a clean checkout of commit ``7f52853``; its figures are
the flow's final reports of the lane and the top. F6 judged that build's
top, F7 its lane again, F8 its top again with the lanes' power, and C10 and H1 are the own checks and the hand-off
views of the same build.
m4a rebuilt the lane from its floorplan with the supply vias onto the
register files drawn again in the power grid stage, and was dropped; m4 and
T24 are the final stages of commit ``7c75340`` on m3's and T23's routed
databases, with the vias drawn again in the lane's final stage. G1 and F9
are whole sign-off runs of that build (F9 with ``--record``), and D1 is the
top's ``--only drc`` run on it. V1 is the lane's whole sign-off of the same
build with ``--release`` (SIGNOFF PASS). D2 repeats D1 with ``--seed 2``, which
draws other windows. C11 and H2 are ``make checks`` and ``make handoff`` on
that build, and R2 is ``.ci/run`` on a clean checkout of commit ``7c75340``
with an empty home folder; its final DEF files and netlists equal the
project build's byte for byte. V2 is the top's whole sign-off with
``--release`` (SIGNOFF FAIL on the die aspect goal alone).
m5 and T25 are the final stages of commit ``185a879``, each run twice on
m4's and T24's inputs (the stamp removed before the second run), with the
GDS written with zero time stamps; each pair gave byte-identical files. H3
is ``make handoff`` on that build, and G2 and F10 its whole sign-off runs
with ``--record`` (SIGNOFF PASS at both levels).
K1a is ``make signoff`` in a clean checkout of commit ``4dcdeb4``, which
stopped before sign-off, and V3a a lane release run on its build in a
checkout where the locked files could not be compared. K1 is ``make
signoff`` in a clean checkout of commit ``8003b2a`` with an
empty build folder, SIGNOFF PASS at both levels with every own check
passing; K2 is ``make handoff`` on K1's build, and V3 and V4 are the lane's
and the top's whole sign-off runs with ``--release`` on it.
R4 is ``.ci/run`` on a clean checkout of commit ``82c9b60`` with an empty
home folder; it passed in 770 s.
E1a to E1c are the ECO stage of ECO 1 on the 1.0 top's final database
(E1a with the new logic synthesized at the top's period, E1b at 250 ps,
E1c with the new registers' names escaped), each followed by the 1.0
top's final stage. E2 is the whole sign-off of the ECO top with
``--record`` (SIGNOFF PASS), C12 ``make eco-checks`` on it, Q1 and Q2 the
own equivalence of the ECO top with the 1.0 synthesis as guide and with
both resets named (no answer in either), and D3 the ECO top's ``--only
drc`` run with ``--seed 2``. R5 is ``.ci/run`` on a clean checkout of
commit ``d09b444``; it failed at the own equivalence of the ECO top, which
CI no longer runs.
D5 to D9 repeat D3 with seeds 3, 4, 9, 11 and 12. R6 is ``.ci/run`` on a clean
checkout of commit ``ccdf265`` (passed in 1,852 s beside other runs; its
clean build gave the released 1.0 GDS sums and the ECO GDS of the project
build), and R7 the same on commit ``1cacb0f``, whose CI runs the function
checks beside the layout (passed in 1,263 s). Q3 is the own equivalence of
the ECO top, the 1.0 top and the lane on the build of commit ``929d610``,
with the synthesis guide's register names rewritten to the netlists'
(each level equivalent, 34 s in all). R8 is ``.ci/run`` on a clean
checkout of commit ``a69edb0``, which adds that equivalence run to CI, with
an empty home folder (passed in 936 s). K3a and K3 are ``make signoff`` in
a clean checkout of commit ``4b5e240`` with empty build and home folders
(K3a stopped on a full disk; K3 passed in 2 h 47 min; its ECO top gave
setup +4.0 ps and hold +3.7 ps), K4a ``make
handoff`` on K3's build (stopped at the lane views' check), V5 the ECO
top's whole sign-off with ``--release`` on K3's build (SIGNOFF PASS), and
K4 ``make handoff`` with commit ``7bd4b2f`` on K3's build. R9 is ``.ci/run`` on a
clean checkout of commit ``211b386`` with an empty home folder (passed in 979 s).

Runs W1 to W9, Q4, C13, C14a, C14b, D10 to D13 and K5 belong to release
1.2, the spare cells, and are recorded in ``spare_cells.rst``. W1 rebuilt
the released levels on a new machine with their released GDS sums. W2 and
W3 were the first spare stages (W3 stopped on windows inside the top's
fences), W4 the first lane sign-off (stopped on tie nets named like their
tie cells), W5 the spare stages with both fixes, and W6 and W7 the whole
sign-off of the lane and the top with spares with ``--record`` (SIGNOFF
PASS, 29 and 30 passed; W7a, started before the patched bench was built,
was stopped). Q4 is the own equivalence of both levels with spares, C13
the first own checks on them (flat timing stopped on the tied-off spare
flops, the flow gate found no connectivity report), C14a the flat timing
and scan checks after the fixes (the lane's scan count item failed on the
top's pattern) and C14b the scan checks with the lane's own pattern. W8 is
``make handoff`` (the 1.2 set) and W9 ``make handoff-1.1``. D10 and D11 are
the top's drc with seeds 2 and 3 (clean), D12 the count of cluster windows
checked (90 of 110) and D13 the drc with seed 4, stopped. K5 is ``make
signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
``c6e5225`` (exit 0 in 6,268 s, both levels SIGNOFF PASS with the release
bars), and R10 ``.ci/run`` on a clean checkout of commit ``575f973`` with
an empty home folder (passed in 1,659 s, its first 20 minutes beside the
end of K5). R11 is ``.ci/run`` on a clean checkout of commit ``55fdef8``,
alone on the machine, with an empty home folder (passed in 1,595 s).

Runs S1, E1, E2, Q5, W10 to W12, C15, D14, D15, M1, K6 to K8 and R12
belong to release 1.3, ECO 2, and are recorded in ``eco2.rst``. S1 is the
synthesis of the revision 3 RTL, E1 the ECO 2 stage (16 s, 11 nets
rerouted, no path negative) and E2 its GDS and views. Q5 is sign-off's
``equiv`` on the database saved after the rewiring, before routing
(passed). W10, a sign-off run without the function checks, reported
``frozen`` and was then stopped by the out-of-memory killer with two
release runs beside it. W11 is the whole sign-off of the ECO 2 top with
``--record`` (SIGNOFF OPEN, 29 passed, ``frozen`` open on its pending M1
tool item), W12 ``make handoff`` (the 1.3 set) and C15 ``make
eco2-checks`` (all passed). D14 ran the 1.2 top's drc with seed 4 again and
was stopped for memory before it ended; D15 is the ECO 2 top's drc with
seed 4 (clean, the last ECO 2 window), its seed 5 stopped. M1 is ``make
eco2-mutants`` on the listed survivor alone (it survived). K6 is ``make
signoff-1.0 SIGNOFF_FLAGS="--release -j 5"`` in a clean checkout of commit
``76f34e6`` (exit 0 in 6,112 s, lane and 1.0 top SIGNOFF PASS, every own
check passed, the released GDS sums). K7 is ``make signoff-1.1`` the same
way: its first attempt on ``76f34e6`` was stopped for memory, and the
second, on ``5a0b81b``, had the lane SIGNOFF PASS and every own check of
the ECO top passed, but the ECO top's sign-off was stopped by the
out-of-memory killer after 27 checks had passed, before routing, levels,
goals and record; K7b ran those checks on the same build. K8 is the
release run of 1.3 and R12 ``.ci/run`` on a clean checkout of commit
``93705f2``.

LL1 to LL9 and LT1 are the gated-clock lane and top of release 1.4 on the
patched RTL, LL1 to LL7 the variants of the lane's macro branch and port
tree, LL8 the first lane to GDS and views, LL9 the same build in the
renamed flow folders (byte-identical GDS), and LT1 the top on LL9's views.
LW1 and LW2 are standard-cell levers measured in one session on LL9's
global route. Their figures are in the run record.

Runs LR1 to LR13 (RTL), LV0 to LV12 (bench, mutants and equivalence), LA1
to LA9 (power analysis), LF1 to LF3, LFM1, LFM2, LFR1 and LFR2 (release 1.3
findings) belong to release 1.4 and are recorded in ``lp_bench.rst``,
``power.rst``, ``spare_cells.rst`` and ``eco2.rst``. LE1 is the flavour
swap of the routed gated-clock lane (``lp/lane_eco.tsv``), followed by the
spare stage, the views and the top rebuilt on them (LT2: setup +5.9 ps,
hold +5.0 ps in the flow, no overflow, no router violation). G1 to G3 are
the sign-off runs of the gated-clock lane and top and C1 and C2 their own
checks (``lp_signoff.rst``): G2 SIGNOFF OPEN with the lane's mutants
pending, G3 SIGNOFF OPEN on ``levels`` alone. K9 is ``make signoff-1.1``
with the release bars in a clean checkout of commit ``7c765dc`` (exit 0 in
7,225 s, both levels SIGNOFF PASS, the released GDS sums). R13 is
``.ci/run`` on a clean checkout of commit ``b15a0bd`` (passed in 3,425 s,
beside G3 and a DRC run). RL1 is the release run of 1.4 on commit ``4b9ce95``: every level built
with the released GDS sums and the 1.4 sums of the project build, the lane
SIGNOFF FAIL on its pending mutant item alone, the top SIGNOFF FAIL on
``levels`` alone (30 passed), the own checks as in C2, exit 2 in 8,521 s. B2 to B6 are the layouts of
the repaired gated-clock top (``lp_repair.rst``): B2 failed the spare plan
with 71 cells out of reach, B3 placement on hard channel blockages, B4 was
synthesized without a clock, B5 and B6 closed, and B6 is signed off. S2
(``--only exceptions,constrained,sdc,crossings`` on B5) and S3 (``--only
gatesim`` on B6) are sign-off subsets. G4 and G6 are sign-off runs of the
gated-clock lane on the repaired RTL (SIGNOFF OPEN, mutants pending), G5 a
run of the repaired top stopped after ``gatesim`` failed, and G7 the
repaired top's run (SIGNOFF FAIL on ``electrical``, ``port_buffers``, with
``levels`` open). R15 is ``.ci/run`` on a clean checkout of commit
``ebd21dd`` (passed in 3,161 s, beside G6 and G7). B8 is the scripted
ECO that buffers the top's logic-driven outputs on B6, followed by the
spare stage. G8 was stopped after its ``electrical`` check failed on the
stale pending row alone, and G9 signed off B8 (SIGNOFF OPEN, ``levels`` open through the
lane). C5
is ``make -k lp-checks`` on B8 (C4 ran while G8 held the sign-off folder
and is not counted), H4 the hand-off of both levels, and M1 a probe bench
of the lane for its mutant survivors, kept out of the tree. R16 is
``.ci/run`` on a clean checkout of commit ``7d3049b`` (passed in 3,347 s,
beside G9). B9 adds flavour swaps on the path to ``wr2_addr[36]``, which
missed the block's flat timing by 0.6 ps in C5, ahead of the output
buffers. G10, on commit ``970f3e7``, is the repaired top's run of record
(SIGNOFF OPEN, ``levels`` open through the lane), C6 the own checks on B9
and H5 its hand-off. R18 is ``.ci/run`` on a clean checkout of commit
``970f3e7`` (passed in 3,623 s, beside G10); R17 on the document commit
before it was stopped for R18. R20 is ``.ci/run`` on a clean checkout of
the document commit ``910ae69``, the first with the machine to itself
(passed in 2,930 s).
B10 rebuilt every level from committed files on a new machine, with all
eight GDS sums as released. S11 and S12 are sign-off subsets: ``frozen`` on
the ECO 2 top, run to try its tool item again (unchanged), and ``power`` on
the B10 lane, whose per-instance power the static drop estimates N1 to N3
read on copies of the lane's DEF with its macro branch's row buffers moved.
B11 is the row buffer stage on the routed lane (``flow/row_buffers_eco.tcl``)
with its spare stage; its top, laid out against the changed lane views,
stopped at the flavour-swap plan and was not used. B12 lays the top out
against the lane's views from before the stage and gives B10's top DEF.
G11 and G12 sign off the B11 lane and the B12 top, C7 is ``make -k
lp-checks`` on them and H6 their hand-off. R21 is ``.ci/run`` on a clean
checkout of commit ``147aee1`` (passed in 3,450 s, beside G12), and R22 on
commit ``efd3e79``, whose CI awaits the function runs at the end (passed in 3,213 s, beside
C7 and H6 for its first 25 minutes).

