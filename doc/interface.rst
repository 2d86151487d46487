==========================================
NOUAKCHOTT-PLC Interface Specification
==========================================

NOUAKCHOTT-PLC turns the binning unit's primitive stream into one compressed
list for each screen tile and writes the lists to the L2 through four write
ports. This document gives everything that is seen at the ports of the two
levels, ``plc_top`` and ``plc_lane``, and in the AXI4-Lite registers. The
testbench is written from it.

The block has three revisions. Revision 1 is release 1.0. Revision 2 is
release 1.1, made by ECO 1 on the layout of release 1.0: it adds the stall
counter ``CNT_STALLS`` and reads 2 as the version in ``ID``, and keeps all
that revision 1 does (section 5.1). Release 1.2 adds spare cells and no
function, so it is revision 2 as well. Revision 3 is release 1.3, made by
ECO 2 in the metal layers of release 1.2: it adds the status bit
``STATUS.STALLED`` and reads 3 as the version in ``ID``, and keeps all that
revision 2 does (section 5.2). Release 1.4 is revision 3 again, built anew
with the register files' clocks gated (section 6.1). It also differs from
releases 1.0 to 1.3 in ``STATUS.BUSY`` (section 5) and in the release of
``axil_aresetn`` after a short core reset (section 2.3), where those releases
can read BUSY 0 with a word in flight or release one ``axil_aclk`` edge
early. Where this document does not name a revision or release, it holds for
all of them.

1 Conventions
=============

Every functional port is synchronous to ``clk`` unless the table says
otherwise. A transfer on a valid/ready port happens on a rising edge of its
clock where both are high. Multi-bit values are unsigned and little-endian.
``LANES`` is the number of lane partitions (4 to 8, default 8), and the window
of ``A x B`` tiles follows from it as in section 4.1.

2 Top-level ports
=================

The ports of ``plc_top`` are listed below by interface.

.. table:: Top-level ports

   =================  =====  ========  ==========  ===============================================
   Port               Dir    Width     Clock       Function
   =================  =====  ========  ==========  ===============================================
   ``clk``            in     1         --          core clock, 1.45 GHz
   ``rst_n``          in     1         async       core reset, active low
   ``bin_valid``      in     1         clk         binner primitive valid
   ``bin_ready``      out    1         clk         block accepts a primitive
   ``bin_prim_id``    in     32        clk         primitive ID
   ``bin_vtx0``       in     32        clk         vertex index 0
   ``bin_vtx1``       in     32        clk         vertex index 1
   ``bin_vtx2``       in     32        clk         vertex index 2
   ``bin_rect``       in     32        clk         ``{y_max, x_max, y_min, x_min}``, 8 bits each
   ``wrN_valid``      out    1         clk         write port N word valid (N = 0 to 3)
   ``wrN_ready``      in     1         clk         write port N accepts
   ``wrN_addr``       out    42        clk         64-bit word address
   ``wrN_data``       out    64        clk         list word
   ``axil_rst_n``     in     1         async       AXI4-Lite reset, active low
   ``axil_aclk``      out    1         --          AXI4-Lite clock, ``clk`` divided by two
   ``axil_aresetn``   out    1         axil_aclk   combined AXI4-Lite reset for the master
   ``axil_aw*``       --     --        axil_aclk   write address channel (``awvalid``, ``awready``, ``awaddr[11:0]``)
   ``axil_w*``        --     --        axil_aclk   write data channel (``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``)
   ``axil_b*``        --     --        axil_aclk   write response (``bvalid``, ``bready``, ``bresp[1:0]``)
   ``axil_ar*``       --     --        axil_aclk   read address channel (``arvalid``, ``arready``, ``araddr[11:0]``)
   ``axil_r*``        --     --        axil_aclk   read data channel (``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``)
   ``axil_irq``       out    1         axil_aclk   interrupt, active high, level
   ``scan_en``        in     1         clk         scan shift enable
   ``scan_in``        in     S         clk         scan chain inputs, S = 4 x LANES + 4
   ``scan_out``       out    S         clk         scan chain outputs
   =================  =====  ========  ==========  ===============================================

All functional inputs and outputs are timed against the mean clock arrival at
the block's registers. The binner and the L2 must therefore receive a clock
whose latency matches the block's mean insertion delay at every corner
(integration notes, section 3).

2.1 Binner port
---------------

A primitive is transferred when ``bin_valid`` and ``bin_ready`` are both high.
``bin_ready`` comes straight from a register. It is low during a core reset,
while no frame is open, while ``CTRL.ENABLE`` is 0, while a command waits or
runs, and while the block cannot take a further primitive. ``bin_valid`` may
be asserted at any time and the binner may change its payload while
``bin_ready`` is low.

``CTRL.ENABLE`` acts on ``bin_ready`` alone, and CLEAR and FLUSH act whatever
its value. A write reaches the port with a delay: a primitive can still be
transferred up to two rising edges of ``clk`` after the edge that accepts a
CLEAR or FLUSH write, and up to one after the edge that accepts a write of
ENABLE 0. Such primitives belong to the frame before the command.

The rectangle is inclusive and given in tiles. A primitive whose rectangle
has ``x_min > x_max`` or ``y_min > y_max`` is accepted, issues no record and
is counted in ``CNT_PRIMS`` only. Tiles of the rectangle outside the bin grid
(section 4.1) issue no record and are counted in ``CNT_CLIPPED``.

2.2 Write ports
---------------

Each of the four write ports carries one 64-bit word and its word address.
A word is transferred when ``wrN_valid`` and ``wrN_ready`` are both high.
``wrN_valid``, ``wrN_addr`` and ``wrN_data`` are held while ``wrN_ready`` is
low. ``wrN_ready`` may be low for any number of cycles. A port held not
ready stops only its own words, and the other ports go on.

Each L2 word address is written at most once per frame. Words of one frame
leave on any port and in any order, and the order of words across ports is
free: the L2 must accept them independently. A FLUSH completes only after
every word of the frame has been transferred.

2.3 AXI4-Lite port
------------------

The AXI4-Lite slave runs on ``axil_clk``, which the block forwards to the
master as ``axil_aclk``. ``axil_aresetn`` is the slave's own reset, low while
either reset input is low and for at least two ``axil_aclk`` rising edges
after the core reset sequence has ended in the top and every lane, however
short the ``rst_n`` pulse (Top-Level Microarchitecture, section 10). The master
must be held in reset while ``axil_aresetn`` is low, so that no transfer is
outstanding across a reset of the block.

While ``axil_aresetn`` is low, ``axil_awready``, ``axil_wready``,
``axil_bvalid``, ``axil_arready``, ``axil_rvalid`` and ``axil_irq`` are low.

The slave accepts a write when ``axil_awvalid`` and ``axil_wvalid`` are both
high; the address and data channels may arrive in either order and are then
held by the master. ``axil_awready`` and ``axil_wready`` rise together for
one cycle, and ``axil_bvalid`` rises at the edge that accepts the write and
is held until ``axil_bready``. A read is accepted when ``axil_arvalid`` is
high and no read response is pending. ``axil_rvalid`` rises at the edge that
accepts the read and is held until ``axil_rready``, and ``axil_rdata`` holds
the registers as sampled at that edge. One
write and one read can be accepted in the same cycle. If both name the same
register, the read returns the value before the write. The low two address
bits are ignored. ``axil_wstrb`` selects the bytes written in read-write
registers, and a write-one-to-clear or command bit takes effect only where
its byte is selected. An address outside the register map returns
``SLVERR`` (2'b10) with read data 0 and has no effect. Every other response
is ``OKAY``.

3 Resets
========

The two reset inputs are asynchronous and active low. What each does alone is
given below.

.. table:: Reset behaviour

   ============================  ===================================================================
   Reset                         Effect
   ============================  ===================================================================
   ``rst_n`` low                 Resets the whole block, including the AXI4-Lite registers. The
                                 core reset is synchronised, stretched to at least 16 cycles and
                                 pipelined to every lane. ``axil_aclk`` stops while it is held.
                                 After it ends no frame is open and every register holds its reset
                                 value. A pulse that no rising edge of ``clk`` samples low acts as
                                 ``axil_rst_n`` alone: the register side and ``axil_aresetn`` are
                                 reset, and the frame and the counters run on.
   ``axil_rst_n`` low alone      Resets the AXI4-Lite interface and registers. A frame in progress
                                 continues on the configuration it copied at its CLEAR, and the
                                 counters keep counting. A command or interrupt event that has not
                                 reached the core or the register is lost. No command is issued by
                                 the reset itself.
   both                          As ``rst_n``.
   ============================  ===================================================================

Every control output takes its reset value by the fourth rising edge of
``clk`` after ``rst_n`` falls, and is unknown before that at power-up.

No port accepts a transfer while the logic behind it is in reset. ``bin_ready``
is low until the core reset has ended in the top and every lane. An access on
the AXI4-Lite port in the first cycle after ``axil_aresetn`` rises is
accepted.

4 Function
==========

4.1 Tile grid and lanes
-----------------------

Tiles interleave over the lanes by a window of ``A x B`` tiles, with
``A * B = LANES``.

.. table:: Window and grid by lane count

   =====  =====  ========  =======
   LANES  A x B  Grid      Tiles
   =====  =====  ========  =======
   8      4 x 2  64 x 32   2,048
   7      7 x 1  112 x 16  1,792
   6      3 x 2  48 x 32   1,536
   5      5 x 1  80 x 16   1,280
   4      2 x 2  32 x 32   1,024
   =====  =====  ========  =======

Tile ``(x, y)`` lies in the grid when ``x < 16A`` and ``y < 16B``. It belongs
to lane ``l = (y mod B) * A + (x mod A)`` and has local index
``i = 16 * (y / B) + (x / A)`` in that lane. Its tile number is
``t = 256 * l + i``.

4.2 Expansion
-------------

A primitive's rectangle is walked in windows of ``A x B`` tiles, the first
with its lower corner at ``(x_min, y_min)``, then in steps of ``A`` along x,
then in steps of ``B`` along y. Each window holds at most one tile of each
lane, so the records of one primitive reach each lane in that order. A
primitive takes ``ceil(W / A) * ceil(H / B)`` cycles of the expander, where W
and H are the rectangle's width and height in tiles.

Each lane sees the records for its own tiles in the order in which the
primitives were accepted, and within a primitive in window order. Lanes run
independently of each other.

4.3 Frames and commands
-----------------------

A frame begins with CLEAR and ends with FLUSH. A CLEAR written to ``CTRL``
stops the binner port, finishes every primitive already accepted, waits
until every record issued so far has been
processed, every chunk request answered and every word written, then copies
``HEAD_BASE``, ``POOL_BASE``, ``POOL_LIMIT`` and ``CHUNK_LOG2``, restarts the
chunk allocator, clears the counters and sends CLEAR to every lane. The frame
is open from then on. CLEAR initialises every tile (section 4.4), empties
each lane's chunk pool and invalidates each lane's dictionary before the
first record of the new frame is encoded. A CLEAR while a frame is open
abandons that frame's lists.

A FLUSH written to ``CTRL`` while a frame is open stops the binner port,
finishes every primitive already accepted (the one waiting in the input
buffer included, as CLEAR does), sends FLUSH to every lane, and sets
``STATUS.FLUSH_DONE`` once every lane has written the end of every list and
every word of the frame has left the write ports. The frame is closed from
then on. A FLUSH while no frame is open is ignored. A command written while
another is in progress waits for it to complete and then takes effect.

4.4 Tile state and chunks
-------------------------

Lists are built in chunks of ``C = 2 ** CHUNK_LOG2`` words (``CHUNK_LOG2``
from 2 to 8). Slots 0 to C-2 of a chunk hold list data and slot C-1 holds a
link word. The head chunk of tile t is at word address
``HEAD_BASE + t * C``. Later chunks come from the pool
``[POOL_BASE, POOL_LIMIT)``, which is handed out in steps of C words from
``POOL_BASE`` upwards. ``HEAD_BASE`` and ``POOL_BASE`` must be multiples of C.

After CLEAR each tile holds this state.

.. table:: Tile state after CLEAR

   ==============  ========================  ==========================================
   Field           Width                     Value after CLEAR
   ==============  ========================  ==========================================
   last ID         32                        0xFFFFFFFF
   strip pair      2 x 32                    (0, 0)
   base            32                        0
   bit offset      6                         0
   partial word    64                        0
   pointer         42                        head chunk of the tile, slot 0
   overflowed      1                         0
   ==============  ========================  ==========================================

4.5 Code format
---------------

Each tile's list is one bit stream. Codes are appended to it in the order of
the tile's records, and each code's bits are appended in the order written
below. A multi-bit field is appended least significant bit first. The stream
fills each data word from bit 0 upwards, and data words fill slots 0 to C-2
of each chunk in turn. A decoder that reads one tile's list alone, starting
from the state in section 4.4, recovers every record of that tile.

The record codes are tried in the order of the table, and the first whose
condition holds is used.

.. table:: Record codes

   =========  ===========  ===============================================  =====================================
   Code       Prefix       Then                                             Condition
   =========  ===========  ===============================================  =====================================
   RUN        ``0``        nothing                                          ``id = last + 1``, ``v0 = sa``,
                                                                            ``v1 = sb``, ``v2 = sb + 1``
   STRIP      ``1 0``      ID field, V field of v2                          ``v0 = sa``, ``v1 = sb``
   DICT       ``1 1 0``    slot (5 bits), ID field, V field of v2           ``(v0, v1)`` in a valid dictionary
                                                                            entry of this tile
   LITERAL    ``1 1 1 0``  slot (5 bits), ID field, V fields of v0, v1, v2  always
   END        ``1 1 1 1``  nothing                                          written by FLUSH
   =========  ===========  ===============================================  =====================================

Here ``last`` is the tile's last ID and ``(sa, sb)`` its strip pair. Sums are
taken modulo 2 to the 32.

The ID field is ``0`` when ``id = last + 1``, and otherwise ``1`` followed by
the 32-bit ID.

A V field codes one vertex index v against the tile's base. It is ``0``
followed by 8 bits d when ``v - base`` lies in 0 to 255, which gives
``v = base + d``. Otherwise it is ``1`` followed by the 32-bit index, and the
base becomes ``v`` with its low 8 bits cleared. A record's V fields are coded
in the order v0, v1, v2, each against the base left by the one before.

After each record, the last ID becomes ``id`` and the strip pair becomes
``(v1, v2)``.

Codes are 1 (RUN) to 141 bits (LITERAL with every field in full) long. A
lane writes at most one word or link in a cycle, so a code that completes two
or three words takes two or three cycles of its merge stage, and a word that
needs a link takes one more. The stream does not show these cycles.

4.6 Dictionary
--------------

Each lane has one dictionary of 32 entries, each holding a valid bit, the
local index of the tile that filled it and a vertex pair. A DICT code may use
an entry only if it is valid, carries the local index of the record's tile and
holds ``(v0, v1)``. A LITERAL fills the slot named by the lane's fill pointer
with ``(v0, v1)`` and the tile's local index, writes that slot number into its
code, and advances the pointer by one modulo 32. CLEAR invalidates every entry
and sets the pointer to 0. A decoder keeps one table of 32 pairs per tile,
fills it from that tile's LITERAL codes, and reads it for DICT codes.

Records are encoded in the order in which their lane receives them, and each
record sees the dictionary as every earlier record of the lane left it. The
lists are therefore a function of the primitive stream and the configuration
alone, except for the addresses of pool chunks and for the point at which an
exhausted pool cuts a list (section 4.8).

4.7 Words, links and end of list
--------------------------------

When the stream of a tile fills a data word, the word is written at the
tile's pointer and the pointer moves to the next slot. A chunk is taken only
when a word must go into a link slot, so a list that ends at slot C-2 needs
no further chunk. Before a word is written to a link slot (slot C-1), the
lane takes a chunk from its pool,
writes the link word to that slot, and writes the data word to slot 0 of
the new chunk.

.. table:: Link word

   =======  ==========================================================
   Bits     Meaning
   =======  ==========================================================
   41:0     word address of the next chunk (0 when bit 63 is set)
   62:42    0
   63       overflow: the list was cut because the pool was exhausted
   =======  ==========================================================

FLUSH appends END to every tile that has not overflowed and writes every
word that holds a bit of the stream not yet written, padded with zeros above
the END code. A tile that received no record is written as END at bit 0 of
slot 0 of its head chunk. A FLUSH may therefore need up to three writes for
one tile: a completed word, a link and the word holding the rest of END.

4.8 Chunk pool exhaustion
-------------------------

Each request of a lane for a chunk is answered by a grant with a chunk
address or by a denial. The allocator grants chunks in the order of the
requests, round-robin among lanes that ask in the same cycle. A chunk at
address a is granted only while ``a + C <= POOL_LIMIT``, and every request
after the first denial of a frame is denied too. A lane that
holds no chunk waits for its outstanding requests. Once it holds none, has
none outstanding and has been denied, a tile that needs a new chunk writes a
link word with bit 63 set into its link slot and is marked overflowed. The
data word that needed the chunk is discarded.

A record to an overflowed tile is encoded as usual, so the dictionary and the
tile's state change as for any record, but its bits are discarded and it is
counted in ``CNT_DROPPED``. The record during which the overflow happens is
counted too. An overflowed tile writes nothing at FLUSH, and an overflow
during FLUSH counts no record. A decoder stops at an overflow link and
discards every record whose code does not lie wholly in the words before it,
so the discarded word may also take whole codes of earlier records with it. Which tile overflows
first depends on timing, but every overflowed list is a prefix of the list
that an unlimited pool would give, and every other list is unchanged.

Each lane keeps up to ``CHUNK_POOL_DEPTH`` (4) granted chunks in hand and
requests a new one after each use, so up to ``4 * LANES`` granted chunks stay
unused at the end of a frame. They count in ``CNT_CHUNKS``. A pool that must
not overflow holds the chunks of the lists plus ``4 * LANES``.

``STATUS.POOL_EMPTY`` is set at the first denial of a frame and
``STATUS.OVERFLOW`` at the first overflow. Neither stops the flow of records
or commands, so the block never deadlocks on an exhausted pool.

5 Registers
===========

The registers are 32 bits wide and lie at the byte addresses below.

.. table:: Register map

   =======  =================  ======  =================================================================
   Offset   Name               Access  Fields
   =======  =================  ======  =================================================================
   0x000    ``ID``             RO      [31:8] 0x504C43, [7:4] version (1 in revision 1, 2 in revision 2,
                                       3 in revision 3), [3:0] LANES
   0x004    ``CTRL``           RW/W1   [0] ENABLE (RW, reset 1), [1] CLEAR (write 1), [2] FLUSH (write 1)
   0x008    ``STATUS``         RO      [0] FRAME_OPEN, [1] BUSY, [2] FLUSH_DONE, [3] POOL_EMPTY,
                                       [4] OVERFLOW, [5] STALLED (revision 3 only, section 5.2; 0 in
                                       revisions 1 and 2), [15:8] lane busy, one bit a lane
   0x00C    ``IRQ_ENABLE``     RW      [2:0], reset 0
   0x010    ``IRQ_STATUS``     W1C     [0] flush done, [1] pool empty, [2] overflow
   0x014    ``HEAD_BASE_LO``   RW      word address bits 31:0, reset 0
   0x018    ``HEAD_BASE_HI``   RW      [9:0] word address bits 41:32, reset 0
   0x01C    ``POOL_BASE_LO``   RW      word address bits 31:0, reset 0
   0x020    ``POOL_BASE_HI``   RW      [9:0] word address bits 41:32, reset 0
   0x024    ``POOL_LIMIT_LO``  RW      word address bits 31:0, reset 0
   0x028    ``POOL_LIMIT_HI``  RW      [9:0] word address bits 41:32, reset 0
   0x02C    ``CHUNK_LOG2``     RW      [3:0], reset 4; values below 2 act as 2 and above 8 as 8
   0x040    ``CNT_PRIMS``      RO      primitives accepted
   0x044    ``CNT_RECORDS``    RO      records issued to lanes
   0x048    ``CNT_CLIPPED``    RO      tiles outside the grid
   0x04C    ``CNT_WORDS``      RO      words transferred on the write ports
   0x050    ``CNT_CHUNKS``     RO      chunks granted, prefetched ones included
   0x054    ``CNT_DROPPED``    RO      records dropped by overflowed tiles
   0x058    ``CNT_STALLS``     RO      revision 2 only: cycles of ``clk`` in which ``bin_valid`` is high and
                                       ``bin_ready`` low (section 5.1); revision 1 has no register here
   =======  =================  ======  =================================================================

Unused bits read 0. CLEAR and FLUSH bits read 0. The counters are 32 bits,
wrap, are cleared by the core reset and by CLEAR, and are not touched by the
AXI4-Lite reset.

A lane makes no chunk request before its first CLEAR. It prefetches
``CHUNK_POOL_DEPTH`` (4) chunks while its CLEAR walks its tiles, so ``CNT_CHUNKS`` reads ``4 * LANES`` shortly after a CLEAR when the
pool holds that many chunks, before any list needs one.

``STATUS.BUSY`` is high while a command is waiting or in progress, or while
any record or word is in flight. It is high in a read of ``STATUS`` accepted
at the first ``axil_aclk`` edge after the edge that accepts a CLEAR or FLUSH
write, and in reads accepted from two rising edges of ``clk`` after a
binner transfer, and falls only after the drain conditions of Top-Level
Microarchitecture section 7 have held for 32 cycles in a row, so BUSY 0
after a CLEAR shows that the CLEAR has copied the configuration and sent its
CLEAR to every lane. After a core reset with nothing in flight it reads 0.
``STATUS.FLUSH_DONE`` is set when a FLUSH completes and cleared by the next
CLEAR. BUSY falls one rising edge of ``clk`` after FLUSH_DONE is set, so the
first read that returns FLUSH_DONE 1 may still return BUSY 1. ``POOL_EMPTY``
and ``OVERFLOW`` are cleared by CLEAR. ``FRAME_OPEN`` is set when a CLEAR
opens the frame and cleared when a FLUSH closes it. A CLEAR that abandons an
open frame leaves it at 1 through the drain and into the new frame.

A count reaches its register a fixed number of rising edges of ``clk`` after
the event, so a read accepted at edge *k* returns the events counted up to
the edge given below. Every counter is exact once ``FLUSH_DONE`` is set. R
is the number of rows, ceil(``LANES`` / 2).

.. table:: Counter latency

   ===============  ==========================================  ==========================
   Counter          Event at edge *e*                           Counted in reads from edge
   ===============  ==========================================  ==========================
   ``CNT_PRIMS``    a transfer on the binner port               *e* + 2
   ``CNT_RECORDS``  a window issued by the expander             *e* + 2
   ``CNT_CLIPPED``  a window issued by the expander             *e* + 2
   ``CNT_WORDS``    a transfer on a write port                  *e* + 4 + R
   ``CNT_CHUNKS``   a grant of the chunk allocator              *e* + 4 + R
   ``CNT_DROPPED``  a ``stat_drop`` pulse of a lane in row *r*  *e* + 4 + *r*
   ``CNT_STALLS``   a stall cycle that ends at edge *e*         *e* + 2
   ===============  ==========================================  ==========================

The expander issues the first window of a primitive one edge after its
transfer when nothing holds it (Top-Level Microarchitecture, section 2.3),
so ``CNT_RECORDS`` takes the records of a one-window primitive in reads from
three edges after the transfer. A write-port transfer counts from edge
*e* + 8 with eight lanes and *e* + 6 with four. The grant is the allocator's
answer register of Top-Level Microarchitecture, section 6.

Each ``IRQ_STATUS`` bit is set by its event (the rise of the matching
``STATUS`` bit) and cleared by writing 1. If an event and a clearing write
meet in one cycle, the bit stays set. ``axil_irq`` is high while any
``IRQ_STATUS`` bit with its ``IRQ_ENABLE`` bit set is high.

5.1 Stall counter (revision 2)
------------------------------

``CNT_STALLS`` counts the cycles of ``clk`` at whose closing rising edge
``bin_valid`` is high and ``bin_ready`` is low, whatever holds ``bin_ready``
low: no frame open, ``CTRL.ENABLE`` at 0, a command in progress or a full
input buffer. A cycle in which the binner port is held in reset is not
counted. Like every counter, it is 32 bits wide, wraps, is cleared by the
core reset and by CLEAR, and is not touched by an AXI4-Lite reset alone.
In revision 1, 0x058 lies outside the register map: a read returns
``SLVERR`` with data 0 and a write returns ``SLVERR``. In revision 2 a read
returns ``OKAY``, and a write returns ``OKAY`` and changes nothing, as for
the other counters.

The cycles counted are exactly these:

- After a core reset, the first cycle counted is the one that ends at the
  rising edge of ``clk`` just before the first rising edge of
  ``axil_aclk`` (``axil_aclk`` stops during the core reset and restarts as
  the reset ends at the south end of the block). Every earlier cycle
  belongs to the reset and is not counted, whatever ``bin_valid`` does.
  Since no frame is open after a core reset, a binner that holds
  ``bin_valid`` high from then on has every cycle counted.
- A CLEAR clears the counter in the cycle in which it copies the
  configuration, like the other counters. That cycle and every earlier one
  are not counted; the next cycle is the first counted. With
  ``CTRL.ENABLE`` at 1 and no further command written, ``bin_ready`` rises
  at the second rising edge of ``clk`` after the copying cycle ends, so a
  binner that holds ``bin_valid`` high through a CLEAR has exactly two
  cycles counted before the first transfer of the new frame.
- The count of a cycle reaches the register two rising edges of ``clk``
  after the cycle ends: a read whose address is accepted at a rising edge
  of ``axil_aclk`` returns the cycles counted that ended at or before the
  second-last rising edge of ``clk`` before it. A read accepted at the
  edge N rising edges of ``clk`` after the first rising edge of
  ``axil_aclk`` that follows a core reset therefore returns N when
  ``bin_valid`` was high from the end of the reset on and no CLEAR was
  written.
- An AXI4-Lite reset alone neither clears nor stops any counter: a read
  after it returns every cycle counted since the last core reset or CLEAR.

5.2 Stall flag (revision 3)
---------------------------

``STATUS.STALLED`` tells whether the binner port is stalled now, without two
reads of ``CNT_STALLS``. In this section a stall cycle is a cycle of ``clk``
that ``CNT_STALLS`` would count by the first sentence of section 5.1:
``bin_valid`` is high and ``bin_ready`` is low at its closing rising edge,
and the binner port is not held in reset in it. Every rising edge of
``axil_aclk`` is also a rising edge of ``clk``, and one cycle of
``axil_aclk`` spans two cycles of ``clk``.

A read of ``STATUS`` whose address is accepted at rising edge *k* of
``clk`` (a rising edge of ``axil_aclk``) returns ``STALLED`` = 1 exactly
when the cycle of ``clk`` that ends at edge *k* or the one that ends at edge
*k* - 1 is a stall cycle, except that a cycle in which CLEAR copies the
configuration never shows. So ``STALLED`` covers both cycles of ``clk`` of the
cycle of ``axil_aclk`` that ends at the accepting edge, and a stall on
every other cycle of ``clk`` reads 1 at every read, whichever edge of
``clk`` the reads fall on. The value is held in ``axil_rdata[5]`` until the
next read is accepted, like every read's data. Reads of other addresses
return bit 5 as revision 2 does.

Its relation to ``CNT_STALLS``:

- A read of ``CNT_STALLS`` accepted at edge *k* returns the cycles counted
  that ended at or before edge *k* - 2 (section 5.1). The two cycles that
  ``STALLED`` covers at edge *k* are the next two that the count takes in:
  with no CLEAR and no core reset between them, ``STALLED`` read at edge
  *k* is 1 exactly when a read of ``CNT_STALLS`` at edge *k* + 2 would
  return more than one at edge *k*.
- Around CLEAR: the copying cycle is neither counted nor shown. The cycle
  just before it is not counted either, since the counter is cleared with
  its increment, but it does show in a read accepted at the edge that ends
  the copying cycle. Reads accepted at later edges show only cycles that
  the count takes in, such as the two cycles that a binner holding
  ``bin_valid`` high through a CLEAR has counted before the first transfer
  of the new frame.
- Distance from a CLEAR to its copying cycle: on an idle frame (no record,
  chunk request or word in flight, ``CTRL.ENABLE`` at 1 and no other
  command pending), the copying cycle ends a fixed number of rising edges
  of ``clk`` after the edge that accepts the CLEAR's write, the same for
  every CLEAR written in those conditions with the same configuration. With
  eight lanes and with four the distance is 36 edges, as measured in the
  revision 3 testbench runs, which take it from one CLEAR and rely on it for
  the next.
  The distance was measured, not derived from the RTL's stages, and a
  frame with traffic in flight lengthens it by the drain time.
- Around a core reset: no cycle in which the binner port is held in reset
  shows, and ``axil_aclk`` stops during the core reset. The first cycle
  that can show is the first one that ``CNT_STALLS`` counts after the
  reset (section 5.1). Since no frame is open after a core reset, a binner
  that holds ``bin_valid`` high from then on reads ``STALLED`` = 1 at every
  read until a frame opens and the port accepts.
- An AXI4-Lite reset alone neither clears nor delays the flag: a read
  accepted after it returns ``STALLED`` for the two cycles that end at its
  accepting edge and at the edge before, as at any other read.
- ``CTRL.ENABLE`` at 0 holds ``bin_ready`` low, so every cycle with
  ``bin_valid`` high in such a pause is a stall cycle and shows. FLUSH, as
  a command in progress, shows only through ``bin_ready``, as for the
  count.

6 Lane ports
============

Each ``plc_lane`` faces the spine. Its ports are registered on both sides of
the boundary, so no combinational path crosses it.

.. table:: Lane ports

   ===================  =====  ======  ========================================================
   Port                 Dir    Width   Function
   ===================  =====  ======  ========================================================
   ``clk``              in     1       core clock
   ``rst_n``            in     1       synchronous reset from the spine, active low
   ``rec_valid``        in     1       record valid for this lane
   ``rec_op``           in     2       0 RECORD, 1 CLEAR, 2 FLUSH
   ``rec_tile``         in     8       local tile index
   ``rec_prim_id``      in     32      primitive ID
   ``rec_vtx0``         in     32      vertex index 0
   ``rec_vtx1``         in     32      vertex index 1
   ``rec_vtx2``         in     32      vertex index 2
   ``rec_credit``       out    1       one pulse for each input FIFO entry freed
   ``word_valid``       out    1       word valid
   ``word_addr``        out    42      word address
   ``word_data``        out    64      word
   ``word_credit``      in     1       one pulse for each top-side word slot freed
   ``chunk_req``        out    1       one pulse for each chunk requested
   ``chunk_grant``      in     1       one pulse for each grant
   ``chunk_deny``       in     1       one pulse for each denial
   ``chunk_tag``        in     1       frame tag of the grant or denial
   ``chunk_addr``       in     42      granted chunk address
   ``cfg_head_base``    in     42      head chunk address of local tile 0 of this lane
   ``cfg_chunk_log2``   in     4       chunk size, 2 to 8
   ``stat_busy``        out    1       FIFO, pipeline, command or word queue not empty
   ``stat_flush_done``  out    1       the last FLUSH has written all its words; cleared by CLEAR
   ``stat_overflow``    out    1       one pulse for each tile that overflows
   ``stat_drop``        out    1       one pulse for each record dropped
   ``scan_en``          in     1       scan shift enable
   ``scan_in``          in     4       scan chain inputs
   ``scan_out``         out    4       scan chain outputs
   ===================  =====  ======  ========================================================

The top sends a record, CLEAR or FLUSH only while it holds a credit for the
lane's input FIFO of ``REC_FIFO_DEPTH`` entries, and the lane sends a word
only while it holds a credit for the top's ``WORD_CREDITS`` slots. Both counts
are constants of the package ``plc_pkg``, so every lane is instantiated
without parameter overrides. ``cfg_`` inputs change only while the lane is
idle, before a CLEAR. A grant or denial whose ``chunk_tag`` differs from the
lane's frame tag, which toggles at each CLEAR, is discarded. The lane makes at
most ``CHUNK_POOL_DEPTH`` requests beyond the chunks it holds, and the top
answers each request once, in request order for each lane.

6.1 Register-file clocks (release 1.4)
--------------------------------------

Release 1.4 is revision 3 with the register files' clocks gated. The ports
of both levels, their order and timing, and every function and figure of
revision 3 are unchanged. Each of the lane's ten register files has its
read clock and its write clock driven by a clock gate of its own, so that a
register file sees an edge of ``clk`` only in a cycle in which it may be
accessed. Each gate's enable is a decode of register outputs and is high in
every cycle in which the access enable of its clock pin (``ren_in`` or
``wen_in``) is high.

The 20 gates of each lane are listed below, with paths relative to the lane
instance (``u_lane_0`` to ``u_lane_7`` in ``plc_top``). In the state
register files, *b* is the bank (0 or 1) and *c* the macro of the row (0 to
3, Lane Microarchitecture, section 3).

.. table:: Register-file clock gates of a lane

   ======================================================  =======  ==============================================
   Gate instance                                           Pin      Enabled in a cycle with
   ======================================================  =======  ==============================================
   ``u_state.g_bank[b].g_macro[c].u_sram.u_read_gate``     rclk     a record of bank *b* waiting to read its state
   ``u_state.g_bank[b].g_macro[c].u_sram.u_write_gate``    wclk     a record of bank *b* waiting to write its state
   ``u_word_queue.u_sram_data.u_read_gate``                rclk     a word queue read
   ``u_word_queue.u_sram_address.u_read_gate``             rclk     a word queue read
   ``u_word_queue.u_sram_data.u_write_gate``               wclk     a word queue write
   ``u_word_queue.u_sram_address.u_write_gate``            wclk     a word queue write
   ======================================================  =======  ==============================================

A state read or write happens only when the pipeline advances, and the
state gates do not wait for that decision, so a cycle in which the pipeline
stalls with a record waiting still gives that bank's four macros one edge.
The word queue's gates are enabled exactly in the cycles of its accesses.

A record whose tile has a newer valid record one to five stages ahead of it
takes every state field from the forwarding paths, and release 1.4 issues
no state read for it. Read data of a register file are used only in the
cycle after a read, as in revision 3.

The test enable of every gate is ``scan_en``. With ``scan_en`` at 1, as in
mode ``shift``, every gate passes every edge of ``clk``, so the register
files see each clock edge as in release 1.3, whatever their enables. With
``scan_en`` at 0, in mode ``func`` and in at-speed capture, the enables
decide. The register files are not on a scan chain.
