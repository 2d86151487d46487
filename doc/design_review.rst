==================================
NOUAKCHOTT-PLC Design Review Table
==================================

The plan was reviewed against the requirements by reading concrete cases
through it: ordinary operation, limits and mode changes, and the budgets. A
second reading of the plan added cases S1 to S6. Each finding below was
checked against the plan, and the plan was changed where the last but one
column says so. The last column names the testbench run or the flow step
that covers the finding.

1 Findings
==========

The findings are listed with their severity, the fix taken and the test or
run that covers them.

.. table:: Review findings

   ====  ===========================================  ========  ==========================================  ==============================
   ID    Failing case                                 Severity  Fix                                         Covered by
   ====  ===========================================  ========  ==========================================  ==============================
   R1    Both resets rise together. The AXI4-Lite     high      AXI4-Lite reset synchroniser of             bench ``reset_axil``; four-state
         synchroniser never sees the reset because                asynchronously cleared flops, asserted      reset simulation
         the core reset stops its clock, so                       from either input, released two
         ``axil_bvalid`` and ``axil_irq`` start                   ``axil_clk`` edges after both are high;
         unknown.                                                 AXI4-Lite outputs held low meanwhile
   R2    Strip triangles P and P+1 hit one tile       high      each field forwarded into the stage that    bench ``gaps``; lane
         back to back; P+1 encodes against stale                  uses it, plus write-back history            assertions
         state and its merge overwrites P's bits.                 registers in the forwarding compare
   R3    Tiles (0,0) and (4,0) of one lane share a    high      entries tagged with the filling tile,       model tests; bench ``gaps``
         pair; a shared dictionary makes one list                 hits only on the tile's own entries,
         undecodable alone.                                       literals carry their slot
   R4    The pool is one chunk short; the lane        high      overflow link code, tile marked and its     bench ``overflow``
         stalls for good and only ``rst_n``                       records dropped and counted until CLEAR
         recovers.
   R5    A chunk prefetched in frame 1 is handed      high      CLEAR empties every lane's pool and         bench ``frames``
         out again in frame 2.                                    restarts the allocator; answers carry a
                                                                  frame tag
   R6    A 3-cycle core reset leaves the top with     medium    core reset stretched to at least 16         bench ``reset_core``  
         more credits than FIFO entries.                          cycles; credit counters, arbiter and
                                                                  allocator leave reset with the farthest
                                                                  lane
   R7    A code completes the word before a link      medium    the merge stage holds for extra pushes;     bench ``chunks``
         slot; two pushes are due in one cycle.                   the input FIFO absorbs the stall
   R8    Boundary and macro hold padding exceeds 7%   high      a station at every row, macro clock pins    own hold-cell count after each
         of cell area.                                            on an earlier branch, HB delay cells        hold repair; flat hold at SS
                                                                  allowed, a narrow lane boundary             and FF
   R9    Four deep macro columns cannot escape        medium    no macro pin edge faces another macro;      lane trial global route with
         their pins.                                              macros along the lane's north and south     no overflow
                                                                  edges
   R10   The spine carries far more than 1,000        medium    records broadcast once per window,          top global route with no
         signals.                                                 counters in the top, a 60 um spine, word    overflow; Floorplan chapter
                                                                  buses allowed on M7 over the lanes
   R11   Eight records per cycle needs whole          medium    a workload with a strip phase and a         bench ``workload`` figures
         windows, and collides with the write                     long-code phase, each with its goal
         ports' rate.
   R12   ``wrN_ready`` reaches the arbiter in the     medium    two-entry skid buffer at each write port    slow-corner timing of
         same cycle through a 106-bit mux.                                                                    ``wrN_ready``; bench
                                                                                                              ``random``
   S1    A first record with ID 0x12345678 and        high      a record code may be longer than 64 bits    bench ``chunks`` and
         vertices 0, 0x55555555 and 0xAAAAAAAA                    (up to 141); the merge stage appends it     ``workload`` (long codes)
         cannot fit one 64-bit code.                              as two or three pieces in successive
                                                                  cycles under the same hold rules
   S2    A lane cannot tell an exhausted pool from    high      every request is answered by a grant or a   bench ``overflow``
         a late grant, so it hangs or truncates                   denial; a lane overflows only after a
         lists while chunks remain.                               denial with nothing outstanding
   S3    FLUSH then CLEAR written at once; the        high      CLEAR waits until every lane is idle,       bench ``frames``
         allocator restarts while a lane still                    every request answered and every word
         flushes, and an old word overwrites a new                written, then copies the configuration
         one at another port.                                     and restarts the allocator
   S4    The dictionary survives CLEAR; frame 1       high      CLEAR invalidates every dictionary entry    bench ``frames``
         refers to a slot that only frame 0 filled.               and resets the fill pointer
   S5    A core reset alone leaves the AXI4-Lite      medium    output ``axil_aresetn`` carries the         bench ``reset_core``  
         master waiting for a response the block                  combined reset to the master and is
         forgot, and the AXI4-Lite reset ends                     released only after the core reset
         before the stretched core reset.                         sequence has ended
   S6    Port budgets counted from the ``clk`` port   medium    budgets count from the mean clock arrival   sign-off timing; Integration
         edge miss by about 350 ps with 550 ps of                 at the registers; the binner and L2 must    Notes, section 3
         insertion.                                               get a clock of matching latency, stated
                                                                  as an integration condition
   ====  ===========================================  ========  ==========================================  ==============================

2 Changes to the plan
=====================

Three changes to the plan followed from the findings or from writing the
interface, and were read against the same cases.

.. table:: Plan changes

   ======================================================  ===================================================
   Change                                                  Reason
   ======================================================  ===================================================
   The tile state holds no run count.                      The run code is one bit that repeats the strip and
                                                           the ID sequence, so no count is kept.
   Output ``axil_aresetn`` added.                          Finding S5.
   A lane port ``chunk_deny`` and ``stat_drop`` added.     Findings S2 and R4: denials and dropped records
                                                           must reach the lane and the counters.
   ======================================================  ===================================================

3 Findings of the first full pass
=================================

The review of the first full pass raised these findings. Each has its test or run.

.. table:: Findings of the first full pass

   ====  ============================================  ========  ============================================  ==============================
   ID    Finding                                       Severity  Action                                        Evidence
   ====  ============================================  ========  ============================================  ==============================
   P1    Register files' rdata undefined after a       high      models drive X on rdata after an edge         four-state bench runs (commit
         cycle without a read; the read stage relied             without read; read stage keeps its own copy   80c6ac9)
         on it                                                   of the row
   P2    Farthest-lane latency derived, not observed   medium    probe wrapper measures u_lane_4's input       bench latency FIGURE, probe
                                                                 register from the binner transfer             run
   P3    Bench compared lists with the model's own     high      every written list decoded and compared with  bench, planted encoder fault
         encoder                                                 the records sent; overflow decodes to a       seen to fail
                                                                 prefix
   P4    Mutant survivors lane 2, 5, 17, 104 and top   medium    lane-alone bench as extra bench; equivalence  sign-off mutants; Testbench
         6, 21                                                   runs per survivor                             notes section 7
   P5    scan_en multicycle in the flow had no proof   medium    scan_en window asserted in the scan           check-scan item
                                                                 simulation and stated in the Integration      scan_en_timing, self-test
                                                                 Notes section 7.2
   P6    CI did not fail on an unconnected supply or   medium    flow gate reads the final stage's             flow-gate self-test on broken
         an unrouted net                                         connectivity report                           copies
   P7    Top chains 3,551 flops against 1,883 a lane   medium    lane chains take an even share of top flops;  check-scan run K1; scan chains
                                                                 all chains 2,120 to 2,123                     run record
   P8    Make target named after an equivalence tool   low       target renamed equivalence                    make equivalence
   P9    Boundary hold cells 10.84% and lane setup     high      inputs credited with the driving flop's fast  runs m2, T16, m3; lane setup
         -95.7 ps                                                clock-to-output (-90 ps); one hold-cell       closed in F4
                                                                 definition
   P10   Flow and sign-off counted the lane's output   high      flow counts output budgets from the           runs F3, S10, F4
         budgets from different reference arrivals               reference's late arrival at SS and early at
                                                                 FF, as sign-off does
   P11   Lane and top dies over the outline goals      high      lane core narrowed to 116.64 x 102.87 um      runs F3, F4, F5
         (12,177 and 173,416 um2)
   P12   Balanced stitch changed the output link       high      output links made scan flops; shares enter    runs F5, F6; own equivalence
         registers' D input in function mode                     at SI                                         run had removed scan_out
   P13   Return registers and allocator placed far     medium    row station fence takes the return            flat check runs C4 to C7
         from their lanes; lane budgets missed by up             registers; allocator fenced at the north end
         to 38 ps
   ====  ============================================  ========  ============================================  ==============================

4 ECO 1 findings
================

ECO 1 adds the stall counter to the 1.0 top's layout (Interface
Specification, section 5.1). Its plan was read for the same three kinds of
failure, and five cases changed it. The sixth, that a rebuilt GDS would
carry a new date and SHA-256, needed no change, because the GDS is written
with zero time stamps. The table gives each case with the test or run that
covers it.

.. table:: ECO 1 findings

   ====  ============================================  ========  ============================================  ==============================
   ID    Failing case                                  Severity  Fix                                           Covered by
   ====  ============================================  ========  ============================================  ==============================
   E1    New flops hang on the nearest leaf buffer,    high      a new leaf buffer on the ungated ``clk``      ECO clock trace (every new
         which may carry ``axil_clk`` or a gated                 tree beside the counters' own leaf; each new  clock pin to the ``clk`` port);
         branch, so a 10-cycle stall reads 5; extra              clock pin traced to the ``clk`` port through  ECO report of every endpoint
         sinks on a 1.0 leaf delay its flops                     buffers only; slack of every endpoint         whose slack moved; flat timing
                                                                 compared before and after                     and clock report of the ECO
                                                                                                               top; bench ``stalls``
   E2    Copying the whole read mux and its hold       medium    1.0 cells kept; the counter is ORed in at     sign-off ``frozen`` and the
         buffers exceeds the cell goal and reopens               the read mux's output and the ID's version    ``cells_added`` goal
         every register's read path                              bits are patched there too, since synthesis
                                                                 left no tie cells for them
   E3    The 1.0 top is filled, so new cells find no   medium    fillers lifted only in the ECO region,        sign-off ``frozen`` placement;
         free site with every other cell locked                  the covered ones left out and the rest put    drc runs whose windows cover
                                                                 back after the route                          the region
   E4    The stall condition holds during and after    medium    increment register cleared with the counter;  bench ``reset_core`` with
         a core reset while ``bin_valid`` is held,               no cycle of the port's reset counted; first   ``bin_valid`` held and a read
         so the first read after it is undefined                 cycle counted after a reset and a CLEAR       in the first cycle after the
                                                                 stated in the specification                   reset; bench ``stalls``
   E5    The plan listed the counters among the        low       the specification's rule holds for every      bench ``reset_axil``, every
         AXI4-Lite registers, which an AXI4-Lite                 counter, ``CNT_STALLS`` included              counter read after an AXI4-
         reset clears                                                                                          Lite reset alone
   ====  ============================================  ========  ============================================  ==============================

5 Spare cell findings
=====================

Release 1.2 adds spare clusters to both levels (Integration Notes, section
10). Its plan was read against the released floorplans, and two cases
changed it. The third is a cost, kept with its handling. The table gives
each case with the check or run that covers it.

.. table:: Spare cell findings

   ====  ============================================  ========  ============================================  ==============================
   ID    Failing case                                  Severity  Fix                                           Covered by
   ====  ============================================  ========  ============================================  ==============================
   SP1   With no cluster in the lane's channels, no    high      clusters in the channels between register     spare distance check of the
         cluster lies above the logic band (y = 65.9             files as well as in the band, clear of the    lane with spares, which every
         um), while channel logic reaches the north              pin strips; grid and count derived in the     lane instance of the top is
         register files' pin edges (y = 98.6 um), so             Integration Notes                             (worst 28.6 um)
         the address and write logic has no spare in
         reach
   SP2   Allowing only ``spare_*`` flops off the scan  low       the spare flops join the flops allowed off    scan chain check and shift
         chains fails the top on its two AXI4-Lite               the chains, with the synchronizer's two       simulation of the top with
         reset synchronizer flops, which have an                 flops, each pattern matched and counted       spares, with its list of
         asynchronous clear and no scan twin                                                                   flops off the chains
   SP3   The top's DRC samples a fifth of its          low       the lane's full DRC covers a cluster in       the top's DRC runs with
         windows, weighted by wiring, so clusters                every lane; the top runs further seeds and    further seeds and the count
         along the spine are seldom drawn                        counts the cluster windows that some run      of cluster windows checked
                                                                 checked, the rest listed as unchecked
   ====  ============================================  ========  ============================================  ==============================

6 ECO 2 findings
================

ECO 2 adds ``STATUS.STALLED`` and version 3 in the metal layers of the 1.2
top (Integration Notes, section 11). Its plan was read against the
Interface Specification, the spare cells of release 1.2, the ECO 1 logic
and the sign-off configurations of 1.1 and 1.2, and all five cases changed
it. The table gives each case with the test or run that shows it.

.. table:: ECO 2 findings

   ====  ============================================  ========  ============================================  ==============================
   ID    Failing case                                  Severity  Fix                                           Test or run
   ====  ============================================  ========  ============================================  ==============================
   MO1   Reads are accepted on every second ``clk``    high      ``STALLED`` is the OR of the stall flag and   bench test ``stalled``: stalls
         edge, so a flag of one ``clk`` cycle sees               its D net, so it covers both ``clk`` cycles   on every other cycle read at
         one parity of cycles and misses a stall on              of the ``axil_clk`` cycle that ends at the    both phases; mutants
         every other cycle                                       accepting edge (specification, 5.2)           ``flag_register_only`` and
                                                                                                               ``flag_next_only`` caught
   MO2   A term without the read's acceptance flips    medium    the stall term enters through the gate's      bench test ``stalled``:
         ``axil_rdata[5]`` while a held read waits               ``ID`` term, which the read acceptance        back-to-back reads behind
         and a later address selects ``STATUS``                  gates (``eco1_net078``); sign-off's           held responses with random
                                                                 ``equiv`` on the rewired database before      ``rready``; ``equiv`` of run Q5;
                                                                 routing
                                                                                                               mutant
                                                                                                               ``bit5_loaded_unaccepted``
   MO3   Each spare stage adds 20 to 35 ps to a read   medium    budgets from the 1.2 slack of each D pin;     stage run E1 (rewired and
         data pin that ECO 1 left with little slack,             the late address inputs meet one NAND2 in     routed slack of the changed
         and a metal-only change cannot resize                   place of an inverter, the register-driven     pins); sign-off ``slack`` of
                                                                 inputs the OAI22; bit 4 loses a stage         the ECO 2 top
   MO4   A cluster that gives a cell leaves the cells  medium    the spare distance check judges each role,    spare distance check of the
         it served without a complete cluster within             the complete-cluster reach stays a figure;    ECO 2 top and its role
         30 um, so the check fails or is relaxed                 roles held twice are used (OAI22, NAND2)      self-test
   MO5   ``frozen`` without ``logic`` and M1 passes    low       ``logic`` kept with only the two read-data    ``frozen`` of the ECO 2 top
         an unplanned rewire or an M1 patch                      registers excepted, M1 with M8, V8 and M9     (logic passes); the M1 item
                                                                 kept                                          is pending as a tool item and
                                                                                                               the metal-only check stands
                                                                                                               in for it
   ====  ============================================  ========  ============================================  ==============================

7 Power recovery findings
=========================

Release 1.4 gates every register-file clock of the lane by its access and is
built anew on the 1.3 floorplans. Its plan was read against the register
files' Liberty views, the kit's clock-gate tables at SS and the 1.3 lane, and
all four cases changed it. The table gives each case with the test or run
that shows it.

.. table:: Power recovery findings

   ====  ============================================  ========  ============================================  ==============================
   ID    Failing case                                  Severity  Fix                                           Test or run
   ====  ============================================  ========  ============================================  ==============================
   PW1   The access enables carry ``advance``, which   high      the gates' enables come from registers: a     gate enable setup at SS: +0.4
         arrives late in the cycle and would meet the            read from the issue stage's valid, operation  ps after placement, +36.2 ps
         gate's enable setup at a clock pin ahead of             and bank bit, less the forwarded records      after routing (LL9); sign-off
         the early macro pin                                     (from the tile registers of the five stages   ``slack`` of the lane (G2);
                                                                 ahead); a write from the write-back valid     locked bench on the patched
                                                                 and bank bit; the word queue from its         RTL, figures equal to
                                                                 registered push and pop; ``advance`` stays    revision 3 (LV1); mutants on
                                                                 on ``ren_in`` and ``wen_in``                  the gating (LV2, LV6)
   PW2   ``ICGx1`` into one register-file clock pin    high      one ``ICGx4`` for each clock pin, fixed       transition at the pins 76.8
         exceeds the pin's 227 ps transition at SS,              beside it before placement, hung on a         ps at SS, worst input hold
         and a gate behind the early branch would                hand-built early branch that brings the       +14.3 ps at FF, 1,369 hold
         cost the register files their 60 ps lead                macro pins to 1.3's arrival                   cells against 1,367 (LL9);
                                                                                                               sign-off ``electrical`` and
                                                                                                               ``slack`` (G2)
   PW3   With gated clocks a register file's Liberty   medium    static drop also estimated with each          ``check-ir-estimate`` of both
         power can fall below the specification's                register file at 2.0 and 1.2 mW at both       1.4 levels and their
         2.0 mW, so sign-off's drop is no longer the             levels, as a pass-or-fail own check; the      self-tests, which fail at
         conservative figure                                     lane's macro-branch row buffers stand under   raised macro power; C7: lane
                                                                 a core strap pair                             0.766%, top 1.161% (C2:
                                                                                                               lane 1.029%, fails)
   PW4   A goal 30% below 1.3 was within reach of a    medium    goals 40% below 1.3 (52.2 and 430.2 mW);      ``power_mw`` of both 1.4
         lane busy on every cycle, and left the top              standard-cell power reported at each level    sign-off runs (G2 31.9 mW,
         little for its own cells                                with an aim of 10% below 1.3                  G3 275.8 mW) and the Power
                                                                                                               Analysis of Release 1.3,
                                                                                                               sections 9 and 10
   ====  ============================================  ========  ============================================  ==============================
