=================================================
NOUAKCHOTT-PLC Top-Level Microarchitecture
=================================================

``plc_top`` holds everything of the block except the lanes. It takes
primitives from the binner, expands them into windows of tiles, carries one
record payload per window up the spine to the lanes, collects their finished
words at the north end and drives them onto the four write ports. It also
holds the chunk allocator, the AXI4-Lite registers, the clock divider and the
reset sequencing. Ports, registers and formats are those of the Interface
Specification. This chapter gives the structure and every cycle count that
verification needs, for ``LANES`` = 8 unless a section says otherwise.

1 Blocks
========

The top is built from the modules below. The third column gives where each
one is placed along the spine.

.. table:: Top-level modules

   ======================  =========================================  ============
   Module                  Function                                   Place
   ======================  =========================================  ============
   ``plc_expander``        binner input buffer, window walk, root     south end
   ``plc_rec_credits``     record credit counter for each lane        south end
   ``plc_record_station``  record register of rows 1, 2 and 3         each row
   ``plc_word_path``       one lane's word bus to the north end       spine
   ``plc_word_buffer``     word buffer for each lane                  north end
   ``plc_write_arbiter``   lanes to write ports                       north end
   ``plc_write_port``      output register and spares of a port       north end
   ``plc_chunk_alloc``     chunk allocator                            north end
   ``plc_cmd_ctrl``        CLEAR and FLUSH sequencing, status bits    south end
   ``plc_counters``        ``CNT_*`` counters                         south end
   ``plc_axil_regs``       AXI4-Lite slave and registers              south end
   ``plc_core_reset``      core reset synchroniser and pipeline       south end
   ``plc_pipe``            plain register pipeline                    spine
   ``plc_gated_reg``       clock-gated register group                 spine
   ======================  =========================================  ============

The lanes are instantiated by name, ``u_lane_0`` to ``u_lane_7``, directly in
``plc_top`` and outside any generate block, because synthesis prefixes an
instance inside a generate block with the block's name. Lane i sits in row
i / 2, on the west side when i is even. With ``LANES`` below 8 the lanes from
``LANES`` upwards are held in reset with constant inputs and unread outputs,
so synthesis removes them and the remaining lanes keep their names.

2 Record path
=============

2.1 Input buffer
----------------

The binner port feeds a two-entry buffer, a head register that the expander
works on and a spare register behind it. A primitive lands in the head if the
head is free in that cycle and in the spare otherwise, so the edge of the
transfer is the edge at which the primitive enters the input register.
``bin_ready`` is a register. It is set for the next cycle when a frame is
open, ``CTRL.ENABLE`` is 1, no command is waiting or in progress and at most
one of the two entries will be full. A stream of primitives of one window
each is therefore taken at one per cycle.

Each rectangle corner is stored as a window index and a position inside the
window (x / A and x mod A), together with compare results of the first
window index against the last. The window walk then steps by whole windows
and never divides. For ``LANES`` = 8 the division by A = 4 and B = 2 is wiring.

2.2 Window expansion
--------------------

The expander issues one window a cycle, in the order of Interface
Specification section 4.2. For each lane it finds the lane's tile in the
window. A lane whose column lies left of the rectangle's start position takes
its tile from the next window index, which keeps every window's tiles inside
the A x B step. A tile is issued when it lies in the rectangle and in the
grid. A tile in the rectangle but outside the grid is counted in
``CNT_CLIPPED`` and issues nothing. Windows outside the grid are still walked,
one cycle each, so a primitive always takes ceil(W / A) x ceil(H / B) cycles.
A primitive with an empty rectangle takes one cycle and issues nothing.

A window is issued only when every lane that it touches holds a record
credit. Otherwise the window waits and nothing is issued in that cycle.
Issued records go into the spine root register as one 128-bit payload
(primitive ID and three vertices), the operation, and a valid bit and local
tile index for each lane.

2.3 Spine and latency
---------------------

The spine is a chain of registers without stall. Each row's lanes take their
``rec_`` inputs straight from that row's register. The table below counts
clock edges from the edge of the binner transfer (edge 0).

.. table:: Record path stages

   ====  ==========================================  ===================================
   Edge  Register loaded                             Feeds
   ====  ==========================================  ===================================
   0     input buffer (transfer)                     expander
   1     spine root register                         row 0 lanes, station of row 1
   2     station of row 1                            row 1 lanes, station of row 2
   3     station of row 2                            row 2 lanes, station of row 3
   4     station of row 3                            row 3 lanes
   ====  ==========================================  ===================================

A lane's input register captures the record one edge after its row's
register, which gives the latencies below for a record without contention.
These figures were measured in a smoke simulation of the top with every lane.

.. table:: Binner transfer to lane input register

   =====  ========  ======================
   Row    Lanes     Latency (clock edges)
   =====  ========  ======================
   0      0, 1      2
   1      2, 3      3
   2      4, 5      4
   3      6, 7      5
   =====  ========  ======================

The farthest lane therefore sees a record 5 cycles after the transfer,
within the limit of 7. A window held for credits, or a primitive behind
another in the buffer, adds the cycles that it waits.

The station payload registers are clock-gated and load only when the
incoming stage holds a valid record. The root register loads its payload
every cycle and qualifies only its valid bits, which keeps the credit check
off the wide enable.

3 Returns to the south end
==========================

Each lane's ``rec_credit``, ``stat_busy``, ``stat_flush_done``,
``stat_overflow`` and ``stat_drop`` are captured at the lane's row and moved
down one row a cycle. A signal that leaves a lane of row r at edge t reaches
the south end logic at edge t + r + 1, and the credit counter takes it at edge
t + r + 2. All five signals of a lane travel together, so their relative
timing at the south end is that at the lane's port.

The north end sends its own state down to the south end in the same way: an
idle flag (no word in a buffer or write port, no chunk request waiting), the
number of words transferred on the write ports in the cycle before, grants
and the first denial. The idle flag also covers words between the arbiter's
choice and the port. These are registered at the north end and reach the
south end 4 edges later.

4 Word path
===========

4.1 Lane to write port
----------------------

A lane's ``word_`` bus is captured at its row, then moved up one row a cycle
to the north end, where it is written into the lane's word buffer. The
arbiter chooses from the buffer heads and registers its choice, and the
chosen words move into the write ports in the next cycle. The port's output
register drives ``wrN_valid``, ``wrN_addr`` and ``wrN_data``. The table gives
the edges from the lane's word register (edge t) to the write port for a
word without contention.

.. table:: Lane word port to write port

   =====  =======  =================  ============  ==========  ===============  =======
   Row    Capture  Hops to north end  Buffer write  Choice      Write port       Latency
   =====  =======  =================  ============  ==========  ===============  =======
   0      t + 1    3                  t + 5         t + 6       t + 7            7
   1      t + 1    2                  t + 4         t + 5       t + 6            6
   2      t + 1    1                  t + 3         t + 4       t + 5            5
   3      t + 1    0                  t + 2         t + 3       t + 4            4
   =====  =======  =================  ============  ==========  ===============  =======

The latencies were measured in the smoke simulation. Contention for the
ports adds one cycle for each round that a word loses.

4.2 Buffers and credits
-----------------------

Each lane has a buffer of ``WORD_CREDITS`` (8) entries at the north end, one
clock gate per entry. A lane sends a word only while it holds a credit. When
the arbiter chooses a word, the buffer frees its entry at once and hands the
word over in the next cycle, and a ``word_credit`` pulse is registered at the
north end and moved down one row a cycle, so it reaches a lane of row r at
edge P + 3 - r after the choice at edge P. The freed entry cannot be written
again before the word has left, because a new word needs the credit to reach
the lane and come back. A buffer can never overflow because its entries
equal the lane's credits.

4.3 Arbiter
-----------

The arbiter moves up to four words a cycle. Lanes whose buffer holds a word
are ranked in circular order from a one-hot pointer, and the k-th such lane
goes to the k-th write port that has room, counting ports from 0. The pointer
then moves to the lane after the last one served, so every waiting lane is
first in turn. The move takes effect one cycle late, so a lane served in one
cycle may be served again in the next before the pointer passes it. Ranking
masks for the pointer are kept in registers beside it, so the decision
starts from flops. The choice is registered, and the wide multiplexers that
move the words work from that register in the next cycle.

4.4 Write ports
---------------

Each write port has an output register, which drives the port, and a ring
of three spare slots behind it. Every arriving word is written to the next
slot, and the output register takes the oldest waiting word, or the
arriving word itself when none waits. ``wrN_ready`` only enables the output
register and the ring's read pointer, and never reaches an adder or the
arbiter in the same cycle.

A transfer is registered before the port counts it, so the count of words
held runs one high for a cycle after each transfer. A word also arrives a
cycle after the arbiter's choice, so a port reports room while its count
plus the word on its way is at most three. With ``wrN_ready`` high the count
settles at two plus the arriving word, and each port still takes one word a
cycle. The third spare slot is what the late count costs.

5 Credit depths
===============

The credit depths follow from the loop of each credit. The record loop of a
lane in row r runs from the edge at which a record enters the root register,
through the lane, back to the next record that can use the same credit.

.. table:: Record credit loop (edges)

   ======================================  =================
   Step                                    Edges
   ======================================  =================
   root register to lane input register    r + 1
   lane input register to ``rec_credit``   L (lane, 2 today)
   return to the south end                 r + 1
   counter update and next issue           2
   ======================================  =================

The loop is 2r + 4 + L edges, 12 for row 3 with the lane's current L of 2. A
lane takes one record a cycle only if its credits cover the loop, and the 16
of ``REC_FIFO_DEPTH`` leave 4 cycles of margin at row 3. Records to every
lane at once (primitives that fill whole windows) then flow at 8 a cycle, and
the smoke simulation measured 8,000 records per 1,000 cycles.

The word loop of a lane in row r runs from its word register to its next
word on the same credit.

.. table:: Word credit loop (edges)

   ======================================  =================
   Step                                    Edges
   ======================================  =================
   lane word register to buffer write      5 - r
   buffer write to choice                  1
   choice to ``word_credit`` at the lane   3 - r
   lane credit to next word                M (lane)
   ======================================  =================

The loop is 9 - 2r + M edges, so with M = 2 (the lane's credit register and
counter) a lane's 8 credits carry
8 / (11 - 2r) words a cycle, 0.73 at row 0 and 1 from row 2 upwards. The
four write ports take 4 words a cycle, half a word for each lane when all
eight send, and the eight lanes together can offer about 7 words a cycle.
The testbench's workload run measured 4,000 words per 1,000 cycles in its
words phase, with every ``wrN_ready`` high. Note that four busy lanes in
rows 0 and 1 alone offer only 3.2 words a cycle, so the ports stay full only
when the words come from most lanes.

6 Chunk allocator
=================

Each ``chunk_req`` pulse is captured at its row and reaches the allocator
after 4 edges from every row, so requests arrive in the order in which the
lanes made them. Requests of one cycle form a group. Groups queue in arrival
order, the oldest in a register of its own, and the allocator answers one
request a cycle. Inside a group it serves lanes in circular order from a
one-hot pointer that moves past each lane served.

The pool counter starts at ``POOL_BASE`` when a CLEAR copies the
configuration and steps by C = 2 ** ``CHUNK_LOG2``. A chunk at address a is
granted while a + C <= ``POOL_LIMIT``. The first request that fails this is
denied, and every later request of the frame is denied too. Each answer
carries the frame tag, which toggles at each CLEAR and is 0 after reset.
Before the first CLEAR every request is denied. Answers leave the north end
in a register and move down one row a cycle, so a lane of row r sees its
answer 3 - r edges after the answer register is loaded.

.. table:: Chunk request to answer at the lane

   =====  ===================  ==============================
   Row    Request to queue     Answer register to lane port
   =====  ===================  ==============================
   0      4                    3
   1      4                    2
   2      4                    1
   3      4                    0
   =====  ===================  ==============================

The queue holds ``LANES`` x ``CHUNK_POOL_DEPTH`` (32) groups, enough for
every request that the lanes may have outstanding.

The pool counter runs three chunks ahead of the grants, and the limit
compare of the farthest chunk end is registered in three parts, so a grant
only moves registers along while the adder and the compare prepare the
chunks after it.
A restart loads ``POOL_BASE`` alone and fills the counter in the next three
cycles, while any request waits. The first request of a frame arrives well
after that, because a lane asks for chunks only once its CLEAR has reached
it.

7 Commands
==========

Commands from ``CTRL`` wait in the core as one CLEAR and one FLUSH flag. A
command of a kind that is already waiting merges with it. When both wait, the
older goes first, and when both are written in one access FLUSH goes first.
A FLUSH that takes effect while no frame is open is dropped. The binner port
closes as soon as a command waits.

The sequences are given below. A drain counts as complete only after its
conditions have held for 32 cycles in a row, because lane status, words and
chunk requests reach the south end after different delays and a lane can
request a chunk a few cycles after an answer. The longest of these gaps is
under 16 cycles.

.. table:: CLEAR sequence

   ======  ==================================================================
   Step    Action
   ======  ==================================================================
   1       Close the binner port and finish the primitives already accepted.
   2       Drain: input buffer empty, every record credit home, no lane busy,
           no word in a buffer or write port, no chunk request waiting.
   3       Copy ``HEAD_BASE``, ``POOL_BASE``, ``POOL_LIMIT`` and the clamped
           ``CHUNK_LOG2``, clear the counters and ``FLUSH_DONE``,
           ``POOL_EMPTY`` and ``OVERFLOW``.
   4       One cycle later send CLEAR to every lane (a credit in every lane)
           and open the frame.
   ======  ==================================================================

The copy moves up the spine one row a cycle. Each lane's ``cfg_head_base``
(``HEAD_BASE`` + ((256 x lane) << ``CHUNK_LOG2``)) is loaded one edge after
its row's copy, which is one edge before the lane's CLEAR arrives. The
allocator restarts and toggles its tag when the copy reaches the north end,
before any lane can ask for a chunk of the new frame.

.. table:: FLUSH sequence

   ======  ==================================================================
   Step    Action
   ======  ==================================================================
   1       Close the binner port and finish the primitives already accepted.
   2       Send FLUSH to every lane (a credit in every lane) and close the
           frame.
   3       Wait until the drain conditions and ``stat_flush_done`` of every
           lane have held for 32 cycles, then set ``FLUSH_DONE``.
   ======  ==================================================================

``STATUS.BUSY`` is high from the first core cycle after a command's write,
while a command waits or runs, and until the drain conditions of the CLEAR
sequence have held for 32 cycles in a row, as a drain waits for them. A word
that has left its lane but not yet reached its word buffer, or whose arrival
the north end's idle flag has not yet reported at the south end, is covered
by that filter. The idle flag's pipeline reads busy for a few cycles after a
core reset, so the filter starts only once the flag has first read idle, and
BUSY reads 0 after a reset with nothing in flight. ``POOL_EMPTY`` is set by
the first denial and
``OVERFLOW`` by the first ``stat_overflow`` pulse of a frame. The rise of
``FLUSH_DONE``, ``POOL_EMPTY`` or ``OVERFLOW`` sets its ``IRQ_STATUS`` bit.

8 Registers
===========

The AXI4-Lite slave runs on ``axil_clk``. ``axil_awready`` and ``axil_wready``
rise together for one cycle in the cycle after ``axil_awvalid`` and
``axil_wvalid`` are both seen with no write response pending, and the write
takes effect at the edge that completes the handshake. ``axil_arready`` rises
likewise for a read with no read response pending. A response counts as
pending up to the edge at which the master takes it, so ``axil_awready``
(``axil_arready``) rises at the earliest in the second cycle after that edge.
A read samples the
registers at its handshake edge, so a read and a write of one register at the
same edge return the old value. A write to a read-only register is answered
``OKAY`` and has no effect. ``CHUNK_LOG2`` reads back as written, and the
clamp to 2 to 8 is applied when CLEAR copies it. ``axil_irq`` is a register.

The core counters and status bits are read straight from the core, and
``CTRL`` reaches the core as a register that is set for one ``axil_clk``
cycle, two core cycles. The core acts on it only in the first of these
cycles, which it knows from the divider, and only while the AXI4-Lite reset
is released. An interrupt event is held for two core cycles, so exactly one
``axil_clk`` edge takes it.

9 Clocks
========

The divider beside the clock entry is a toggle register that drives the
enable of a ``plc_clock_gate``. The gate passes every second rising edge of
``clk``, so ``axil_clk`` rises with ``clk`` and is high for half a ``clk``
period. In mode ``shift`` the gate's test enable, ``scan_en``, passes every
edge. The core reset holds the toggle register at 0, which stops
``axil_clk`` and ``axil_aclk``.

.. table:: Clocks

   ==============  ===============================================  ===========================
   Clock           Source                                           Waveform
   ==============  ===============================================  ===========================
   ``clk``         port ``clk``                                     690 ps (``func``)
   ``axil_clk``    output ``GCLK`` of ``u_clk_div/u_gate/u_icg``    edges 1, 2 and 5 of ``clk``
   ``axil_aclk``   port ``axil_aclk``, a copy of ``axil_clk``       as ``axil_clk``
   ==============  ===============================================  ===========================

Transfers between ``clk`` and ``axil_clk`` are timed as synchronous paths of
one ``clk`` period. Every clock gate in the top takes ``scan_en`` as its test
enable.

10 Resets
=========

``rst_n`` passes a two-stage synchroniser of scan flops, is stretched by a
counter and then travels up the spine one row a cycle to each row's lanes.
A lane captures its ``rst_n`` in a register and resets its logic from there
(Lane Microarchitecture, section 10). Each row's lanes therefore take their
``rst_n`` one stage earlier than their logic leaves reset, and row 0 takes
the stretched reset itself. The top's own logic takes a copy delayed as far
as the logic of row 3, one at the south end and one at the north end, so it
leaves reset at the same edge as the farthest lanes and no credit, word or
request from before the reset survives. The table counts edges from E, the
first ``clk`` edge that samples ``rst_n`` high, for R = ceil(``LANES`` / 2)
rows, and was checked in a simulation of the top with eight lanes.

.. table:: Release of the core reset

   ==========  ==============================================================
   Edge        Event
   ==========  ==============================================================
   E + 1       synchronised reset released
   E + 18      stretched reset released, row 0 lanes' ``rst_n`` high (row r
               at E + 18 + r)
   E + 19      row 0 lanes' logic leaves reset (row r at E + 19 + r)
   E + 18 + R  last row's lanes' logic and top logic leave reset, divider
               starts (E + 22 with eight lanes, E + 20 with four)
   E + 20 + R  first ``axil_clk`` edge (E + 24 with eight lanes, E + 22 with
               four)
   E + 22 + R  ``axil_aresetn`` high after the second ``axil_clk`` edge (E + 26
               with eight lanes, E + 24 with four)
   ==========  ==============================================================

When ``rst_n`` falls, the first edge that samples it low is F. The
synchronised reset is low after F + 1. Every stage of the stretcher and of
the spine pipeline is cleared by the synchronised reset itself, so the
stretched reset, every row's ``rst_n`` and the top logic are all low after
F + 2, and the logic of every lane after F + 3. In the cycle between, a lane
can still return a credit, send a word or ask for a chunk. Each of these
reaches a top register that is held in reset and is dropped, and the lane
clears its own state at the next edge. The stretched reset then stays low
for at least 17 cycles after the synchronised reset is released, whatever
the length of the ``rst_n`` pulse.

The synchroniser's two stages have no reset, so at power-up they are
unknown until ``rst_n`` has been sampled low twice. Because no pipeline
stage waits for an unknown to be shifted out, every lane's ``rst_n`` is low
after the third edge with ``rst_n`` low, every control output of the top is
known after the fourth and every lane output after the fifth, in a
four-state simulation.

The AXI4-Lite reset is built from two kit flops with asynchronous set and
reset (``DFFASRHQNx1_ASAP7_75t_R``), the only flops of the block without
scan. Either reset input low clears them at once, without a clock. They
release ``axil_aresetn`` two ``axil_clk`` edges after both inputs are high and
the top logic has left reset. The top's ready signal must be high at both
of these edges. If it is low at the second, the reset stays asserted and the
two edges are counted again. After a ``rst_n`` pulse of one or two cycles
the ready signal can still be high at one ``axil_clk`` edge before the core
reset has reached the top, and ``axil_clk`` then stops for the whole core
reset. The ready signal therefore also clears the first stage while it is
low, so that a sample taken before the core reset reached the top does not
count as the first edge. While ``axil_aresetn`` is low, ``axil_awready``,
``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid`` and
``axil_irq`` are forced low by gates after their registers, because
``axil_clk`` is stopped during a core reset and the registers cannot clear.
An AXI4-Lite reset alone clears the registers, drops a command or interrupt
event that has not yet reached the core or the register, and leaves the
frame, the counters and the core's copy of the configuration as they are.
While it is asserted the core takes ``CTRL.ENABLE`` as 1, its reset value.

The register side and the core take the AXI4-Lite reset only through a
two-stage synchroniser on ``clk`` (``u_axil_reset_core``), so that each of
their registers sees it at a clock edge and takes either the old or the new
value. Only the masked outputs and ``axil_aresetn`` follow the asynchronous
assertion. The register side therefore enters and leaves reset two ``clk``
edges after ``axil_aresetn``, so an access whose valid is high from the
first ``axil_aclk`` edge after the release is taken one ``axil_aclk`` cycle
later than in releases 1.0 to 1.3. The top's constraints bound only the synchroniser inputs from the reset ports
and leave every other path from them unconstrained, so that any such path
shows in timing.

Every functional register of the top has a synchronous reset or none. The
data registers of the spine, the buffers and the configuration copies have
none.

11 Scan
=======

Lane i's chain k runs from ``scan_in[4i + k]`` to ``scan_out[4i + k]``
through one register between the port and the lane in each direction. The
scan ports are timed in mode ``func`` with the default budgets of 300 ps in
and 380 ps out, and a chain that ran from a lane of row 3 to the ports at
the south end in one cycle missed them by up to 270 ps. Each lane chain at
the top's ports is therefore two flops longer than inside the lane, and
shifts its input unchanged.

The two registers are plain flops on ``clk`` with no reset and no enable,
in the instances ``g_lane[i].u_scan_pipe_in`` and ``g_lane[i].u_scan_pipe_out``.
The layout must neither swap them for scan flops nor stitch them into the
top's own chains, and finds them by the name ``u_scan_pipe``.

Bits 4 x ``LANES`` to 4 x ``LANES`` + 3 belong to the top's own four chains,
which are stitched in the layout. Their ``scan_out`` bits are 0 in the RTL.

Shift loads every register with chain data, so the functional invariants
that the RTL's assertions check do not hold in mode ``shift`` or in the
capture cycles after it. Every assertion of the top and the lane stops at an
edge with ``scan_en`` high and is armed again by the next reset, at its
fourth edge, since a power-up state can pulse the reset pipeline for up to
three edges.
