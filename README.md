# NOUAKCHOTT-PLC

NOUAKCHOTT-PLC is the primitive list compressor of the binning unit of a
tile-based mobile GPU. It takes one primitive per cycle from the binner,
expands it into one record for each screen tile it covers, encodes each
tile's records into a compressed list and writes the lists to the L2 through
four write ports. It is built in ASAP7 at 1.45 GHz as one top level,
`plc_top`, holding eight hardened lane partitions, `plc_lane`, with ten
register-file macros in each lane (80 in all).

![plc_top, routed](doc/images/plc_top.png)

**Status: release 1.4 (gated register-file clocks, `plc_lane_lp` and
`plc_top_lp`) with its repair is commit `efd3e79`.** The repair mends four
defects of the first 1.4 build (commit `4b9ce95`): the AXI4-Lite reset
reached the core through logic, `axil_aresetn` rose one `axil_aclk` edge
early after a short `rst_n` pulse, `STATUS.BUSY` had two holes, and the
design's assertions fired in mode `shift`. The lane's netlist is unchanged
by the repair; a scripted stage on the routed lane moves its macro branch's
two row buffers under a core strap pair, which brings the lane's static
drop at the specification's register-file power to 0.766% from 1.026%. The
top is a new layout with two scripted ECOs, flavour swaps on one output
path and a buffer before each logic-driven output, laid out against the
lane's views from before the row buffer stage. Neither 1.4 level is
SIGNOFF PASS: the lane is SIGNOFF OPEN (G11) with its mutant score on the
pending list, and the top SIGNOFF OPEN (G12, 29 passed) with only `levels`
open through the lane. Both power goals are met: 31.5 mW against 52.2 mW a
lane, 272.1 mW against 430.2 mW for the block. The saving rests on the
register files' typical-only views, which charge a disabled clock edge in
full, so silicon would save less. CI run R22 passed on `efd3e79` in 3,213 s, beside
own checks for part of its run, against an aim of 30 minutes. Releases 1.3 (`93705f2`), 1.2 (`c6e5225`), 1.1 (`7bd4b2f`)
and 1.0 (`8003b2a`) stay as released, with the defects above where they
apply (Interface Specification, introduction); no release is tagged.
Figures that rest on the register files' typical-only views are estimates.
The tools are given in `tools/README.rst`.

## Release 1.4 (gated register-file clocks)

| Item | Content |
|---|---|
| Commit | `efd3e79`, the repaired release with the lane's row buffer stage; the later commits change documents and run records. The repair alone was commit `970f3e7` (G6, G10), the first 1.4 build commit `4b9ce95` (release run RL1) |
| Function | revision 3; the third RTL patch `lp/rtl.patch` puts every register file's `rclk` and `wclk` behind its own `ICGx4` gate (20 a lane), enabled from registers, with `scan_en` as test enable, and issues no state read for a record whose tile the forwarding paths serve (Interface Specification, section 6.1; Lane Microarchitecture, sections 2.3 and 10.1). The fourth, `lp/rtl_fix.patch`, is the repair below |
| Gated-clock lane | layout of the first build with the row buffer stage (B11): SIGNOFF OPEN, 28 passed, mutants open on the pending list (G11, `--record`); setup +4.7 ps, hold +1.9 ps (G6 before the stage: +4.4, +1.9 ps) |
| Gated-clock top | repaired layout B6 with its flavour swaps and output buffers (B9), built again as B12 with the same DEF and the new lane's GDS: SIGNOFF OPEN, 29 passed, `levels` open because the lane's run is open (G12, `--record`); setup +8.6 ps, hold +4.5 ps, as in G10. G7 on B6 alone had failed `port_buffers` on three masked outputs |
| Power, workload at TT | lane 31.5 mW (goal 52.2, 1.3: 87.0); block 272.1 mW (goal 430.2, 1.3: 717.0), each lane at its own run's 31.46 mW by sign-off's link (G11, G12) |
| Standard-cell power | lane 6.847 mW (1.3: 7.587, 9.8% less); top's own 20.475 mW (1.3: 21.004, 2.5% less); the aim of 10% less is missed at both (G11, G12, power less the register files or the lanes) |
| Pending list | `plc_lane_lp:mutants:all` (25 of 30 caught; two survivors change only power, and a lane probe, M1, found the other three reachable only by traffic the top never sends) and the 1.3 tool item `plc_top_eco2:frozen:layer/M1` (tried again with signoff 1.6d in S11: the same nine VIA12 changes) |
| Bench | the locked bench passes all 12 runs on the repaired RTL with the figures of revision 3 (8,000 records and 4,000 words a kcycle, latency 5), and on the RTL before the repair with every line of revision 3 (T2); the repair's own bench passes 12 runs and each of its defect tests fails before the repair (LB3 to LB5) |
| Own checks | every 1.3 own check, the reset path check and the static drop at the stated register-file power pass on both levels (C7); the lane's drop, 1.026% in C6, reads 0.766% since its row buffer stage. Flat timing, which missed by 0.6 ps on `wr2_addr[36]` before the top's flavour swaps (C3, C5), passes |
| Hand-off | `make handoff` writes `build/handoff/` from both 1.4 levels with `power_breakdown.rst` (H6, from G11 and G12; H5 before the row buffer stage, H1 on the first build); `make handoff-1.3` gives the 1.3 set |
| GDS | gated-clock lane `1014dc04...` and repaired top `f07d2166...` (B11, B12, G11, G12, H6, and the clean build of CI run R22, whose other six sums were as released); before the row buffer stage lane `32f25ef4...` and top `6c10f3a8...` (B9, B10, G10; `2bc4bea2...` before the top's ECOs, B6, G7); first 1.4 top `b1dc0b12...` (RL1); lane `15bfbf14...`, 1.0 top `782a7daf...`, ECO top `597e26f9...`, lane with spares `d5d1a9b6...`, top with spares `516f0360...` and ECO 2 top `80dccccc...` as released, also when rebuilt on the changed common constraints (B2) |
| Run records | `runs/lp_static_drop.rst`, `runs/lp_repair.rst`, `runs/lp_repair_bench.rst`, `runs/ci_flow_gate.rst`; for the first build `runs/power.rst` (section 10), `runs/lp_layout.rst`, `runs/lp_bench.rst`, `runs/lp_signoff.rst` |

Each register file's clock pins now see an edge only in a cycle that may
access it: a state macro's read clock on the issue stage's valid, operation
and bank bit, less the records that the forwarding paths serve; its write
clock on the write-back valid and bank bit; the word queue's on its
registered push and pop. `advance` stays on `ren_in` and `wen_in`, so a
stalled cycle costs one edge. Each gate is fixed beside its pin before
placement and hangs on a hand-built early branch that gives the register
files their 1.3 arrival (177.3 ps at SS, 64 ps ahead of the flops). The
last setup miss of the lane (G1, -3.8 ps on `scan_in[3]`) was fixed by a
scripted flavour swap on the routed lane (`lp/lane_eco.tsv`). A second
scripted stage on the routed lane (`flow/row_buffers_eco.tcl`) moves the
branch's two row buffers from the centre of their gates to the nearest
core M5 strap pair, since at the centre the north one drew its current
2.8 um along the row's rails and put the lane's static drop at the stated
register-file power over its 1.0%; the register files' clock arrives
1.6 ps later (178.9 ps at SS). The top is laid out against the lane's
views from before that stage (`build/plc_lane_lp_plan`), so its layout is
unchanged, and its sign-off and hand-off take the final lane's views.

![plc_lane_lp, gates in red](doc/images/plc_lane_lp.png)

![plc_top_lp, routed](doc/images/plc_top_lp.png)

### Repair of release 1.4

Four defects of the first 1.4 build were mended by the fourth RTL patch,
`lp/rtl_fix.patch` (`runs/lp_repair.rst`). Each has a test that fails on
the RTL before the repair and passes after it, or for the first, which no
zero-delay simulation shows, a check on the narrowed constraints that fails
on the earlier top.

| Defect | Repair | Test |
|---|---|---|
| The AXI4-Lite reset stage's asynchronous output reached `enable_core`, the CLEAR and FLUSH requests and every register of the register side through logic, and the constraints' blanket bound from the reset ports hid it | the register side and the core take that reset through a two-stage synchroniser on `clk` (`u_axil_reset_core`); the repaired top's constraints bound the reset ports only up to the synchroniser inputs (`constraints/lp_*.sdc`) | `make check-reset-paths`: 0 other paths on the repaired top, 306 on the 1.3 top (its self-test) |
| `axil_aresetn` rose one `axil_aclk` edge early after a one- or two-edge `rst_n` pulse | the top's ready signal also clears the first reset stage while it is low | `reset_pulse` of the repair's bench |
| `STATUS.BUSY` read 0 with a word on its way north and in the first read after a command write | BUSY takes the requests and waits for the drain conditions to hold 32 cycles | `busy_record`, `busy_command`, and the guard `busy_reset` |
| The design's assertions fired in mode `shift` | every assertion stops at an edge with `scan_en` high until the next reset, and arms at its fourth edge, since a power-up state pulsed a lane's reset for one edge in the top's gate simulation (G5) | `scan_shift`, `scan_armed`; sign-off's `gatesim` (S3, G7) |

The repair changes what a user sees in three ways, which the documents
state: BUSY stays high for 32 cycles after the last traffic, so the locked
bench's lines after a BUSY poll move (its figures do not); the register
side leaves reset two `clk` edges after `axil_aresetn`, so a first access
is taken one `axil_aclk` cycle later than before; and the Interface
Specification names where releases 1.0 to 1.3 differ. The lane's part of
the repair changes assertions alone, so its netlist is that of the first
build, and its layout too but for the row buffer stage above. The top was laid out anew (B6) with soft placement
blockages over the channels between stacked lanes, since the first repaired
layout put cells there that no spare cluster reached. Two scripted ECOs
then run on the routed top. Flavour swaps of the same footprint
(`lp/top_eco.tsv`) speed up the path to `wr2_addr[36]`, which missed the
block's flat timing by 0.6 ps (C5). A buffer goes before each output port
that logic drives (`flow/port_buffers_eco.tcl`): the three reset-masked
AXI4-Lite outputs (`axil_arready`, `axil_bvalid`, `axil_rvalid`) were
driven straight by their masking gates, which sign-off's `port_buffers`
failed in G7. No ECO script became unneeded: the lane's flavour swap still
runs.

The table gives the figures of sign-off runs G11 and G12 and own-check run
C7 on the builds of commit `147aee1` (lane B11: the first build's layout
with the row buffer stage; top B12: the layout of B9), against the first
1.4 build (G2, G3, C2) and release 1.3 (W6, W11, C15). Commit `efd3e79`
changes only CI's order of steps.

| Target | Limit | 1.4 repaired | 1.4 first build | 1.3 | Run |
|---|---|---|---|---|---|
| Lane power | <= 52.2 mW | 31.5 mW | 31.9 mW | 87.0 mW | G11 |
| Block power | <= 430.2 mW | 272.1 mW | 275.8 mW | 717.0 mW | G12 |
| Register files of a lane | recorded | 24.61 mW | 24.98 mW | 79.41 mW | G11 |
| Lane setup, hold | >= 0 | +4.7, +1.9 ps | +4.4, +1.9 ps | +5.7, +1.9 ps | G11 |
| Top setup, hold | >= 0 | +8.6, +4.5 ps | +8.5, +3.4 ps | +3.9, +3.7 ps | G12 |
| Top port buffers | a buffer at every switching port | passed (3 outputs without in B6, G7) | passed | passed | G12 |
| Flat timing | >= 0 | setup +3.1 ps (SS), hold +3.0 ps (FF); -0.6 ps on `wr2_addr[36]` before the swaps (C5) | setup +2.7 ps, hold +1.4 ps | +1.8, +1.4 ps | C7 |
| Gate enables, setup at SS | >= 0 | +38.6 ps routed (flow, B11) | +0.4 ps placed, +36.2 ps routed (flow) | n/a | LL9, B11 |
| Clock skew, block | <= 120 ps | 83.4 ps | 90.1 ps | | C7 |
| Hold cells, SLVT | < 7%, <= 35% | block 2.04%, 10.40% | 2.10%, 10.04% | 2.10%, 11.47% | C7 |
| Spare distance by role | <= 30 um | lane 27.2 um, top 27.9 um | 27.2 um, 27.5 um | 28.8 um | C7 |
| Static drop, Liberty power | <= 1.0%, 2.0% | lane 0.62% (0.84% before the row buffer stage, G6), top 1.12% | 0.84%, 0.80% | | G11, G12 |
| Static drop, stated register-file power | <= 1.0%, 2.0% | lane 0.766% (1.026% before the row buffer stage, C6), top 1.161% | 1.029% (fails), 0.842% | | C7 |
| Reset paths | none but to the named pins | 0 (13 bounded, 14 to masked outputs) | n/a | 306 (self-test) | C7 |
| Outline, pins, pin order | as 1.3 | unchanged | unchanged | | G11, G12 (`frozen`) |
| Mutants | bars of the limits | lane 25 of 30 (pending), top passes | the same | | G11, G12 |

Still open for release 1.4:

- No release run (`make signoff SIGNOFF_FLAGS=--release`) was made on the
  repaired release; it cannot exit 0 while an item is pending. The
  hand-off was written (H6).
- The lane's mutant score, 25 of 30 against 26: two survivors are the
  gating's own and change only power (a gate's test enable stuck high, a
  state read issued for a forwarded record), and three survived in 1.3.
  A probe bench of the lane alone (M1, `runs/lp_repair.rst`, section 8)
  found that only traffic the top never sends reaches those three: records
  after a FLUSH without a CLEAR (mutants 2 and 18), and chunk requests left
  unanswered across a CLEAR (mutant 5). On the latter the lane as built
  waits at a link slot until a reset; the rule that rules it out is now
  stated at the lane (Lane Microarchitecture, section 11). The bench stays
  as locked and M1 is not part of sign-off. Because of the item neither
  level is SIGNOFF PASS and the release run cannot exit 0.
- The block's flat timing counts output budgets from the mean clock
  arrival of all registers, nearly all in the lanes, and sign-off's timing
  of the top from the top's own registers, which the clock reaches later:
  the path to `wr2_addr[36]` had +57.8 ps in sign-off (G9) and -0.6 ps
  flat (C5). The flat check binds: after the swaps its worst output is
  `wr2_addr[6]` at +6.8 ps, and 36 output paths are within 20 ps (a probe
  of the flat run on B9).
- The top is laid out against the lane's views from before its row buffer
  stage, which differ from the final views by up to 2.9 ps on the lane's
  earliest clock path (`min_clock_tree_path`) and 0.6 ps on the
  `cfg_head_base` arcs. Sign-off (G12) and the flat timing (C7) time the top
  with the final views and pass; the flow's own top reports use the
  earlier ones. The row buffers stand one row off their strap pair and up
  to 1.06 um from its centre, where the legalizer found free sites.
- The project's equivalence proves the memory wrappers and the top before
  the repair equal to revision 3 (first build, LV11), but not the lane:
  with the register files as boxes the gated clock pins differ by design,
  and with their models the proof had no answer in 30 minutes. The lane
  rests on the bench and mutants. The repair changes the top's function,
  and no proof covers the change; it rests on the locked bench, the
  repair's bench and the reset path check. `make lp-equiv-rtl` was not run
  again on the repair.
- A gate's test enable tied low is seen by no locked check, since the
  bench never drives shift; the own check `make check-gate-test-enable`
  stands in.
- The state read gates' enables pass through the forwarding compare (about
  12 logic levels from registers), not only the issue stage's valid,
  operation and bank bit; they meet setup by +36.2 ps routed.
- The lane's global route leaves one track of overflow, and the flow
  passes up to three to the detailed route, which ends clean.
- The standard-cell aim of 10% below 1.3 is missed (8.7% lane, 2.2% top);
  the SLVT-to-LVT and power-recovery levers measured about 1% each at
  global route (LW1, LW2) and are not in the flow.
- The 1.2 top's cluster windows: 100 of 110 checked after LF1 and LF2; 10
  stay unchecked.
- CI misses its aim of 30 minutes: R22 took 3,213 s on `efd3e79`, after CI was changed to
  run its four function sign-off runs beside every later step; R21 took
  3,450 s on `147aee1` beside the sign-off run G12 with the earlier order,
  and R20 2,930 s on `910ae69` with the machine to itself (R18 3,623 s on
  `970f3e7` beside G10, R13 3,425 s on the first build). The flow gate of every routed level adds about
  34 s (CG2 to CG5), so no level is left ungated for time. CI does not run
  the function checks of the 1.0 top and the ECO 1 top, whose RTL is
  locked and unchanged; their release targets still run them.
- Releases 1.0 to 1.3 keep the four defects that the repair mends, where
  their RTL has them, and their constraints keep the blanket bound from
  the reset ports.
- The repair's tests: `busy_reset` passes on the RTL before the repair with
  four lanes, so it stands as a guard with a planted fault, not as a test
  that fails before the repair; only two assertions (one of a lane, one of
  the top) are shown to be armed again after a shift; the runs use one
  seed. The reset path check relies on its own clocked arrival at the
  reset ports and on set and clear arcs, which sign-off's timing does not
  trace, so the reset-masked outputs are named in the constraints with no
  exception.
- The channel blockages are soft: B6 has no cell in a channel, and the
  spare distance check would see one that a later layout put there.
- Synthesis of the same repaired RTL gave -1.7 ps (B5) and -20.3 ps (B6)
  before layout, with only the exception on the masked outputs changed;
  the layout closed either way (+4.6 and +3.1 ps).
- The power analysis landed (commit `95d8a93`) after the first layout runs
  of the plumbing (LL1 to LL4) had started on the empty and the first
  patch.

Closed here from the 1.3 findings: the metal-only check now compares the
merged M1 mask and every changed V1 via's enclosure (LFM1, LFM2), and the
pending row says what sign-off compares; the frozen item still fails on
retry. `make signoff-1.1` ran once whole with the release bars (K9, exit
0, 7,225 s, GDS sums unchanged). The role self-test of the ECO 2 top runs in
`make signoff-1.3`, and that of both 1.4 levels in `make signoff`. The
Interface Specification states the distance from a CLEAR's write to its
copying cycle (section 5.2). Release targets run each sign-off in turn with
four workers (`SIGNOFF_JOBS`), since one top run needs most of the machine
(runs/lp_signoff.rst, section 5).

## Release 1.3 (ECO 2)

| Item | Content |
|---|---|
| Commit | `93705f2`, the commit of run K8; the later commits change only documents and run records |
| Release run | K8: `make signoff SIGNOFF_FLAGS="--release -j 6"` in a clean checkout of `93705f2`, empty build and home folders, 6,182 s (1 h 43 min) on 2026-12-24, exit 2: every step and check passed but the ECO 2 top's `frozen` item below, which the release bars do not accept as pending |
| Function | revision 3 of the Interface Specification: `STATUS[5]` `STALLED` (section 5.2) and version 3 in `ID`; every other register, bit, response and port as in revision 2 |
| Lane with spares | unchanged from release 1.2; SIGNOFF PASS with the release bars (K8) |
| ECO 2 top | SIGNOFF FAIL with the release bars, 30 passed, failed `frozen` on its pending M1 tool item alone (K8); SIGNOFF OPEN, 29 passed, open `frozen` (W11, `--record`) |
| Pending list | `plc_top_eco2:frozen:layer/M1`, a tool item: sign-off's frozen layers take every V1 via, which the DEF writes on M1, as an M1 change; `checks/metal_only.py` stands in and passes |
| Spares | 2 of the top's 836 used (`spare_c8r1_oai22_0`, `spare_c8r1_nand2_0`), 834 left; no cell added, removed, moved, resized or swapped |
| Hand-off | `make handoff` (W12) writes `build/handoff/` from the lane with spares and the ECO 2 top, the top's spare list marking each spare used or spare; `make handoff-1.2`, `make handoff-1.1` and `make handoff-1.0` give the earlier sets |
| GDS | ECO 2 top `80dccccc...69e9fa4`; lane `15bfbf14...019de`, 1.0 top `782a7daf...f48d9e`, ECO top `597e26f9...f90230`, lane with spares `d5d1a9b6...02e6a37` and top with spares `516f0360...68f8ef` as released; all six the same in K8 |
| Run record | `runs/eco2.rst` |

ECO 2 is made in the metal layers alone on the 1.2 top. An OAI22 and a
NAND2 of the spare cluster beside the read-data logic fold the stall flag
and its D net, selected by the `STATUS` address, into the `ID` term of the
bit 5 gate, which the read acceptance already gates, and bit 4 takes the
1.0 read mux again without its version 2 mask. A scripted stage
(`flow/eco2.tcl`) reads the plan of pin changes (`eco2/eco2_plan.tsv`),
rewires, routes the 11 changed nets and extracts (Integration Notes,
section 11).

![ECO 2 region](doc/images/plc_top_eco2_region.png)

The table gives the figures of sign-off run W11 (commit `b151585`) and of
the own checks of run C15 (commit `93705f2`), on the same ECO 2 layout,
whose GDS K8 rebuilt with the same sum, against those of release 1.2
(runs W7 and K5).

| Target | Limit | ECO 2 top | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, `frozen` open on its pending tool item | W11 |
| Setup slack at SS | >= 0 | +3.92 ps (1.2: +3.99) | W11 |
| Hold slack | >= 0 | +3.67 ps (1.2: +3.67) | W11 |
| `axil_rdata[5]` D pin, setup at SS | >= 0 | +16.8 ps (1.2: +119.2), from `bin_valid` through the stall flag's D net | W11 |
| `axil_rdata[4]` D pin, setup at SS | >= 0 | +88.7 ps (1.2: +70.8) | W11 |
| Stall flag D pin, setup at SS, hold at FF | >= 0 | +82.7 ps (1.2: +119.4), +17.4 ps (1.2: +7.3) | W11 |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | W11 (`frozen`, goals) |
| Nets rerouted | recorded | 11, the plan's | W11 |
| Ports, pins, pin order, outline, placement, base layers, clock tree, logic | unchanged but the read-data registers of bits 4 and 5 | unchanged; M8, V8 and M9 unchanged | W11 (`frozen`) |
| M1 | unchanged | no M1 wire or patch changed; V1 vias changed on the plan's 11 nets alone | C15 (`metal_only`); sign-off's item is pending |
| Equivalence | equivalent to revision 3 | rewired database before routing (Q5), final netlist at sign-off and own | Q5, W11, C15 |
| Spare distance by role | an unused spare of every role within 30 um of every cell | 28.8 um worst; 2 spares used; complete-cluster reach 40.8 um, 2,306 cells beyond 30 um (a figure) | C15 |
| Flat timing across both levels | >= 0 | setup +1.8 ps (SS), hold +1.4 ps (FF) | C15 |
| Insertion, clk / axil_clk | <= 650 / 765 ps | 439.4 / 425.0 ps | C15 |
| Static IR drop | <= 2.0% | 1.89% with each lane at 87.0 mW (estimate) | W11 |
| Power | | 717.0 mW | W11 |
| Hold cells, SLVT | < 7%, <= 35% | block 2.10%, 11.47% | C15 |
| Scan | every chain shifts | 36 top chains and 4 in each lane shift; the spares and the 2 reset synchronizer flops off the chains | C15 |
| Bench | every run passes, figures of 1.0 | 12 runs pass; 1,537 `STATUS` reads judged in `stalls,stalled`; fails on revision 2 | W11, `make test-eco2`, `make eco2-bench-rev2` |
| Mutants | bars of the limits; every revision 3 mutant caught | 28 of 30, 19 of 20 in control logic; 9 of 9 own, 1 listed survivor | W11, `make eco2-mutants` |
| DRC | clean | sampled windows clean; all 9 windows of the changed wires checked in two draws | W11, D15 |

Still open for release 1.3:

- `plc_top_eco2:frozen:layer/M1` is pending as a tool item (above), with
  the metal-only check standing in.
- The revision 3 mutant that keeps the stall flag's next value through the
  core reset survives every run, because no read can be accepted in or just
  after the core reset (`runs/eco2.rst`, section 5). No proof was run.
- The bench's copying-cycle part relies on the distance from a CLEAR's
  write to its copying cycle, which the specification does not state.
- The 1.2 top's cluster windows: 95 of 110 checked over 1.2 and 1.3
  (D15 drew five more on the ECO 2 top, whose shapes equal 1.2's outside
  the ECO's 9 windows); 15 stay unchecked (`runs/eco2.rst`, section 7).
- `make signoff-1.1` (K7) did not complete in one run: the ECO top's
  sign-off was stopped by the out-of-memory killer after 27 checks had
  passed, and K7b ran the remaining ones (routing, levels, goals, record)
  on the same build without the release bars, which refuse `--only`.
  `make signoff-1.0` (K6) passed in one run.
- The role self-test of `make signoff` runs on the levels with spares;
  on the ECO 2 top it was run by hand (C16: 305 cells lost the `xor2` role
  of cluster c6r4, and the check failed as it must).
- The Integration Notes' section on ECO 2 was written after the first stage
  run, E1, whose figures it quotes; the plan and the gate list were derived
  before it.
- The lane's port budgets take the register nearest the mean clock
  arrival, and that choice flipped with the 1.2 extraction (1.1 ps on the
  output budget, run W5). The lane is not changed in 1.3.
- CI took 2,014 s in R12 (a clean checkout of `93705f2`, beside the end of
  K8), within its 40-minute bound; it now also runs the revision 3 function
  checks, the ECO 2 stage and its checks, and leaves out nothing it ran before.
- K7b's `goals` item could not be judged with `--only`, because the goals
  read figures of checks that it left out; K7's first run did not reach it.

## Release 1.2 (spare cells)

| Item | Content |
|---|---|
| Commit | `c6e5225`, the commit of run K5; the later commits change only documents, run records, `tools/README.rst` and the `spare-images` rule of `spare/spare.mk`, which draws the run record's pictures |
| Release run | K5: `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of `c6e5225`, empty build and home folders, 6,268 s (1 h 44 min) on 2026-12-24, exit 0 |
| Lane with spares | SIGNOFF PASS with the release bars, 30 passed (K5); SIGNOFF PASS, 29 passed (W6, `--record`) |
| Top with spares | SIGNOFF PASS with the release bars, 31 passed (K5); SIGNOFF PASS, 30 passed (W7, `--record`) |
| Own checks in K5 | spare distance of both levels and its self-test, flat timing, clock report, hold cells, Vt mix, reset, scan chains and shift, static drop estimate, flow gate and equivalence of both levels: all pass |
| Pending list | empty: `signoff/pending` is absent |
| Hand-off | `make handoff` (W8) writes `build/handoff/plc_lane/` and `build/handoff/plc_top/` from the levels with spares, each with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of modes `func` and `shift`, the spare list `LEVEL_spares.tsv` and `manifest.tsv`; `make handoff-1.1` (W9) and `make handoff-1.0` give the earlier sets |
| GDS | lane with spares `d5d1a9b6...02e6a37`, top with spares `516f0360...68f8ef`; lane `15bfbf14...019de`, 1.0 top `782a7daf...f48d9e` and ECO top `597e26f9...f90230` as released; the same in K5, W5 and W1 |
| Run record | `runs/spare_cells.rst` |

Release 1.2 adds 18 clusters of 19 spare cells to the lane and 44 to the
top, 3,572 spare cells in the block, so that a later fix can be made in
the metal layers alone (Integration Notes, section 10). Each cluster holds
inverters and buffers of two strengths, NAND2, NOR2, AOI22, OAI22, XOR2,
XNOR2, two scan flops and two tie cells that hold every input low. A
scripted stage (`flow/spare.tcl`) places the clusters on the released
databases with every start cell locked, routes their tie nets and fills
the windows again. The grid that `flow/spare_grid.py` plans puts every
standard cell within 30 um of a complete cluster.

![Lane with spares](doc/images/plc_lane_spare.png)

The table gives the figures of sign-off runs W6 and W7, on the build of
commit `3114bcb`, and of the own checks of K5, whose layouts have the same
GDS sums. K5's release runs gave the same timing figures as W6 and W7.

| Target | Limit | Lane with spares | Top with spares | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | W6, W7 |
| Setup slack at SS | >= 0 | +5.72 ps (1.0: +5.75) | +3.99 ps (1.1: +3.99) | W6, W7 |
| Hold slack | >= 0 | +1.86 ps (1.0: +1.86) | +3.67 ps (1.1: +3.67) | W6, W7 |
| Start cells moved, removed | 0, 0 | 0, 0 (none resized) | 0, 0 (none resized) | W6, W7 (`frozen`) |
| Cells added | <= 684 / <= 1,672 | 342 | 836 | W6, W7 |
| Nets rerouted or new | | 70 (36 tie nets) | 125 (88 tie nets) | W6, W7 |
| Ports, pins, pin order, outline, placement, clock tree, logic | unchanged but `spare_*` | unchanged | unchanged, M8, V8 and M9 too | W6, W7 (`frozen`) |
| Spare distance | every cell within 30 um of a complete cluster | 28.6 um worst, 18 clusters complete, every input tied, no output used | 28.8 um worst, 44 clusters | K5 |
| Flat timing across both levels | >= 0 | setup +1.8 ps (SS), hold +1.3 ps (FF) | | K5 |
| Insertion, clk / axil_clk; skew | <= 650 / 765 ps; <= 120 ps | 443.9 / 425.0 ps; 78.8 ps over all lanes and the top | | K5 |
| Own static drop estimate | | VDD 1.03%, VSS 0.86% at the specification's register-file power | | K5 |
| Equivalence with the RTL | equivalent | with the 1.0 RTL, at sign-off and own | with the patched RTL, at sign-off and own | W6, W7, Q4, K5 |
| Static IR drop | <= 1.0% / <= 2.0% | 0.514% | 1.89% with each lane at 87.0 mW (estimate) | W6, W7 |
| Power | | 87.0 mW | 717.0 mW | W6, W7 |
| Hold cells, SLVT | < 7%, <= 35% | block 2.10%, 11.47% | | K5 |
| Scan | every chain shifts | 4 chains shift; 36 spare flops off the chains | 36 chains shift; 88 own and 288 lane spare flops and the 2 reset synchronizer flops off the chains | K5 |
| DRC | clean | every window | sampled windows clean; 90 of the 110 windows of the top's clusters checked in three draws, 20 unchecked | W6, W7, D10, D11 |

Still open for release 1.2:

- The spare flops' clocks are tied low, so sign-off and the flow do not
  time them until an ECO connects them.
- The top's DRC samples its windows: 90 of the 110 windows that hold a
  top cluster or its wiring were checked in three draws (W7, D10, D11),
  and 20 stay unchecked (`runs/spare_cells.rst`, section 4).
- The Integration Notes' cluster count was derived by the planner on the
  released layouts in the same session as the first stage runs, not
  before them.
- CI took 1,595 s in R11 (a clean checkout of `55fdef8`, alone on the
  machine) and 1,659 s in R10, near its 30-minute bound.
- The spare stage repeats the extraction, slack comparison and
  connectivity report procedures of the ECO 1 stage and the final stage,
  since those released scripts are left unchanged.
- `make signoff-1.1` and `make signoff-1.0` were not run since the
  `signoff` target was split; each is the former recipe's part for its
  release.

## Release 1.1 (ECO 1)

| Item | Content |
|---|---|
| Commit | `7bd4b2f`; the later commits up to 1.2 change only this README and the run records |
| Release run | K3: `make signoff` in a clean checkout of `4b5e240`, empty build and home folders, 2 h 47 min on 2026-12-23, exit 0 (K3a before it stopped on a full disk) |
| Lane | SIGNOFF PASS, 29 passed (K3) |
| Top 1.0 | SIGNOFF PASS, 30 passed (K3) |
| Top after ECO 1 | SIGNOFF PASS, 31 passed (K3); release bars SIGNOFF PASS, 31 passed (V5, `--release`) |
| Own checks in K3 | floorplan check 23 passed; flat timing, clock report, hold cells, Vt mix, reset, scan chains and shift, static drop estimate, flow gate and equivalence on both tops and the lane: all pass |
| Pending list | empty: `signoff/pending` is absent |
| Hand-off | `make handoff` (K4, commit `7bd4b2f` on K3's build; now `make handoff-1.1`, into `build/handoff_1_1/`) writes `build/handoff/plc_lane/` and `build/handoff/plc_top/` (the ECO top), each with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of modes `func` and `shift`, and `manifest.tsv` |
| GDS | lane `15bfbf14...019de` and 1.0 top `782a7daf...f48d9e` as released; ECO top `597e26f9...f90230`; the same in K3 and in the project build |
| Run record | `runs/eco1.rst`, section 6 |

ECO 1 adds the binner stall counter `CNT_STALLS` at 0x058 and reads
version 2 in `ID` (Interface Specification, section 5.1). The RTL change
is `eco/rtl.patch` on a copy of the locked 1.0 RTL, and the testbench
change is `eco/tb.patch` on a copy of the 1.0 bench. The layout change is
a scripted stage (`flow/eco1.tcl`) on the 1.0 top's final database, which
adds the new logic in a region of the south spine with every 1.0 cell
locked. `make lane top` still builds the 1.0 databases, whose GDS keep
their released SHA-256 sums (`15bfbf14...019de`, `782a7daf...f48d9e`).
The run record is `runs/eco1.rst`.

![ECO region](doc/images/plc_top_eco_region.png)

The table gives the figures of the ECO top from sign-off run E2 and the
own checks of run C12, both on the build of commit `456b1fb`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `plc_top_eco` | SIGNOFF PASS | SIGNOFF PASS, 30 passed (antenna, rebuilt, faults and record not applicable) | E2 |
| Core clock, slow corner | 690 ps, setup slack >= 0 | +3.99 ps (1.0: +4.01 ps) | E2 |
| Hold | >= 0 | +3.67 ps (mode `shift`, FF), +4.06 ps in `func` (1.0: +5.04 ps) | E2 |
| Start cells moved | 0 | 0, none removed or resized | E2 (`frozen`) |
| Cells added | <= 600 | 242 (241 of the new logic, one clock leaf buffer) | E2 |
| Nets rerouted | | 365 | E2 |
| Ports, pins, pin order, outline, placement, M8, V8, M9 | unchanged | unchanged | E2 (`frozen`) |
| Equivalence with the patched RTL | equivalent | `equiv` and `rtl` pass at sign-off; the own `make equivalence-plc_top_eco` proves the final netlist equal to the patched RTL (no answer in C12, Q1 and Q2 until the guide's register names were mended) | E2, Q3 |
| Die, aspect | <= 171,700 um2, 1.39 to 1.41 | 170,020 um2, 1.4001 | E2 |
| Static IR drop, top | <= 2.0% | VDD 1.89%, VSS 1.55% (estimate) | E2 |
| Flat timing across both levels | >= 0 | setup +1.6 ps (SS), hold +1.3 ps (FF) | C12 |
| Insertion, clk / axil_clk | <= 650 / 765 ps | 443.9 / 425.0 ps | C12 |
| Skew, all lanes and top | <= 120 ps | 78.8 ps | C12 |
| New clock sinks | on the ungated `clk` tree | 34 flops on a new leaf buffer, each traced to the `clk` port through buffers only; the top's flops count 14,121 | E1c, C12 |
| Hold cells, SLVT | < 7%, <= 35% | block 2.12%, 11.63% | C12 |
| Scan | every chain shifts | 36 top chains; chain 20 now holds 215 of the top's own flops and shifts 256 of 256 bits | C12 |
| Testbench | every run | 12 runs pass on the patched RTL; workload 8,000 records and 4,000 words per 1,000 cycles, latency 5, as 1.0 | E2, M4 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 6, 21 and 98 as on 1.0 | E2 |
| DRC windows of the ECO | each checked in some run | 30 of 30, in seven runs (seeds default, 2, 3, 4, 9, 11, 12), each clean | E2, D3, D5 to D9 |

Still open for release 1.1:

- Closed in this release: the own equivalence run of the ECO top had no
  answer in runs C12, Q1 and Q2, because the synthesis guide named two
  registers by the patched synthesis's instance names, which the ECO
  netlist (with the 1.0 names) lacks. The equivalence recipe now rewrites
  the guide's names to the netlist's; Q3 and K3 proved the ECO top, the 1.0
  top and the lane equal to their RTL, and CI runs it.
- Closed in this release: `make handoff` stopped at the lane on a clean
  build (K4a), because the lane views' check summed their sources under
  the ECO view's paths. Commit `7bd4b2f` mends it; K4 wrote the 1.1 set.
- Hold after the ECO is thinner: +3.67 ps at sign-off, +1.3 ps flat at FF.
- Sign-off's `frozen` check does not compare fillers, so the 1,088 fillers
  that the new cells cover are named in the ECO's report and cannot be
  listed under `except` (a name that matches no change fails).
- The stall counter's 32-bit wrap is reached only in the model's tests.
- The new logic was synthesized alone at a period of 250 ps, chosen by
  hand after the first layout missed by 193.5 ps, and 56% of it (135 of
  241 cells) is SLVT (`runs/eco1.rst`, section 2).

## Release 1.0

| Item | Content |
|---|---|
| Commit | `8003b2a`; the later commits up to 1.1 change only this README and the run records |
| Release run | K1: `make signoff` in a clean checkout of `8003b2a`, empty build and home folders, 74 min 47 s on 2026-12-23, exit 0 |
| Lane | SIGNOFF PASS, 29 passed (K1); release bars SIGNOFF PASS, 29 passed (V3) |
| Top | SIGNOFF PASS, 30 passed (K1); release bars SIGNOFF PASS, 30 passed (V4) |
| Own checks in K1 | floorplan check 23 passed; flat timing, clock report, hold cells, Vt mix, reset, scan chains and shift of both levels, static drop estimate, flow gate and equivalence of both levels: all pass |
| Pending list | empty: `signoff/pending` is absent, and no check of K1, V3 or V4 failed |
| Hand-off | `make handoff` (now `make handoff-1.0`, into `build/handoff_1_0/`) writes `build/handoff/plc_lane/` and `build/handoff/plc_top/`, each with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, and SDC of modes `func` and `shift`, and a `manifest.tsv` of sizes, SHA-256 sums and sources (Integration Notes, section 9). Run K2 on K1's build gave the same sums as run H3 on the project build for all 22 views. |
| GDS | written with zero time stamps; SHA-256 `15bfbf14...019de` (lane), `782a7daf...f48d9e` (top), the same in K1 and in the project build |
| Run record | `runs/release_1_0.rst` |

The figures of the table below are K1's unless a run is named: its
sign-off runs and own checks gave the same figures as G2, F10 and C11.

## Targets and results of release 1.0

Figures from run K1 on the build of commit `8003b2a` unless a run says
otherwise; the runs are listed in `runs/runs.rst`. Runs G2 and F10 (sign-off
with `--record`) and C11 (own checks, build of commit `7c75340`, whose final
DEF files, netlists and parasitics are the same) gave the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, lane | 690 ps, setup slack >= 0 | +5.75 ps at sign-off | K1 |
| Core clock, slow corner, top | 690 ps, setup slack >= 0 | +4.0 ps at sign-off | K1 |
| Hold, lane / top | >= 0 | +1.86 ps / +5.0 ps at sign-off | K1 |
| Lane die | <= 12,100 um2 | 116.64 x 102.87 um, 11,999 um2 | K1 (die area), F4 (sides) |
| Top die | <= 171,700 um2, height 1.39 to 1.41 of width | 348.48 x 487.89 um, 170,020 um2, aspect 1.4001 | K1 |
| Flat timing across both levels | >= 0 | setup +1.3 ps (SS), hold +2.4 ps (FF) | K1 |
| Lane port budgets, top-side delays, every lane | within budget | smallest margin +9.3 ps (u_lane_0 outputs, SS) | K1 |
| Insertion delay, clk | <= 650 ps | 443.6 ps | K1 |
| Insertion delay, axil_clk | <= 765 ps | 424.5 ps | K1 |
| Skew, all lanes and top, macro clock pins counted | <= 120 ps | 78.8 ps | K1 |
| Hold cells, share of cell area | < 7% | lane 2.51%, top 0.49%, block 2.12% | K1 |
| SLVT share of cells | <= 35% | block 11.6% (lane 8.2%, top 24.2%) | K1 |
| Static IR drop, lane | <= 1.0% | VDD 0.514%, VSS 0.510% at sign-off (estimate) | K1 |
| Static IR drop, top | <= 2.0% | VDD 1.89%, VSS 1.55% at sign-off with each lane at 87.0 mW (register files at their Liberty power; estimate); own estimate at the specification's register-file power 1.03% / 0.86% | K1 |
| DRC, lane / top | clean | both pass (the top's on 343 of 1,715 windows; D2 drew another 343); the top's 4,580 M4.W.3 markers of F8 are gone since the lane's supply vias onto the register files were redrawn | K1, D2 |
| Equivalence, final netlist against RTL | equivalent | both levels, at sign-off and by `make equivalence` | K1 |
| Records per 1,000 cycles | >= 7,600 | 8,000 | K1 (bench) |
| Words per 1,000 cycles | >= 3,800 | 4,000 | K1 (bench) |
| Farthest lane latency | <= 7 cycles | 5 | K1 (bench) |
| Full scan, clock gating | every partition | 4 chains a lane of 1,939 and 1,940 flops; 36 chains at the top of 2,120 to 2,123 flops | K1 |
| Lane starting utilization | 62% | 62.9% (within 1 point) | K1 (floorplan check) |
| Plain channels between lanes | <= 12 um | 10.03 um | K1 (floorplan check) |

The lane has 19,801 synthesized cells against the planned 36,000, and the
top 35,782 against 25,000 (Timing Budgets, section 1). As placed, with
scan, clock trees, repair and hold cells, the block holds 252,040 standard
cells (runs C11 and K1). The acceptance reports of the final build are excerpted
in `runs/acceptance_reports.rst`.

## Open

These items do not hold the release; each stays listed with its cause.

- Mutant survivors lane 2, 5, 17, 91 and top 6, 21, 98 stand without a
  proof of equivalence (Testbench notes, section 7).
- Thin margins: lane hold +1.86 ps and top setup +4.0 ps at sign-off, flat
  setup +1.3 ps at SS and flat hold +2.4 ps at FF (K1). The flow's timer
  and sign-off's count the lane's output budgets from different arrivals
  of the reference register; the flow follows sign-off's rule, and the two
  read within 3 ps (runs m3 and S10).
- Every timing, power and drop figure that involves the register files
  rests on their typical-only views and is an estimate.
- The kit's register files have M4 supply pins 0.096 um tall, an even
  multiple of M4's minimum width; the lane's vias onto them are legal on
  their own (two 0.024 um bars inside each pin), and the register files'
  own pins stay the kit's (Integration Notes, section 8).
- Detailed placement of the lane reacted to a change of the supply vias
  inside the register files' outlines, which no cell can reach: run m4a
  moved from +2.8 to -14.5 ps of setup. The lane's closure is that
  sensitive to its inputs.
- The top's DRC runs on a sample of windows: 343 of 1,715 in each run,
  two draws run (K1 and F10 with the default seed, D2 with seed 2).
- The top's LEF obstructs Pad over its whole outline (Integration Notes,
  section 5.1).
- The own equivalence check (`make equivalence`) removes `scan_out`, so it
  cannot see changes of the scan path. The own scan checks trace each
  chain to its `scan_out` bit and simulate its shift (K1), which is not
  a proof of equivalence.
- The three SPEF files of each level are the same file: the kit has one
  set of RC rules for all corners, as sign-off notes.

## Build and test

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and
Python 3 with pytest. The team's synthesis, place-and-route, simulation and
equivalence tools, their versions and the step that each runs are given in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `make test` | the project's test command: model tests and every testbench run in the simulator |
| `make synth` | synthesis of both levels |
| `make lane`, `make top` | layout of each level to GDS |
| `make early` | early sign-off of each level's constraints and taps |
| `make checks` | the project's own checks (flat timing, clocks, hold cells, Vt mix, reset, scan) |
| `make flow-check`, `make flow-gate` | floorplan and scan targets; the flow's final reports of the 1.0 levels against `signoff/pending` |
| `make flow-gate-eco`, `make flow-gate-spare`, `make flow-gate-eco2`, `make flow-gate-lp` | the flow gate of each later release's levels through its view folder; a level's item is listed under its own name (`plc_top_lp_flow_setup`) |
| `make equivalence` | equivalence of each level's final netlist with the RTL |
| `make eco` | ECO 1 on the 1.0 top: patched RTL, its synthesis, the new logic's synthesis, the ECO stage and the final stage to GDS |
| `make test-eco` | every run of the ECO's testbench in the simulator, on the patched RTL |
| `make eco-checks` | the own checks, the flow gate and equivalence on the ECO top with the 1.0 lanes |
| `make spare` | the lane with spares on the 1.0 lane and the top with spares on the ECO top, each to GDS, with the lane's views |
| `make spare-checks` | the spare distance check, the own checks, the flow gate and equivalence on both levels with spares |
| `make check-spare-distance`, `make self-test-spare-distance`, `make self-test-spare-roles` | an unused spare of every role within 30 um of every cell, every unused spare input tied, the complete-cluster reach as a figure; the self-tests judge each level without one cluster, and without one role of one cluster, and must fail |
| `make check-spare-distance-LEVEL` | the same check on `build/LEVEL/6_final.def` as it stands (set up for `plc_top_eco2`) |
| `make eco2` | ECO 2 on the top with spares: revision 3 RTL, the stage of `flow/eco2.tcl` and the GDS |
| `make test-eco2`, `make eco2-bench-rev2`, `make eco2-mutants` | every revision 3 bench run in the simulator with the figures of 1.0; the revision 3 bench on the revision 2 RTL, which must fail; the revision 3 mutants, each of which must be caught |
| `make eco2-equiv-rewired` | sign-off's equivalence on the ECO 2 database saved after the rewiring, before routing |
| `make check-metal-only-plc_top_eco2`, `make self-test-metal-only` | no M1 wire or patch changed against 1.2 and V1 vias changed only on the plan's nets; the self-test adds an M1 wire and must fail |
| `make eco2-checks` | the spare check by role, the metal-only check, the own checks, the flow gate and equivalence on the ECO 2 top with the lanes with spares |
| `make eco2-drc-seeds`, `make eco2-drc-coverage` | further DRC draws of the ECO 2 top, and which windows of its changed wires some run checked |
| `make spare-drc-seeds`, `make spare-drc-coverage` | further DRC draws of the top with spares, and which windows of its clusters some run checked |
| `make signoff` | every level through 1.4 from a clean build to GDS, then sign-off of the gated-clock lane and top (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_JOBS` workers, 4 by default) and every own check on them; `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` sign off the earlier releases |
| `make handoff` | release 1.4 views: GDS, LEF, Liberty, netlist, SPEF, SDC and spare list of the gated-clock lane and top, and their power breakdown; `make handoff-1.3`, `make handoff-1.2`, `make handoff-1.1` and `make handoff-1.0` give the earlier sets |
| `make lp`, `make lp-rtl`, `make lp-synth` | the gated-clock lane and top to GDS and views; the revision 3 RTL with the third patch and its repair; its synthesis |
| `make test-lp`, `make lp-mutants`, `make lp-equiv-rtl` | the locked bench on the repaired RTL with the figures of revision 3, and before the repair line for line against revision 3; the gating mutants; the equivalence of the patched RTL with revision 3, the top before the repair (fails on the lane, listed) |
| `make test-lp-repair`, `make self-test-lp-repair` | the repair's own bench with eight and four lanes on the repaired RTL, which must pass, and on the release 1.4 RTL before the repair, where each defect's test must fail for its own reason |
| `make check-reset-paths`, `make self-test-reset-paths` | every path from `rst_n` and `axil_rst_n`, set and clear arcs timed, must end at a synchroniser input or a reset-masked output that the constraints name; the self-test runs it on the 1.3 top and must fail |
| `make lp-checks` | every own check on the 1.4 levels, with the static drop at the stated register-file power (`check-ir-estimate-LEVEL`) and the gates' test enable (`check-gate-test-enable`) |
| `make power-breakdown-1.3`, `make power-breakdown-1.4` | the power tables of the run record from the sign-off runs |
| `make ci` | what CI runs on every landing: function checks of the lane, the ECO 2 top and both 1.4 levels, the layouts of every level through 1.4, early and design sign-off runs, the flow gate of every routed level, the spare checks, equivalence, the 1.4 bench, the repair's bench and the reset path check (3,213 s in run R22, beside own checks for part of it) |
| `make eco-drc-coverage` | the DRC windows that the ECO touched and which of them the runs in `ECO_DRC_RUNS` checked |

## Documents

The specification is `doc/spec.rst`, with the Interface Specification, the
Lane and Top Microarchitecture chapters, the Floorplan chapter, the Timing
Budgets, the Design Review Table and the Integration Notes beside it in
`doc/`. The testbench is described in `tb/README.rst`, the model in
`model/README.rst` and the own checks in `checks/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file: `lane/`, `top/`, `common/` wrappers |
| `macros/` | simulation models of the register-file macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and case generator |
| `tests/` | model tests and generated cases |
| `constraints/` | SDC by level and mode; `lp_*.sdc` are the repaired gated-clock top's, on the common top files |
| `flow/` | floorplan, power grid, placement, clock tree, routing and final stages |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations, locked limits and the pending list `signoff/pending` (the tool item of the ECO 2 top and the gated-clock lane's mutants) |
| `doc/` | specification and its chapters, review table, integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything specific to the team's four tools |
| `eco/` | ECO 1: RTL and testbench patches, the new logic, its make rules and scripts |
| `lp/` | release 1.4: the third RTL patch and its repair (`rtl_fix.patch`), their bench runs, the repair's bench patch (`tb.patch`, `repair.mk`), mutants and survivors, the lane's flavour-swap plan, make rules of the gated-clock levels and their own checks |
| `eco2/` | ECO 2: revision 3 RTL and testbench patches, the plan of pin changes, the mutants and make rules (its stage is `flow/eco2.tcl`) |
| `spare/` | make rules of the spare-cell stages of release 1.2 (their scripts are in `flow/`) |
| `designs/` | design files of the lane and of the ECO 1 and ECO 2 tops for sign-off |
