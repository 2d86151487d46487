=========================================================
Run record: early clock sinks on the lane's register tree
=========================================================

Runs L2, L5, L6 and L8 (lane clock tree stage). The register files' clock
pins (and, from L5, the input capture flops) are taken off the clock net
before the tree is built and brought back ahead of the other flops.

1 Branches hung on tree nets
============================

In L2 each register file got a buffer driven from the tree net whose
arrival came nearest to its goal. The first try also allowed the clock
port's net and the root buffer's net, and long wires from there loaded the
root: the flops' mean moved from 244 ps to 314 ps while their goal stayed
where it was measured. Leaving out those two nets and hanging in two passes
put the register files 62 ps ahead (190 ps against 252 ps).

In L5 and L6 the 224 input capture flops were added in 58 clusters on tree
nets. The added wires loaded the taps unevenly and spread the flops over
52 to 56 ps at SS:

.. code-block:: text

   register clock SS                244.6     264.9     297.0 ps (min mean max)

2 Trees of their own
====================

From L8 each kind of early sink gets a small tree from the tree builder,
whose root buffer is fed from the register tree's root net (or the port's
net ahead of it) and set to its lead by delay buffers and its own size.
That adds one load beside the root buffer and leaves the register tree's
balance alone.

.. table:: Before and after (SS, clock tree stage)

   =====  ======================================  ============  ============  =============
   Run    Change                                  Flops (ps)    Early flops   Register files
   =====  ======================================  ============  ============  =============
   L2     register files on tree nets             238-265       (none)        184-201
   L6     input flops in clusters on tree nets    245-297       185-234       191-219
   L8     trees of their own                      237-257       199-202       184-193
   =====  ======================================  ============  ============  =============

The tree builder's own figure for the register tree in L8 was 226.9 to
241.8 ps (skew 14.9 ps), and sign-off later read 25.7 ps of skew over the
lane's registers.
