=========================================
NOUAKCHOTT-PLC Lane Microarchitecture
=========================================

``plc_lane`` is one of the eight identical hardened partitions. It owns 256
tiles, takes one record a cycle from the spine, encodes each record against
its tile's state and the lane's dictionary, packs the code into the tile's
partial word and sends completed words and links back to the spine. Ports,
codes, chunk formats and resets are those of the Interface Specification,
sections 4 and 6. Every lane port is driven or captured by a register at
the lane edge.

1 Modules
=========

The lane is built from the modules below, one module a file under
``rtl/lane``. The types of records, tile state and codes are in the package
``plc_lane_pkg``.

.. table:: Lane modules

   =========================  ==================================================================
   Module                     Function
   =========================  ==================================================================
   ``plc_lane``               reset and port registers, configuration, status, instances
   ``plc_lane_fifo``          16-entry input FIFO and ``rec_credit``
   ``plc_lane_issue``         CLEAR and FLUSH walk, issue and read registers, forward selects
   ``plc_lane_state``         tile-state store, two banks of four ``plc_sram_128x64``
   ``plc_lane_forward``       read stage: forwarding and encoder compares
   ``plc_lane_dictionary``    32-entry dictionary with tile tags and fill pointer
   ``plc_lane_encoder``       code choice, field formats, code length, encoder-field update
   ``plc_lane_offset``        offset update, code assembly and shift
   ``plc_lane_merge``         word and link pushes, pipeline advance, write-back and history
   ``plc_lane_chunk_pool``    four prefetched chunks, requests and answers
   ``plc_lane_word_queue``    64-word queue in two ``plc_sram_64x64``, word credits
   =========================  ==================================================================

2 Pipeline
==========

2.1 Stages
----------

A record moves through six stages after the input FIFO. Each stage works on
the record in its input register and loads the next stage's register. The
stages are listed below with the register that feeds them.

.. table:: Pipeline stages

   ============  ===========  ===================================================================
   Stage         Register     Work
   ============  ===========  ===================================================================
   Issue         issue        Takes the FIFO head or the next step of a CLEAR or FLUSH walk.
                              Drives the macro read address. Compares the tile with the four
                              records ahead and forms one-hot forward selects. Forms ID - 1,
                              v2 - 1 and the block compares of v1 with v0 and v2 with v1.
   Read          read         Receives the macro row, forwards newer fields, compares the record
                              with the forwarded encoder fields and looks the pair up in the
                              dictionary.
   Encode        encode       Closes the encoder loop, corrects the lookup, chooses the code,
                              inserts a LITERAL's pair, forms the fields, their one-hot positions
                              and the code length, and updates the encoder fields.
   Offset        offset       Closes the offset loop. Adds offset and length (8 bits), which gives
                              the words completed and the new offset. Assembles the code (at most
                              141 bits) and shifts it by the offset into four words. Forms the
                              head pointer of a CLEAR step.
   Merge         merge        Closes the merge loop and writes one word or link a cycle into the
                              word queue. Sets the tile's partial word, pointer and overflow bit.
   Write-back    write-back   Writes the whole tile state (256 bits) to the macros on the
                              advancing edge, and moves it to the history register.
   ============  ===========  ===================================================================

The whole pipeline, from the issue register to the history register, moves
on one signal, ``advance``. A record therefore keeps its distance to every
other record in flight, which is what the forwarding below relies on. The
input FIFO keeps accepting records while the pipeline holds.

2.2 Pipeline advance
--------------------

``advance`` is high in every cycle in which the merge stage finishes its
record or holds none. A record takes one merge cycle for each word that it
writes to the queue, and one more for each link. The causes of extra cycles
are given below.

.. table:: Merge cycles of one record

   ================================  ============================================================
   Case                              Merge cycles
   ================================  ============================================================
   Code completes no word or one     1
   Code completes two or three       2 or 3 (offset plus length reaches 128 or 192 bits)
   Word goes to a link slot          1 more, for the link word
   FLUSH of a tile                   1 or 2 words, each with a link where it falls on slot C-1
   CLEAR step, or overflowed tile    1
   No chunk held at a link slot      waits while a request is outstanding or none was denied
   Word queue full                   waits while the queue and its write register hold 64 words
   ================================  ============================================================

A step at a link slot with no chunk, no request outstanding and a denial of
the current frame writes the overflow link and ends the record in that
cycle. The macro read enable and write enable both include ``advance``.
From release 1.4 the register files' clock enables do not (section 10.1).
The register file's output is defined only in the cycle after a read, so
when a record stops in the read stage the forwarding stage copies the row
into its own hold register (``held_state``, behind a clock gate of its own)
and takes the row from there until the record moves on. A register of the
last cycle's ``advance`` selects between the macro output and the copy.

2.3 Forwarding
--------------

A record sees the tile state left by the previous record of its tile. Three
groups of fields are final at different stages: the encoder fields (last ID,
strip pair, base) after the encode stage, the bit offset after the offset
stage, and the merge fields (partial word, pointer, overflow bit) after the
merge stage. The macro row of a record misses the writes of the five records
ahead of it, because the record five places ahead writes on the edge of the
read and the nearer four have not written yet. Each group is therefore
corrected wherever a newer value has become final, and the record one place
ahead is taken in a one-cycle loop inside the stage that uses the group.

The table below gives every forwarding path. "k ahead" is the record k places
ahead of the one being corrected, and the condition is always that it is
valid and of the same tile. Where several match, the nearest wins. The tile
compares are taken one stage early and registered.

.. table:: Forwarding paths

   ===============  ===============================  ===========  ==============
   Fields           Source register (record)         Into stage   Use
   ===============  ===============================  ===========  ==============
   encoder fields   offset register (1 ahead)        encode       loop
   encoder fields   offset register (2 ahead)        read         carried
   encoder fields   merge register (3 ahead)         read         carried
   encoder fields   write-back register (4 ahead)    read         carried
   encoder fields   history register (5 ahead)       read         carried
   bit offset       merge register (1 ahead)         offset       loop
   bit offset       merge register (2 ahead)         encode       carried
   bit offset       merge register (3 ahead)         read         carried
   bit offset       write-back register (4 ahead)    read         carried
   bit offset       history register (5 ahead)       read         carried
   merge fields     write-back register (1 ahead)    merge        loop
   merge fields     write-back register (2 ahead)    offset       carried
   merge fields     write-back register (3 ahead)    encode       carried
   merge fields     write-back register (4 ahead)    read         carried
   merge fields     history register (5 ahead)       read         carried
   dictionary       insertion of 1 ahead             encode       lookup fix
   ===============  ===============================  ===========  ==============

The encode stage does not compare the record with the carried encoder fields
itself. The read stage takes those compares (ID against last ID + 1, v0 and
v1 against the strip pair, v2 against strip_b + 1, v0 and v2 against the
base) and the encode stage chooses between them and its own compares against
the loop register. Because the base always has its low 8 bits clear, a
vertex v fits a V field of 9 bits when v[31:8] equals the base, and the base
after any V field is that vertex's v[31:8].

The history register holds one record, as the write-back register moves into
it on each advancing edge. A record in the write-back register for several
cycles writes only once, on the edge at which it leaves.

Every group of fields has a path from each of the five records ahead, so a
record with a valid record of its tile one to five places ahead uses none of
its macro row. From release 1.4 the issue stage issues no read for such a
record. A fifth tile compare, against the read register (1 ahead), joins
the four behind the selects, and the read request is the issue register's
valid bit, an operation other than CLEAR and no match among the five. In the
workload this halves the state reads of every lane, from 1,536 to between
770 and 774 (run LR9). The read stage's hold register may then copy an
undefined row, which no select takes.

3 Tile state
============

Each tile's state is one row of 256 bits across four macros of one bank.
The bank is bit 7 of the local tile index and the row is bits 6 to 0. The
fields are placed as below.

.. table:: Tile-state row

   =======  =========  ==================================================
   Macro    Bits       Field
   =======  =========  ==================================================
   0        31:0       last ID
   0        63:32      strip_a
   1        31:0       strip_b
   1        55:32      base, bits 31:8 of the vertex-block base
   1        61:56      bit offset
   1        62         overflowed
   2        63:0       partial word
   3        41:0       pointer (word address of the next data word)
   =======  =========  ==================================================

Unused bits are written as 0. The architecture's run count has no field,
because the code format keeps no count. Every write is a whole row, so
``wmask_in`` is tied high. In the project's models ``wmask_in`` is a write
enable for each bit, ``rdata_out`` takes the row on a clock edge with
``ren_in`` high and becomes unknown on any other edge, because the kit's
views leave the output undefined after a cycle without a read. A read on the
edge that writes the same row returns the old word.

4 Encoder and dictionary
========================

The codes, their order and their fields are those of the Interface
Specification, section 4.5. The encode stage registers the four fields in
their final form (flag bit first) and a one-hot position for each, so that
the offset stage only ORs placed fields. The positions that can occur are
listed below.

.. table:: Field positions in a code (bit of the field's flag)

   ===========  ========  ==========  ==================================
   Field        STRIP     DICT        LITERAL
   ===========  ========  ==========  ==================================
   ID (full)    2         8           9
   V of v0      none      none        10 or 42
   V of v1      none      none        19, 43, 51 or 75
   V of v2      3 or 35   9 or 41     28, 52, 60, 76, 84 or 108
   ===========  ========  ==========  ==================================

The dictionary is looked up in the read stage with the record's tile and
pair, one cycle before the encode stage may insert. The encode stage then
corrects the result for the record one place ahead. If that record was a
LITERAL of the same tile and pair, the lookup hits on its slot. If it was a
LITERAL into the slot that the lookup found, or a CLEAR step, the lookup
misses. A pair enters the dictionary only after a miss, so at most one entry
can match. Insertion takes the slot of the fill pointer on the advancing
edge, and every CLEAR step invalidates all entries and sets the pointer to 0.

5 Merge
=======

The offset stage delivers the code shifted by the tile's offset as four
words W0 to W3 (204 bits), the number of words that it completes and the new
offset. The merge stage then writes one word a cycle at the tile's pointer:
first the partial word ORed with W0, then W1 and W2 as far as they are
complete. Before a data word whose pointer is at slot C-1 it writes the link
in a cycle of its own and moves the pointer to slot 0 of the chunk taken.
After the last word, the partial word is the first incomplete word and the
pointer is one past the last data word.

A FLUSH step appends END (4 bits) and also writes the word that holds the end
of the stream when the new offset is not 0. That word goes to the pointer,
with a link first if the pointer is at slot C-1, and the pointer stays on it.
A FLUSH step thus writes at most three words. A tile with no record writes
END at bit 0 of slot 0 of its head chunk.

At a link slot the merge stage takes the oldest chunk of the pool if one is
held. With none held it waits while a request is outstanding or no denial
has come. Otherwise it writes a link with bit 63 set, marks the tile
overflowed, drops the data word and ends the record. A record to an
overflowed tile is encoded as usual (the dictionary and the encoder fields
and offset change), writes nothing and leaves the merge fields as they were.
``stat_drop`` pulses once for every record that is dropped and for the
record during which the overflow happens, and ``stat_overflow`` once for each
overflow. An overflow during a FLUSH step pulses ``stat_overflow`` only. An
overflowed tile writes nothing at FLUSH.

6 Commands
==========

CLEAR and FLUSH enter the FIFO like records and take one credit each. When
the issue stage takes one from the FIFO it returns the credit and issues 256
steps, one a cycle for tiles 0 to 255, which flow through the pipeline as
records do. The FIFO is not read while a walk runs.

A CLEAR step writes the state of Interface Specification section 4.4, with
the pointer ``cfg_head_base`` + (tile << ``cfg_chunk_log2``). It reads no
macro row. In the encode stage every CLEAR step invalidates the dictionary,
so the first record after the walk sees it empty. When the step of tile 0
finishes the merge stage, the lane empties its chunk pool, toggles its frame
tag, clears ``stat_flush_done`` and lifts the hold on chunk requests that it
set when the CLEAR left the FIFO.

A FLUSH step of each tile appends END as in section 5. When the step of tile
255 has left the merge stage and the word queue, its write register and the
output register are all empty, ``stat_flush_done`` is set.

7 Chunk pool
============

The pool holds up to four granted chunks (``CHUNK_POOL_DEPTH``) in a FIFO of
registers. The lane asks for chunks so that the chunks held and the requests
outstanding never exceed four, one ``chunk_req`` pulse a cycle. It asks
nothing before its first CLEAR, after a denial of the current frame, or while
a CLEAR is on its way from the FIFO to the merge stage.

Each grant or denial retires one outstanding request, whatever its
``chunk_tag``. Only answers whose tag equals the lane's frame tag are used: a
grant adds its address to the pool and a denial marks the frame denied. The
frame tag is 0 after reset and toggles at each CLEAR as described in section
6, so a grant of the previous frame that arrives afterwards is discarded.

8 Word queue and credits
========================

Words and links leave the merge stage through a write register into a queue
of 64 entries, held in two ``fakeregfile_64x64`` macros (the word in one, the
42-bit address in the other). A word can be read on the edge after the one
that wrote it. A read is issued when the queue holds a word and the lane has
a word credit, counting a credit that arrives in the same cycle, and the
read data is loaded straight into the output register that drives
``word_valid``, ``word_addr`` and ``word_data``. ``word_valid`` is high for
one cycle for each word.

The depths below follow from the credit loops of the Top-Level
Microarchitecture, section 5, and from the lane's own bursts.

.. table:: Credit and queue depths

   =======================  =======  ============================================================
   Item                     Depth    Reason
   =======================  =======  ============================================================
   Input FIFO               16       Covers the record loop of 12 edges at row 3, in which the
                                     lane takes 2 edges from input register to ``rec_credit``,
                                     and takes the records that arrive while the merge holds.
   Word credits             8        Slots of the lane's word buffer in the top. The lane takes
                                     2 edges from ``word_credit`` to its word register.
   Word queue               64       One macro depth. It holds the words of long codes, links and
                                     the 256 or more words of a FLUSH while credits are short.
   Chunk pool               4        Covers most of the request to answer loop of about 10
                                     edges. A merge stage that links faster than that waits.
   =======================  =======  ============================================================

9 Latency
=========

The table below gives the cycles at the lane ports. Cycle 0 is the cycle in
which the input first has the level named at the port, and the figure is
the cycle in which the result is seen at the port. These figures were
measured in a simulation of the lane alone with an idle pipeline, credits
in hand and no stall, except that the lane was busy with a CLEAR walk when
``rst_n`` fell.

.. table:: Lane latency

   ================================================================  ========
   Path                                                              Cycles
   ================================================================  ========
   ``rec_valid`` to the record in the input register                 1
   ``rec_valid`` to ``rec_credit`` for that entry                    3
   ``rec_valid`` to the first word of its code on ``word_valid``     11
   ``word_credit`` to the next waiting word on ``word_valid``        3
   ``rst_n`` low to every output at its reset value                  2
   ``rst_n`` high to the first ``rec_valid`` that the lane takes     1
   ================================================================  ========

The record to word path counts 1 cycle in the input register, 1 in the FIFO,
6 in the pipeline, 1 in the queue's write register, 1 from the macro write to
its read and 1 in the output register. A record sustains one a cycle,
including back-to-back records to one tile, as long as the merge stage needs
one cycle for each.

10 Reset, clocks and test
=========================

``rst_n`` is synchronous. Like every other input it is captured in a
register at the lane edge, and the lane's logic is reset from that register
and not from the port. The port's input budget leaves too little of the
cycle to reach every reset pin in the lane, while a net driven by a register
can be buffered in the layout. The lane therefore enters and leaves reset a
cycle later than its port shows (section 9), and the top feeds each row one
edge earlier to make up for it (Top-Level Microarchitecture, section 10).

Every register that steers control has a synchronous reset: valid bits,
pointers and counters, the walk, the merge step, the dictionary valid bits
and fill pointer, the chunk pool counters, the frame tag and the status
outputs. Data registers and the reset register itself have no reset. After
reset the lane holds 8 word credits and no chunk, and its tile state is
undefined until the first CLEAR.

The wide register groups are clocked through ``plc_clock_gate`` with
``scan_en`` as test enable: each FIFO entry, each dictionary entry, each
chunk-pool entry, the data of every pipeline register, the merge stage's
running state and the word queue's write and output registers. ``scan_out``
is tied to 0 and ``scan_in`` is not read in the RTL, because the four chains
are stitched in the layout.

10.1 Register-file clock gates (release 1.4)
--------------------------------------------

The kit's register-file views charge every edge of ``rclk`` and ``wclk``,
whether or not it reads or writes, and in release 1.3 every clock pin took
every edge of ``clk``. In release 1.4 each of the 20 clock pins of a lane is
driven by a ``plc_rf_clock_gate`` of its own inside the memory wrapper,
``u_read_gate`` for ``rclk`` and ``u_write_gate`` for ``wclk``, beside
``u_macro``. The wrappers take a clock enable for each port beside the
access enable, which drives ``ren_in`` or ``wen_in`` as before. Each gate's
test enable is ``scan_en``, brought down to the wrappers, so in mode
``shift`` every gate passes every edge and the register files are clocked
as in release 1.3.

The clock enables below are decodes of register outputs. ``advance`` is left
out, because it is decided late in the cycle from the word queue's space,
the chunk pool and the link-slot test. It stays on ``ren_in`` and
``wen_in``, so a clock enable is high in every cycle in which its access
enable is high.

.. table:: Register-file clock enables

   ================  ====================================================  ==================================================
   Clock pins        Clock enable                                          Source registers
   ================  ====================================================  ==================================================
   state ``rclk``    ``state_read_request`` and ``read_tile[7]`` = bank    ``issue_valid``, ``issue_record.op``,
                                                                           ``state_read_tile[7]``, and the tile compares of
                                                                           ``issue_record`` with the read, encode, offset,
                                                                           merge and write-back registers (section 2.3)
   state ``wclk``    ``writeback_valid`` and ``write_tile[7]`` = bank      ``writeback_valid``, ``writeback_address[7]``
   queue ``rclk``    ``read``                                              ``stored``, ``credits``, ``credit_in``
   queue ``wclk``    ``write_valid``                                       ``write_valid``
   ================  ====================================================  ==================================================

The word queue's read counts a credit that arrives in the same cycle, but
that credit comes from the lane's port register ``credit_in``, so the exact
read serves as the clock enable. The state enables are wider than the
accesses by the stalled cycles in which a record waits in the issue or
write-back register. Such a cycle gives the bank's four macros one edge
without an access, after which the macro model's read data is undefined as
after any such edge. The hold register of the read stage covers that, as in
release 1.3.

The workload run gave the shares below, over the 3,910 cycles that each
lane's register files see and all eight lanes (run LR9). The stalled edges
come mostly from the words phase, in which one record holds the merge stage
for several word pushes. On average 6.0 of a lane's 20 clock pins take an
edge in a cycle, against 20 in release 1.3, and 2.1 of those 6.0 are stalled
edges of the state macros.

.. table:: Clock edges and accesses in the workload (run LR9)

   ==================  ====  ======================  ======================  =============================
   Clock pins          Pins  Enabled, % of cycles    Access, % of cycles     Edges without an access, %
   ==================  ====  ======================  ======================  =============================
   state ``rclk``      8     22.6                    9.9                     56
   state ``wclk``      8     39.2                    26.2                    33
   queue ``rclk``      2     27.1                    27.1                    0
   queue ``wclk``      2     27.1                    27.1                    0
   ==================  ====  ======================  ======================  =============================

The register file's clock pin loads its gate with 25 fF, and the view allows
a transition of 227 ps. The gate is ``ICGx4_ASAP7_75t_R``, one for each pin,
chosen from the kit's SS tables of its clock-gate cells (input slew 40 ps,
rising output) below. It is the smallest cell that keeps the transition
near half the limit with a short wire added, and it has the 2.06 fF clock
pin of ``ICGx1`` and about the same enable setup (67 ps for a rising and
51 ps for a falling enable). ``ICGx1``, the cell of ``plc_clock_gate``,
exceeds the limit. The DC cells are faster but load the tree with 5.6 fF
and need about 115 ps of enable setup.

.. table:: Clock-gate cells at SS into one register-file clock pin

   ===========  ==============  ===================  ==============  ===================
   Cell         Delay, 23 fF    Transition, 23 fF    Delay, 46 fF    Transition, 46 fF
   ===========  ==============  ===================  ==============  ===================
   ICGx1        171 ps          329 ps               318 ps          653 ps
   ICGx2        102 ps          167 ps               176 ps          330 ps
   ICGx3        82 ps           115 ps               131 ps          223 ps
   ICGx4        73 ps           88 ps                110 ps          169 ps
   ICGx5        69 ps           74 ps                99 ps           139 ps
   ICGx4DC      63 ps           87 ps                100 ps          167 ps
   ===========  ==============  ===================  ==============  ===================

Into 25 fF the x4 cell gives about 76 ps and a 95 ps transition, and into
30 fF 84 ps and 113 ps. The gate's clock pin is placed on the lane's tree at
the macro pin's release 1.3 arrival less that delay, so the macros keep
their early branch. The state read enable carries an 8-bit tile compare and
an OR of five matches, and must meet the gate's setup at that early clock.

11 Points of interpretation
===========================

The Interface Specification leaves the points below open. The lane behaves as
stated.

- The merge stage writes at most one word a cycle. A code is placed whole,
  so a code over 64 bits takes as many merge cycles as the words that it
  completes, not one cycle for each 64-bit piece. The stream is the same.
- A FLUSH leaves each tile's pointer on the word that holds END. Records
  after a FLUSH without a CLEAR would rewrite that word and are not
  supported.
- A CLEAR must reach the lane only after every chunk request of the lane
  has been answered, as the top sends it (Interface Specification,
  section 4.3). The lane requests nothing while a CLEAR is on its way to
  the merge stage, so a record ahead of the CLEAR that needs a chunk after
  the last open request was answered with an old tag waits until a reset.
- A ``rec_op`` of 3 takes an entry and returns its credit, and does nothing
  else.
- ``cfg_chunk_log2`` is held between 2 and 8 inside the lane as well.
- ``stat_busy`` is high while the input register, the FIFO, a walk, any
  pipeline register, the word queue with its write and output registers, or
  a CLEAR between FIFO and merge stage holds anything.
