# NOUAKCHOTT-PLC

NOUAKCHOTT-PLC is the primitive list compressor of the binning unit of a
tile-based mobile GPU. It takes one primitive per cycle from the binner,
expands it into one record for each screen tile it covers, encodes each
tile's records into a compressed list and writes the lists to the L2 through
four write ports. It is built in ASAP7 at 1.45 GHz as one top level,
`plc_top`, holding eight hardened lane partitions, `plc_lane`, with ten
register-file macros in each lane (80 in all).

![plc_top, routed](doc/images/plc_top.png)

**Status: both levels are signed off. The lane's whole sign-off, run G2,
and the top's, run F10, each give SIGNOFF PASS (28 and 29 checks passed)
on the build of commit `185a879`, and `signoff/pending` is empty (the file
is absent).** The die aspect goal of the locked limits now divides
`die_height_um` by `die_width_um`; F10 measured 1.4001 against 1.39 to
1.41. RTL frozen at commit `f773a89`, with one later fix (commit
`80c6ac9`). Figures come from that build (lane runs m3, m4 and m5, top
runs T23, T24 and T25), which G2 and F10 judged with `--record`. Both
levels' GDS is written with zero time stamps, and two runs of each level's
final stage gave byte-identical GDS (runs m5 and T25). The release run of
the tagged commit (`make signoff` from a clean checkout, then the release
bars at both levels) is recorded in the section Release 1.0 once run.
Figures that rest on the register files' typical-only timing and power
views are estimates. The flow, synthesis, simulation and equivalence
tools are given in `tools/README.rst`.

## Targets and results

Figures from commit `185a879`'s build (lane runs m3 to m5, top runs T23
to T25) unless a run says otherwise; the runs are listed in
`runs/runs.rst`. Runs C10 and C11 (own checks) judged the builds of
commits `7f52853` and `7c75340`, whose placement and routing are the same
as this build's; commit `185a879` changed only the GDS time stamps in the
final stage, and its final DEF files, netlists and parasitics are
byte-identical to commit `7c75340`'s.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, lane | 690 ps, setup slack >= 0 | +5.75 ps at sign-off | G2 |
| Core clock, slow corner, top | 690 ps, setup slack >= 0 | +4.0 ps at sign-off | F10 |
| Hold, lane / top | >= 0 | +1.86 ps / +5.0 ps at sign-off | G2, F10 |
| Lane die | <= 12,100 um2 | 116.64 x 102.87 um, 11,999 um2 | G2 |
| Top die | <= 171,700 um2, height 1.39 to 1.41 of width | 348.48 x 487.89 um, 170,020 um2, aspect 1.4001 | F10 |
| Flat timing across both levels | >= 0 | setup +1.3 ps (SS), hold +2.4 ps (FF) | C11 |
| Lane port budgets, top-side delays, every lane | within budget | smallest margin +9.3 ps (u_lane_0 outputs, SS) | C11 |
| Insertion delay, clk | <= 650 ps | 443.6 ps | C11 |
| Insertion delay, axil_clk | <= 765 ps | 424.5 ps | C11 |
| Skew, all lanes and top, macro clock pins counted | <= 120 ps | 78.8 ps | C11 |
| Hold cells, share of cell area | < 7% | lane 2.51%, top 0.49%, block 2.12% | C11 |
| SLVT share of cells | <= 35% | block 11.6% (lane 8.2%, top 24.2%) | C11 |
| Static IR drop, lane | <= 1.0% | VDD 0.514%, VSS 0.510% at sign-off (estimate) | G2 |
| Static IR drop, top | <= 2.0% | VDD 1.89%, VSS 1.55% at sign-off with each lane at 87.0 mW (register files at their Liberty power; estimate); own estimate at the specification's register-file power 1.03% / 0.86% | F10, C11 |
| DRC, lane / top | clean | both pass (the top's on 343 of 1,715 windows; D2 drew another 343); the top's 4,580 M4.W.3 markers of F8 are gone since the lane's supply vias onto the register files were redrawn | G2, F10, D2 |
| Equivalence, final netlist against RTL | equivalent | both levels, at sign-off and by `make equivalence` | G2, F10, R2 |
| Records per 1,000 cycles | >= 7,600 | 8,000 | F10 (bench) |
| Words per 1,000 cycles | >= 3,800 | 4,000 | F10 (bench) |
| Farthest lane latency | <= 7 cycles | 5 | F10 (bench) |
| Full scan, clock gating | every partition | 4 chains a lane of 1,939 and 1,940 flops; 36 chains at the top of 2,120 to 2,123 flops | C11 |
| Lane starting utilization | 62% | 62.9% (within 1 point) | flow-check |
| Plain channels between lanes | <= 12 um | 10.03 um | flow-check |

The lane has 19,801 synthesized cells against the planned 36,000, and the
top 35,782 against 25,000 (Timing Budgets, section 1). As placed, with
scan, clock trees, repair and hold cells, the block holds 252,040 standard
cells (run C11). The acceptance reports of the final build are excerpted
in `runs/acceptance_reports.rst`.

## Open

- Release 1.0: the tag v1.0 and the release run (`make signoff` from a
  clean checkout and `signoff run --release` at both levels) are recorded
  in the section Release 1.0 once made. The lane passed the release bars
  on the previous build (run V1); the top's run V2 failed them only on the
  die aspect goal as the limits then stated it.
- The kit's register files have M4 supply pins 0.096 um tall, an even
  multiple of M4's minimum width; the lane's vias onto them are now legal
  on their own (two 0.024 um bars inside each pin), and the register
  files' own pins stay the kit's (Integration Notes, section 8).
- Mutant survivors lane 2, 5, 17, 91 and top 6, 21, 98 stand without a
  proof of equivalence (Testbench notes, section 7).
- The flow's timer and sign-off's count the lane's output budgets from
  different arrivals of the reference register; the flow now follows
  sign-off's rule, and the two read within 3 ps (runs m3 and S10). Flat
  hold at FF (+2.4 ps) and the lane's sign-off hold (+1.9 ps) are thin.
- Detailed placement of the lane reacted to a change of the supply vias
  inside the register files' outlines, which no cell can reach: run m4a
  moved from +2.8 to -14.5 ps of setup. The lane's closure is that
  sensitive to its inputs.
- Two runs of each final stage gave byte-identical GDS, DEF and netlists,
  and for the lane also database and SS parasitics (runs m5 and T25). The
  LEF, Liberty and SDC views that `make handoff` writes were not compared
  between two builds.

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
| `make flow-check`, `make flow-gate` | floorplan and scan targets; the flow's final reports against `signoff/pending` |
| `make equivalence` | equivalence of each level's final netlist with the RTL |
| `make signoff` | every level from a clean build to GDS, then sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make ci` | what CI runs on every landing (about 13 minutes, run R2) |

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
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and final stages |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations, locked limits and the pending list (`signoff/pending`, absent while nothing is pending) |
| `doc/` | specification and its chapters, review table, integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything specific to the team's four tools |
