======================================================
Run record: Release 1.4 Bench, Mutants and Equivalence
======================================================

1 Change
========

Release 1.4 is revision 3 with the read and write clocks of each of a
lane's ten register files driven through a clock gate of their own
(Interface Specification, section 6.1). The change is the third RTL patch,
commit ``a870955``: an ``ICGx4`` gate for each clock pin inside the memory
wrappers, clock enables taken from registers without ``advance``, the test
enable on ``scan_en``, and no state read for a record whose tile has a
newer record one to five stages ahead. The locked bench (``tb/``, both
bench patches and ``tests/cases/``) was not changed. ``lp/bench.mk`` holds
the three targets below, and ``make lp-rtl`` makes the patched copy that
they read.

.. table:: Targets

   ==================  ==========================================================================
   Target              Passes when
   ==================  ==========================================================================
   ``test-lp``         all twelve runs pass on the patched RTL, and each prints exactly the bench
                       lines of the same run on revision 3, the three figures included
   ``lp-mutants``      the patched copy passes every run, each patch of ``lp/mutants/`` fails a
                       run, and each patch of ``lp/survivors/`` passes every run
   ``lp-equiv-rtl``    every unit is proved equal to revision 3 (exit 0)
   ==================  ==========================================================================

The locked bench has a simulation model of ``ICGx1`` only. Every kit clock
gate latches ``ENA`` or ``SE`` while the clock is low and differs only in
drive, so ``test-lp`` simulates ``ICGx4`` with the bench's ``ICGx1`` model
under the x4 name, written into ``build/lp/bench/models``.

2 Runs
======

LV0 tried each target on the empty third patch, where the patched copy
equals revision 3. There a trial mutant with the wrong bank bit on the
state reads was killed, a patch that changes only a comment was reported
as a survivor and failed ``lp-mutants``, and a patch with a syntax error
stopped the target at run 0. LV1 to LV12 ran on commit ``a870955``.
Simulator runs went four at a time, and every equivalence run had four
threads.

.. table:: Runs

   =====  ==============================================  ==============================================
   Run    Command                                         Result
   =====  ==============================================  ==============================================
   LV0    ``test-lp``, ``lp-mutants``, empty patch        24 runs pass, all equal, trial patches as
                                                          described above
   LV1    ``make -j4 test-lp``                            pass, 12 runs equal to revision 3 (18 s)
   LV2    ``make -j4 lp-mutants``, 14 patches             pass, 9 killed, 5 listed survivors (2 min)
   LV3    wrappers, read data compared at the port        both INCONCLUSIVE (exit 2)
   LV4    ``lp-equiv-lane``, ``lp-equiv-top``             lane NOT-EQUIVALENT (exit 1), top EQUIVALENT
   LV5    wrappers, read data shown after a read only,    both INCONCLUSIVE (exit 2), after 337 s and
          gates as enables                                598 s
   LV6    ``make -j4 lp-mutants``, 15 patches             pass, 10 killed, 5 listed survivors (2 min)
   LV7    ``lp-equiv-lane`` with revision 3 as the        EQUIVALENT (exit 0), 5 s
          candidate
   LV8    ``test-lp`` on the copy of                      fails at runs 1 and 4
          ``state_read_gate_bank_bit``
   LV9    wrappers as LV5, models that keep read data     both EQUIVALENT (exit 0), 7 s and 16 s
   LV10   ``lp-equiv-sram_128x64`` on two mutant copies   ``wrapper_write_gate_swapped`` NOT-EQUIVALENT,
                                                          ``enable_test_enable_swapped`` EQUIVALENT
   LV11   ``lp-equiv-lane_models``                        INCONCLUSIVE (exit 2), budget of 1,800 s used
   LV12   ``make lp-equiv-rtl``                           fails: lane and lane_models not proved
   =====  ==============================================  ==============================================

3 Bench and mutants
===================

Every run passes on the patched RTL, and the bench prints the same lines
as on revision 3, cycle numbers included (LV1). The figures are below.

.. table:: Bench figures, revision 3 and release 1.4 (LV1)

   ===============================  ==========  ===========
   Figure                           Revision 3  Release 1.4
   ===============================  ==========  ===========
   ``records_per_kcycle``           8000        8000
   ``words_per_kcycle``             4000        4000
   ``farthest_lane_latency``        5           5
   ===============================  ==========  ===========

Each mutant runs ``smoke``, ``workload`` and ``random`` first. ``smoke``
reads and writes both banks with every code kind, ``workload`` keeps the
pipeline and word queue busy on every cycle, and ``random`` stalls both
through random write-port readiness. A mutant that passes them gets the
other nine runs. A run kills a mutant only if it failed after the bench
printed its start line, so a copy that does not build stops the target.

.. table:: Mutants (LV2, LV6)

   ================================  =========================================  ======================
   Patch                             Change                                     Killed by
   ================================  =========================================  ======================
   ``state_read_gate_low``           read gate of bank 1, macro 3 held low      smoke workload random
   ``state_write_gate_low``          write gate of bank 0, macro 1 held low     smoke workload random
   ``state_read_gate_bank_bit``      read gates decode tile bit 6, not bit 7    smoke workload random
   ``state_write_gate_bank_bit``     write gates decode tile bit 6, not bit 7   smoke workload random
   ``state_read_gate_other_bank``    read gates enable the other bank           smoke workload random
   ``queue_read_gate_low``           address queue read gate held low           smoke workload random
   ``queue_write_gate_low``          data queue write gate held low             smoke workload random
   ``queue_write_gate_push``         data queue write gate on ``push``, one     smoke workload random
                                     cycle early
   ``read_skip_bank_alias``          state read skipped for a record ahead      workload random
                                     whose tile differs in bit 7 alone
   ``wrapper_write_gate_swapped``    128x64 wrapper's write gate on the read    smoke workload random
                                     clock enable
   ================================  =========================================  ======================

The five survivors, an enable held high on state reads and on the data
queue's writes, the test enable inverted, the test enable tied to 0, and
enable and test enable swapped, are listed with the check that sees each
in Release 1.4 Clock-Gate Mutant Survivors (``lp/survivors/``). None of
them changes a port in mode ``func``.

``test-lp`` was seen to fail on a bad input in LV8, on the copy of
``state_read_gate_bank_bit`` (read gates on tile bit 6). Its first lines::

   ERROR: build/plc_top_eco2/tb/plc_tb_lists.sv:105: 363.285 ns: port 0 writes address
          00001000ec0 a second time in one frame (first 90882c034192ba07, now ead92c034193ba17)
   ERROR: .../lane/plc_lane_merge.sv:276: [ProcAssertFail] concurrent assertion failed
          Scope: plc_tb.dut.u_lane_0.u_merge.a_step_in_range
   BENCH FAIL: watchdog

4 Equivalence
=============

``lp-equiv-rtl`` synthesizes each unit from the patched RTL and proves the
netlist against the revision 3 RTL with the project's equivalence settings
(``tools/``). The results are below.

.. table:: Equivalence units

   ================  ====================================  =======================================
   Unit              Register files                        Result
   ================  ====================================  =======================================
   ``top``           lane as a box                         EQUIVALENT, 10 s (LV4)
   ``sram_64x64``    model, harness                        EQUIVALENT, 7 s (LV9)
   ``sram_128x64``   model, harness                        EQUIVALENT, 16 s (LV9)
   ``lane``          boxes compared at their pins          NOT-EQUIVALENT, 29 points (LV4)
   ``lane_models``   proof models as logic                 INCONCLUSIVE, 1,763 s (LV11)
   ================  ====================================  =======================================

The top's RTL is unchanged by the patch, and the proof of the top with the
lane as a box says no more than that.

Each wrapper unit proves one memory wrapper with its model under the rule
of section 6.1, that a clock enable is high in every cycle of its access
enable. Its harness raises the clock enable with the access enable, and in
any other cycle as a free input chooses, and leaves ``scan_en`` free, so
the proof holds in ``shift`` as in ``func``. The harness shows the read
data only in the cycle after a read, where the register files' views
define it. Two attempts had no answer. LV3 compared the read data at the
port, where revision 3 leaves it unknown after an edge without a read and
the gated copy keeps the last word. LV5 showed the read data after a read
only and took the gates as enables, and still the checker paired no
registers::

   diagnosis: registers without partner (clock gates): candidate u_sram.u_read_gate.u_icg, ...
   diagnosis: no trace: no run was found that reaches a case in which the designs part
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

LV9 gave both sides a copy of the proof model that keeps its read data on
an edge without a read, made at build time by ``lp/bench.mk``. In the
cycle after a read both models give the word read, so the data that the
harness shows is the same with either model, and both wrappers were proved
with ``golden_x: free``. The pass is under ``clock_gates: as_enables``, so
the gate is taken as the enable of the register file's flops and its own
glitch behaviour is left to timing::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops)

The same unit on the copy of ``wrapper_write_gate_swapped`` failed, with
8,191 differing points and the write gate as the suspect (LV10), and on
``enable_test_enable_swapped`` it passed, which shows that survivor to be
an equivalent mutant.

The lane with its register files as boxes cannot be proved, and the
checker shows why. Of its 29 differing points, those it reports are the
``rclk``, ``wclk`` and ``ren_in`` pins of the state register files: the
clock pins now see a gated clock, and ``ren_in`` is low for the state
reads that release 1.4 no longer issues. Both changes are meant. The same
unit with revision 3 on both sides passed in 5 s (LV7), so the setup itself
does not fail.

With the register files as logic from the proof models (LV11), the lane
has 254,526 cells, 74,763 of them flops, against 19,817 with boxes, and the
search for a relation between the registers used up its half hour::

   diagnosis: points that differ, with registers paired by name or behaviour (573): ...
   diagnosis: 7388 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
            share at 1763 s; no-proof no relation between the registers was found

Run P1 of the testbench's mutant proofs ended the same way on the 1.0
lane, with most unpaired registers in the register-file arrays (NOUAKCHOTT-PLC
Testbench, section 7.6).
``lp-equiv-rtl`` therefore fails (LV12):

.. code-block:: text

   Unit           Verdict            Exit
   lane           NOT-EQUIVALENT     1
   lane_models    INCONCLUSIVE       2
   top            EQUIVALENT         0
   sram_128x64    EQUIVALENT         0
   sram_64x64     EQUIVALENT         0
   some units are not proved equal to revision 3

What is proved is each memory wrapper with its gates, under the enable
rule, in both modes, and the unchanged top. What is not proved is the lane:
that every state and word-queue clock enable covers its access enable in
the lane's own logic (by construction the access enable is the clock
enable and ``advance``), and that the state reads that release 1.4 no
longer issues are never needed. Both rest on the bench and its mutants.

5 Open items
============

- ``lp-equiv-rtl`` fails. The lane is not equal at the register-file pins,
  by design, and the lane with its register files as logic is undecided.
  The gating inside each wrapper is proved, and the skipped state reads
  and the enables of the lane are not.
- The bench has no model of ``ICGx4``. The model used here is derived at
  run time from the bench's ``ICGx1`` model. A model of the new cell kept
  with the RTL or the bench would remove that step.
- ``test_enable_low`` is seen by no locked check and by no proof on the
  models. A netlist check that every register-file gate's ``SE`` pin is on
  ``scan_en`` would see it.
- The bench never drives ``scan_en``, so shift mode is not simulated on
  the RTL.
