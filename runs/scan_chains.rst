======================================================
Run record: scan chain balance and order by clock gate
======================================================

Runs K1 to K5. The first full pass stitched each level's own scan flops into
four chains by location alone, and a lane chain reached the top's ports
through the lane and the two ``u_scan_pipe`` link registers only. On the
present netlists the top's 14,203 own scan flops made four chains of 3,550
and 3,551 flops, against 1,941 and 1,942 for the 32 lane chains, and the
longest chain sets the load time. The order by location also crossed from
one clock gate's flops to another's at most hops, and hold repair pads such
hops far more often than hops under one gate.

1 Fix
=====

Each lane chain now takes a share of the top's flops nearest the lane,
between the lane's ``scan_out`` pin and its ``u_scan_pipe_out`` register.
The share is sized from the lane's stitch record so that every chain comes
near the mean length of all 36, and rounded down to an even count so that
the chain keeps its parity and needs no inverter. Within each half band the
order is now nearest neighbour, with a flop under another clock gate counted
20 um farther away than it is.

The stitch of the placement stage reports the shares and the top's own
chains (K5):

.. code-block:: text

   scan_stitch: 14203 scan flops under 93 clock domains
   scan_stitch: chains of about 2121 flops, 180 178 178 178 top flops behind each lane's chains 0 to 3
   scan_stitch: chain 33, 2123 flops, 113 clock domain changes, 5763 um between flops, ...

2 Runs
======

K2 and K3 ran the lane's placement and clock tree stages from one floorplan
with the previous stitch and with the new one, and K4 and K5 did the same
for the top on one set of lane views. The four runs used the same flow
scripts apart from the stitch, four threads each, in a scratch folder. K5
gave the same stage figures as the main build of the same scripts (688 hold
cells, setup WNS -105.7 ps at SS).

K1 is the scan check (``check-scan`` and ``self-test-scan``) on a copy of
that main build at the clock tree stage (``CHECK_STAGE=4_cts``). Its top
stopped at the global route with one overflow, in the spine near
y = 380 um, so neither level has a final netlist of this stitch to check.
The chains do not change after placement. Every chain shifted its 256 bits
through, and every self-test missed as it must:

.. code-block:: text

   PASS  scan_shift   plc_top/chain_33        256 of 256 bits after 2123 flops, inverted 0
   PASS  scan_shift   plc_top/scan_en_timing  2 changes, 0 timing violations
   note  scan_chains  plc_top: chains of 2120 to 2123 flops, 1031 hold cells on the shift paths
   FAIL  scan_shift   plc_lane/chain_2        132 of 256 bits after 1940 flops, inverted 0; the outputs fit 1939 flops, inverted 1
   FAIL  scan_shift   plc_top/chain_5         121 of 256 bits after 2120 flops, inverted 0; the outputs fit 2119 flops, inverted 1
   ERROR: checks/scan_tb.sv:89: scan_en changed 345 ps after a clock edge, less than the 650 ps it needs
   ERROR: checks/scan_tb.sv:79: scan_en changed 690 ps before this clock edge, less than the 4530 ps it needs

The lane's break first stopped with an error, because the flop chosen
(``reset_n$_DFF_P_``) is written as an escaped name, which the script did
not look for. The script now finds both spellings.

3 Before and after
==================

The chain lengths at the top's ports are given below, from the stitch of
each run and the trace of its netlist. The lane's own chains hold 1,939 and
1,940 flops in both lane runs.

.. table:: Chain lengths at the top's ports (flops)

   ===================  ==============  ==============
   Chains               K4              K5
   ===================  ==============  ==============
   Lane chains (32)     1,941 to 1,942  2,120 to 2,121
   Top chains (4)       3,550 to 3,551  2,122 to 2,123
   Full load, 100 MHz   35.5 us         21.2 us
   ===================  ==============  ==============

The shift paths were counted in the netlists of the clock tree stage. A hop
joins two scan flops of one chain, and a padded hop holds at least one hold
cell. The top's figures count its own flops and ports only, not the lanes'.

.. table:: Shift paths and hold repair at the clock tree stage

   =====  =====  ========  ===========  =============  ===============  ==================  ===========  ===========
   Run    Level  Stitch    Shift-path   Hops across    Hops under one   All hold cells      Setup WNS    Setup TNS
                           hold cells   gates          gate             (of cell area)      SS (ps)      SS (ps)
                                        (padded)       (padded)
   =====  =====  ========  ===========  =============  ===============  ==================  ===========  ===========
   K2     lane   previous  468          5,946 (438)    1,809 (2)        1,551 (2.82%)       -34.7        -470.6
   K3     lane   new       104          504 (73)       7,251 (1)        1,574 (2.91%)       -38.9        -4,091.5
   K4     top    previous  1,047        7,153 (1,014)  7,046 (13)       1,504 (1.20%)       -94.1        -4,312.5
   K5     top    new       143          506 (112)      13,661 (15)      688 (0.58%)         -105.7       -1,721.4
   =====  =====  ========  ===========  =============  ===============  ==================  ===========  ===========

Hold at FF ended between -0.1 and +0.4 ps in all four runs. At the top the new
order removed 904 shift-path hold cells and 816 hold cells in all. In the
lane it removed 364 from the shift paths, but the functional paths took
387 more, so the lane's total rose by 23 and its setup TNS at SS grew from
-470.6 to -4,091.5 ps. The two lane runs differ in placement as well as in
the chains, and these runs do not separate the two causes. The hop counts
come from a one-off trace of the netlists, which is not part of the checks.

4 Not run
=========

No run went past the clock tree stage with the new stitch, so the hold cells
and timing after routing, the flat timing of mode ``shift`` and sign-off are
not measured for it. The main build's top still fails its global route by
one overflow, which these runs did not examine. The scan check ran on the
clock tree stage only.

5 Later change
==============

The shares described in section 1 moved the output link register's D
input onto the share's last flop, which changed that register's next state
in function mode, and sign-off's equivalence check failed on all 32 link
registers (run F5). The output link registers are now scan flops, the
shares run into their SI pins and come from the flops nearest them; the
chain lengths stay as above. The record of the outline and output-budget
closure gives the runs (T20 to T23, C8, C9).
