# NOUAKCHOTT-PLC

NOUAKCHOTT-PLC is the primitive list compressor of the binning unit of a
tile-based mobile GPU. It takes one primitive per cycle from the binner,
expands it into one record for each screen tile it covers, encodes each
tile's records into a compressed list and writes the lists to the L2 through
four write ports. It is built in ASAP7 at 1.45 GHz as one top level,
`plc_top`, holding eight hardened lane partitions, `plc_lane`, with ten
register-file macros in each lane (80 in all).

![plc_top, routed](doc/images/plc_top.png)

**Status: not signed off; RTL frozen at commit `f773a89`.** Both levels are routed to GDS. The lane's
sign-off fails on setup at its input ports and on static IR drop. The top's
passes 26 checks, goals included, and fails DRC (32 markers of one M4
spacing rule), static IR drop, the record of its figures and the levels
check, which inherits the lane's result. Every open item stands in `signoff/pending` with its
figure. The figures below come from commit `80e88f0`, rebuilt from a clean
checkout with `make lane top` and judged by one whole sign-off run of each
level (runs F1 and F2 in `runs/runs.rst`) and by `make checks` (run C1).
Figures that rest on the register files' typical-only timing and power views
are estimates.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, lane | 690 ps, setup slack >= 0 | -95.7 ps (236 input-port ends) | F1 |
| Core clock, slow corner, top | 690 ps, setup slack >= 0 | +5.1 ps | F2 |
| Hold, fast corner, lane / top | >= 0 | +6.3 ps / +3.4 ps | F1, F2 |
| Setup and hold between spine and every lane, flat | >= 0 | setup +13.4 ps (SS); hold +157.5 ps (SS), +75.5 ps (FF) | C1 |
| Flat timing across both levels | >= 0 | setup -32.9 ps (wr0_data output), hold -0.1 ps (bin_rect input) | C1 |
| Insertion delay, clk | <= 650 ps | 441.9 ps | C1 |
| Insertion delay, axil_clk | <= 765 ps | 427.0 ps | C1 |
| Skew, all lanes and top, macro clock pins counted | <= 120 ps | 82.1 ps | C1 |
| Hold cells, share of cell area | < 7% | lane 10.84%, block 9.38% | C1 |
| SLVT share of cells | <= 35% | block 17.9% (lane 18.4%, top 15.4%) | C1 |
| Static IR drop, lane | <= 1.0% | 3.23% (estimate, see Open) | F1 |
| Static IR drop, top | <= 2.0% | 16.2% (estimate, see Open) | F2 |
| Records per 1,000 cycles | >= 7,600 | 8,000 | F1 (bench) |
| Words per 1,000 cycles | >= 3,800 | 4,000 | F1 (bench) |
| Farthest lane latency | <= 7 cycles | 5 | F1 (bench) |
| Coverage, lines / branches | >= 90% | 99.5% / 99.4% (lane level) | F1 |
| Mutants, all / control | >= 85% / 70% | 90% / 95% (lane level) | F1 |
| Full scan, clock gating | every partition | 4 chains x 1,883 flops a lane, 4 top chains; 62 clock gates a lane | C1 |
| Lane starting utilization | 62% | 61.8% | floorplan check |
| Plain channels between lanes | <= 12 um | 10.03 um | floorplan check |

The lane has 19,254 synthesized cells against the planned 36,000, and the
top 35,790 against 25,000, so the block synthesizes to about 190,000 cells
with `LANES` at its largest value of 8 (Timing Budgets, section 1). As
placed, with scan, clock trees, repair and hold cells, the block holds
279,569 cells (run C1).

## Open

- Lane setup at its input ports: the lane's minimum input budget of -120 ps
  (which absorbs the full skew) costs about 380 ps of hold delay at the slow
  corner, more than the 370 ps that the 300 ps maximum budget leaves. The
  budgets must be derived again from the measured port skew (at most 22 ps).
- Top DRC: 32 markers of M4.S.2 beside `u_lane_2`, not yet traced.
- Top static IR drop: 16.2% against 2.0%. The lanes count at 105 mW each, and
  the top's grid is fed over its M9 pins with no bump sources.
- Lane static IR drop: the lane is fed over its ten M6 pin shapes only. The
  sign-off's macro power is the register files' Liberty power (about 9.8 mW
  each) plus the 2.0 and 1.2 mW that the limits add, about five times the
  requirements' assumption; a proportional estimate at the requirements'
  figures is 0.8%, which no check has measured.
- Hold cells: 10.84% of the lane's cell area against 7%, most of it on the
  input ports for the same budget.
- Flat timing: the write port outputs miss by 32.9 ps and one binner input
  misses hold by 0.1 ps in the flat run, while the top's own sign-off passes
  them.
- `runs/signoff.csv` has no recorded row yet (the record check).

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
| `make ci` | what CI runs on every landing (about 15 minutes) |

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
