# NOUAKCHOTT-PLC

NOUAKCHOTT-PLC is the primitive list compressor of the binning unit of a
tile-based mobile GPU. It takes one primitive per cycle from the binner,
expands it into one record for each screen tile it covers, encodes each
tile's records into a compressed list and writes the lists to the L2 through
four write ports. It is built in ASAP7 at 1.45 GHz as one top level,
`plc_top`, holding eight hardened lane partitions, `plc_lane`, with ten
register-file macros in each lane (80 in all).

![plc_top, routed](doc/images/plc_top.png)

**Status: the lane is signed off (SIGNOFF PASS, runs F7 and G1); the top's
whole sign-off, run F9, is SIGNOFF OPEN on one item, the die aspect goal,
and passes every other check (28 passed), DRC included.** The locked
limits state that goal as `height_um / width_um`, figures that no sign-off
run measures, so it cannot be met as written; the die is 348.48 x 487.89
um, an aspect of 1.400 against 1.39 to 1.41. RTL frozen at commit
`f773a89`, with one later fix (commit `80c6ac9`). Figures come from the
build of commit `7c75340` (lane runs m3 and m4, top runs T23 and T24),
which sign-off runs G1 and F9 judged. CI run R2 (`.ci/run` on a clean
checkout of commit `7c75340` with an empty HOME, about 13 minutes) built
the same final DEF files and passed. The items that stay open are in
`signoff/pending` and below. Figures that rest on the register files'
typical-only timing and power views are estimates. The flow, synthesis,
simulation and equivalence tools are given in `tools/README.rst`.

## Targets and results

Figures from commit `7c75340`'s build (lane runs m3 and m4, top runs T23
and T24) unless a run says otherwise; the runs are listed in
`runs/runs.rst`. Runs F4, F6, F7, F8 and C10 judged commit `7f52853`'s
build, whose placement and routing are the same, and the own checks C11
gave C10's figures again on the new build; commit `7c75340` only
redrew the lane's supply vias onto the register files in its final stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, lane | 690 ps, setup slack >= 0 | +5.75 ps at sign-off | F7, G1 |
| Core clock, slow corner, top | 690 ps, setup slack >= 0 | +4.0 ps at sign-off | F9 |
| Hold, lane / top | >= 0 | +1.86 ps / +5.0 ps at sign-off | G1, F9 |
| Lane die | <= 12,100 um2 | 116.64 x 102.87 um, 11,999 um2 | F4, G1 |
| Top die | <= 171,700 um2, height 1.39 to 1.41 of width | 348.48 x 487.89 um, 170,020 um2, 1.400 (aspect from sign-off's die height and width; its goal is open, see below) | F9, flow-check |
| Flat timing across both levels | >= 0 | setup +1.3 ps (SS), hold +2.4 ps (FF) | C11 |
| Lane port budgets, top-side delays, every lane | within budget | smallest margin +9.3 ps (u_lane_0 outputs, SS) | C11 |
| Insertion delay, clk | <= 650 ps | 443.6 ps | C11 |
| Insertion delay, axil_clk | <= 765 ps | 424.5 ps | C11 |
| Skew, all lanes and top, macro clock pins counted | <= 120 ps | 78.8 ps | C11 |
| Hold cells, share of cell area | < 7% | lane 2.51%, top 0.49%, block 2.12% | C11 |
| SLVT share of cells | <= 35% | block 11.6% (lane 8.2%, top 24.2%) | C11 |
| Static IR drop, lane | <= 1.0% | passes at sign-off (estimate) | G1 |
| Static IR drop, top | <= 2.0% | VDD 1.89%, VSS 1.55% at sign-off with each lane at 87.0 mW (register files at their Liberty power; estimate); own estimate at the specification's register-file power 1.03% / 0.86% | F9, C11 |
| DRC, lane / top | clean | both pass; the top's 4,580 M4.W.3 markers of F8 are gone since the lane's supply vias onto the register files were redrawn | G1, F9 |
| Equivalence, final netlist against RTL | equivalent | both levels, at sign-off and by `make equivalence` | G1, F9, R2 |
| Records per 1,000 cycles | >= 7,600 | 8,000 | F9 (bench) |
| Words per 1,000 cycles | >= 3,800 | 4,000 | F9 (bench) |
| Farthest lane latency | <= 7 cycles | 5 | F9 (bench) |
| Full scan, clock gating | every partition | 4 chains a lane of 1,939 and 1,940 flops; 36 chains at the top of 2,120 to 2,123 flops | C11 |
| Lane starting utilization | 62% | 62.9% (within 1 point) | flow-check |
| Plain channels between lanes | <= 12 um | 10.03 um | flow-check |

The lane has 19,801 synthesized cells against the planned 36,000, and the
top 35,782 against 25,000 (Timing Budgets, section 1). As placed, with
scan, clock trees, repair and hold cells, the block holds 252,040 standard
cells (run C11). The acceptance reports of the final build are excerpted
in `runs/acceptance_reports.rst`.

## Open

- Top die aspect (pending, 'limit:'): the locked goal divides `height_um`
  by `width_um`, and no sign-off run has figures of those names (it
  measures `die_height_um` and `die_width_um`). The goal therefore cannot
  be met as written, and the top cannot reach SIGNOFF PASS with these
  limits. Sign-off's own die figures give 487.89 / 348.48 = 1.400 against
  1.39 to 1.41 (F9), as does the floorplan check.
- Release 1.0 and the tag v1.0 were not made. The lane passes the release
  bars (run V1, `signoff run --release`). The top's release run V2 passes
  every check (29) but the goals, where the die aspect goal cannot be
  evaluated (SIGNOFF FAIL).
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
- The lane's GDS is rewritten with a new time stamp whenever its final
  stage runs, and the top's sign-off then asks for the lane's own run
  again (run F6 failed its levels check so).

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
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification and its chapters, review table, integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything specific to the team's four tools |
