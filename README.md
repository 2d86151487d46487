# NOUAKCHOTT-PLC

NOUAKCHOTT-PLC is the primitive list compressor of the binning unit of a
tile-based mobile GPU. It takes one primitive per cycle from the binner,
expands it into one record for each screen tile it covers, encodes each
tile's records into a compressed list and writes the lists to the L2 through
four write ports. It is built in ASAP7 at 1.45 GHz as one top level,
`plc_top`, holding eight hardened lane partitions, `plc_lane`, with ten
register-file macros in each lane (80 in all).

![plc_top, routed](doc/images/plc_top.png)

**Status: not signed off; RTL frozen at commit `f773a89`, with one later fix (commit `80c6ac9`).** Both levels are routed to GDS from a clean
checkout of commit `c5faada` (runs m2 and T16 in `runs/runs.rst`). In the
flow's own final reports the lane misses setup at SS by 33.5 ps on its
`word_addr` and `word_data` outputs, and the top meets setup (+14.6 ps) and
hold (+5.6 ps) with no router violation. No whole sign-off has been run on
this commit: the last whole runs, F1 and F2, judged commit `80e88f0`, and the
items they failed stand in `signoff/pending` with what has changed since.
Figures that rest on the register files' typical-only timing and power views
are estimates.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, lane | 690 ps, setup slack >= 0 | -33.5 ps in the flow (output ports); -95.7 ps at sign-off in F1 | m2, F1 |
| Core clock, slow corner, top | 690 ps, setup slack >= 0 | +14.6 ps in the flow; +5.1 ps at sign-off in F2 | T16, F2 |
| Hold, fast corner, lane / top | >= 0 | +3.8 ps / +5.6 ps in the flow | m2, T16 |
| Setup and hold between spine and every lane, flat | >= 0 | setup +13.4 ps (SS); hold +157.5 ps (SS), +75.5 ps (FF) | C1 |
| Flat timing across both levels | >= 0 | setup -32.9 ps (wr0_data output), hold -0.1 ps (bin_rect input) | C1 |
| Insertion delay, clk | <= 650 ps | 441.9 ps | C1 |
| Insertion delay, axil_clk | <= 765 ps | 427.0 ps | C1 |
| Skew, all lanes and top, macro clock pins counted | <= 120 ps | 82.1 ps | C1 |
| Hold cells, share of cell area | < 7% | lane 2.98% (flow's count); 10.84% in C1 before the budget change | m2, C1 |
| SLVT share of cells | <= 35% | block 17.9% (lane 18.4%, top 15.4%) | C1 |
| Static IR drop, lane | <= 1.0% | 0.54% (sign-off's ir check only, estimate) | P1 |
| Static IR drop, top | <= 2.0% | 16.2% on the former grid (estimate); new grid not judged | F2 |
| Records per 1,000 cycles | >= 7,600 | 8,000 | F1 (bench) |
| Words per 1,000 cycles | >= 3,800 | 4,000 | F1 (bench) |
| Farthest lane latency | <= 7 cycles | 5 | F1 (bench) |
| Coverage, lines / branches | >= 90% | 99.5% / 99.4% (lane level) | F1 |
| Mutants, all / control | >= 85% / 70% | 90% / 95% (lane level) | F1 |
| Full scan, clock gating | every partition | 4 chains x 1,883 flops a lane; longest top chain 2,123 flops after balancing (was 3,551); 62 clock gates a lane | C1, scan_chains record |
| Lane starting utilization | 62% | 61.8% | floorplan check |
| Plain channels between lanes | <= 12 um | 10.03 um | floorplan check |

The lane has 19,254 synthesized cells against the planned 36,000, and the
top 35,790 against 25,000, so the block synthesizes to about 190,000 cells
with `LANES` at its largest value of 8 (Timing Budgets, section 1). As
placed, with scan, clock trees, repair and hold cells, the block holds
279,569 cells (run C1).

## Open

- Lane setup at SS: -33.5 ps on the output ports in the flow (run m2). The
  input budgets now credit the driving top flop's fast clock-to-output
  (-90 ps), and hold cells fell from 10.84% to 2.98% of the lane. The output
  registers' gated clock branch scales worse from FF to SS than the budget
  reference does, so the hold cells that the -130 ps output budget needs
  leave no setup margin. Registers on the opposite edge at the stations, or
  LVT clock gates and output registers, are the candidates; neither is built.
- Sign-off has not judged this commit. The top's DRC markers of run F2 were
  traced to supply vias at the register files' pin edges and removed, and
  the lane grid met 0.54% in run P1, but no whole sign-off has run since.
- Top static IR drop: the top grid was designed again from the lanes'
  current, with feed points on the M9 straps every 21.6 um as the
  Integration Notes state. Sign-off's ir check has not judged it on this
  commit, and the register files count at their Liberty power (about 9.8 mW
  each) against the specification's 2.0 and 1.2 mW.
- Flat timing: hold at FF missed by 3.5 ps on the binner inputs in run C3.
  The lanes' timing views overstate their insertion at FF by 3 to 5 ps.
- The own checks (`make checks`) have not run on this commit.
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
