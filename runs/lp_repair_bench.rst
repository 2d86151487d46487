===========================================
Run record: Bench Runs of the 1.4 Repair
===========================================

1 Faults
========

Three faults of the release 1.4 RTL are tested by a bench of their own,
written from the Interface Specification and the Top-Level
Microarchitecture. A short ``rst_n`` pulse sampled by one or two edges, with
its first low edge F on an edge of ``axil_aclk``, leaves a stale sample in
the first stage of the AXI4-Lite reset synchroniser, because the core reset
stops ``axil_aclk`` before any edge sees the top's ready signal low. The
release then counts that sample, and ``axil_aresetn`` rises one
``axil_aclk`` edge early (Top-Level Microarchitecture, section 10).
``STATUS.BUSY`` reads 0 while a record's second word is on its way to a
write port, and in the read accepted one ``axil_aclk`` cycle after a
``CTRL`` write with a command (Interface Specification, section 5). In mode
``shift`` every clock gate passes every edge, and the design's own
assertions fire on the states that the chains shift in (Design
Specification, section 3).

The runs are a third bench patch, ``lp/tb.patch``, which adds
``plc_repair_tb.sv`` and section 11 of the bench notes to a copy of the
revision 3 bench. ``lp/repair.mk`` applies it in ``build/lp/repair/tb`` and
makes every run with eight lanes (top ``plc_repair_tb_8``) and with four
(``plc_repair_tb_4``), through the ``simulate`` recipe, on the repaired RTL
(``build/lp/rtl``) and on the release 1.4 RTL (``build/lp/rtl_1_4``).

2 Runs of the bench
===================

Each run starts from a power-on reset with every ``wrN_ready`` high. The
table gives what each run drives and what it checks.

.. table:: Repair runs

   ================  ==================================================================
   Run               Sequence and check
   ================  ==================================================================
   ``reset_pulse``   ``rst_n`` low for one and for two edges, F on an ``axil_aclk``
                     edge (phase 0) and one edge before one (phase 1), and 20 edges
                     at both phases as a control, ``axil_rst_n`` high. ``axil_aresetn``
                     must be low from F and high after exactly E + 26 (E + 24 with
                     four lanes), E being the first edge that samples ``rst_n`` high.
   ``busy_record``   After a CLEAR on an idle block, one primitive with the rectangle
                     of tile (0, 0), ID 1 and vertices 0x10000, 0x20000, 0x30000
                     (a 141-bit LITERAL, two data words, both checked). ``STATUS`` is
                     read back to back, one read every 6 edges. Every read accepted
                     from the transfer + 2 until the edge that transfers the second
                     word must show ``BUSY``. Six transfer offsets against the reads
                     give a read at every distance from that edge.
   ``busy_command``  On an idle open frame, ``CTRL`` written with ENABLE and CLEAR,
                     then with ENABLE and FLUSH, accepted at ``axil_aclk`` edge k,
                     and ``STATUS`` accepted at k + 2. The read must show ``BUSY``.
   ``busy_reset``    ``STATUS`` read back to back from the first cycle after
                     ``axil_aresetn`` rises, 41 reads after the power-on reset and
                     after a one-edge and a 20-edge core reset of an idle open
                     frame. Every read must show ``BUSY`` at 0.
   ``scan_shift``    A frame open, 100 primitives taken, the binner quiet. The clock
                     stops around the rise of ``scan_en`` (650 ps after an edge, the
                     next edge 4,905 ps later), 2,200 shift cycles at 10 ns take
                     random ``scan_in`` with both resets high, ``scan_en`` falls
                     650 ps into the last one, and four capture cycles follow. Then
                     a 20-edge core reset and a checked frame of the same LITERAL
                     (every word, ``CNT_PRIMS``, ``CNT_RECORDS``, ``CNT_WORDS``).
                     The simulator must report no message of the block.
   ``scan_armed``    ``scan_shift``, then lane 0's ``a_one_match`` (two dictionary
                     matches forced) and one assertion of the write arbiter (its
                     rank registers cleared) broken for one edge. Both must be
                     reported, and no other message of the block.
   ================  ==================================================================

``busy_reset`` guards the BUSY filter that the second fault calls for. Its
rule, BUSY 0 after a core reset with nothing in flight, held on release 1.4
as well (Interface Specification, section 5).
It and the armed check each have a planted fault: ``plant_busy_reset``
expects ``BUSY`` at 1, and ``plant_unarmed`` breaks both assertions while
``rst_n`` is low, so that neither may be reported.

The make targets and their rules are the following.

.. table:: Targets

   ========================  ===================================================================
   Target                    Passes when
   ========================  ===================================================================
   ``test-lp-repair``        every run passes on the repaired RTL with both lane counts, and
                             ``scan_armed`` shows both forced violations and nothing else
   ``self-test-lp-repair``   every run but ``busy_reset`` fails on the release 1.4 RTL with its
                             own ``FAIL`` line, the scan runs with a message of the block between
                             the start of the shift and the reset after it (which the armed
                             verdict must refuse), ``plant_busy_reset`` fails on its ``FAIL``
                             line, and the armed verdict refuses ``plant_unarmed`` on the
                             repaired RTL
   ========================  ===================================================================

3 Commands and results
======================

Every run below was made on the tree of commit ``6e98008``, which holds the
repair, with the new files beside it and before ``lp/lp.mk`` includes
``lp/repair.mk``. The simulator ran one run at a time.

.. table:: Runs

   =====  ===================================================================  ========================================
   Run    Command                                                              Result
   =====  ===================================================================  ========================================
   LB1    ``make -f Makefile -f lp/repair.mk THREADS=4 test-lp-repair``        fails, 9 of 12 runs; ``busy_reset``
          with ``LP_REPAIR_RTL_rtl`` set to the release 1.4 sources            with four lanes and ``scan_armed`` with
                                                                               both lane counts pass
   LB2    as LB1, with the armed verdict corrected                             fails, 11 of 12 runs (``busy_reset``
                                                                               with four lanes passes)
   LB3    ``make -f Makefile -f lp/repair.mk THREADS=4 test-lp-repair``        pass, 12 runs (11 s)
   LB4    ``make -f Makefile -f lp/repair.mk THREADS=4 self-test-lp-repair``   pass, 16 verdicts (14 s)
   LB5    both targets with ``lp/repair.mk`` included at the end of a copy of  pass, as LB3 and LB4 (18 s)
          ``lp/lp.mk``, so that it is read before ``lp/bench.mk``
   =====  ===================================================================  ========================================

LB1 and LB2 show the pass target failing on the unrepaired RTL. In LB1 the
armed verdict of ``scan_armed`` passed a log full of assertion reports,
because awk counted the messages before the forced violations under an
empty key while the verdict read key 0. The verdict now starts from phase
0 (LB2), and ``self-test-lp-repair`` requires it to refuse the release 1.4
log of ``scan_armed``.

The table compares both RTLs, runs LB3 and LB4.

.. table:: Release 1.4 against the repair (LB3, LB4)

   ================  =====  ====================================================  ===========================
   Run               Lanes  Release 1.4                                           Repaired
   ================  =====  ====================================================  ===========================
   ``reset_pulse``   8      E + 24 after one- and two-edge pulses at phase 0,     E + 26 in all six
                            E + 26 at phase 1 and for the control
   ``reset_pulse``   4      E + 22 at phase 0, E + 24 otherwise                   E + 24 in all six
   ``busy_record``   8      BUSY 0 in reads 3, 2 and 1 edges before the second    BUSY 1 at distances 1
                            word (offsets 0, 5, 4)                                to 19
   ``busy_record``   4      BUSY 0 in the read 1 edge before the second word      BUSY 1 at distances 1
                                                                                  to 17
   ``busy_command``  8, 4   0x00000001 at k + 2, both commands                    0x00000003
   ``busy_reset``    8      BUSY 1 in the first read after the one-edge reset     BUSY 0 in all 123 reads
   ``busy_reset``    4      BUSY 0 in all 123 reads                               BUSY 0 in all 123 reads
   ``scan_shift``    8      17,623 reports of ``a_one_match``, every lane, from   none, 2,050 words checked
                            the second shift edge and in the capture cycles
   ``scan_shift``    4      8,813 reports of ``a_one_match``                      none, 1,026 words checked
   ``scan_armed``    8, 4   as ``scan_shift``                                     both violations reported
   ================  =====  ====================================================  ===========================

On release 1.4 with eight lanes, ``busy_reset`` fails in the first read
after its one-edge reset. That reset has F on an edge of ``axil_aclk``, so
``axil_aresetn`` is high after E + 24, as in ``reset_pulse``, and the first read
still sees the north idle flag's reset value. A copy of the bench that
printed the release (not kept) showed the E + 24. With four lanes the run
passes. Some lines of the release 1.4 logs (LB4, eight lanes) follow. The
first report of ``a_one_match`` in ``scan_shift`` comes at 514.770 ns, the
second shift edge.

.. code-block:: text

   one-edge pulse, phase 0: F at edge 80, E at 81, axil_aresetn high after E + 24
   FAIL busy_record: offset 0: STATUS read accepted 3 edge(s) before the second word's transfer returned 0x00000001 (BUSY 0)
   FAIL busy_command: ENABLE and CLEAR: CTRL accepted at edge k = 478, STATUS accepted at k + 2 read 0x00000001 (BUSY 0)
   scan: shift starts at 499.865 ns

4 Not checked
=============

* The reads of ``busy_record`` accepted at the transfer edge and at the
  edge after it read ``BUSY`` 0 on both RTLs, and are printed and not
  judged. A registered status bit cannot show a transfer sooner, and the
  Interface Specification gives no delay for ``BUSY``.
* ``busy_record`` sends its record to tile (0, 0) of lane 0 alone. Lanes
  in other rows and records of other lengths are not run.
* ``busy_command`` judges only the read at k + 2. Later reads until the
  command completes are not judged.
* ``busy_reset`` cannot fail on release 1.4 with four lanes, since its rule
  held there, so its planted fault stands in for that failure.
* The armed check breaks one assertion of the lane and one of the top.
  The other assertions are taken to be armed by the same reset.
* The shift runs take one seed. No run checks the chains' contents, and
  the AXI4-Lite and write ports are not judged from the start of the shift
  until the reset after it ends.
* ``busy_reset`` presents its first read in the first cycle after
  ``axil_aresetn`` rises, one ``axil_aclk`` cycle before a master that waits
  to sample it high. The repaired RTL accepts that read 6 edges after the
  rise and release 1.4 after 4 (LB3, LB4), because the register side now
  leaves reset two edges after ``axil_aresetn`` (Top-Level
  Microarchitecture, section 10). No run judges that delay.
* The fourth fault of the same release, the AXI4-Lite reset reaching core
  registers without a synchroniser, has no zero-delay test and is not run.
