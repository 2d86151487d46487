#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold across the lane boundaries
# ============================================================================
"""Flat setup and hold slack across the lane boundaries."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from results import Results  # noqa: E402

CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(path, mode, corner):
    """Rows of one finished table, by kind."""
    if not Path(path).is_file():
        raise TableError(f"{path} is missing; the timing run did not finish")
    rows = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "done":
        raise TableError(f"{path} ends before its last row")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] not in ("meta", "annotation", "slack", "sink", "pair", "reference", "budget"):
            raise TableError(f"{path}:{number}: unknown row '{fields[0]}'")
        rows.setdefault(fields[0], []).append(fields[1:])
    meta = rows.get("meta", [[]])[0]
    if meta[:2] != [mode, corner]:
        raise TableError(f"{path} holds {' '.join(meta[:2])}, not {mode} {corner}")
    return rows


def judge_table(results, rows, mode, corner, lanes, parasitics, boundary):
    prefix = f"{mode}/{corner}"
    slack = {}
    for check, scope, value, start, end in rows.get("slack", []):
        slack[(check, scope)] = (value, start, end)
        boundary[(mode, scope, check, corner)] = value

    for scope in ["overall"] + [f"{lane}/{side}" for lane in lanes for side in ("in", "out")]:
        for check in CHECKS:
            item = f"{prefix}/{check}/{scope}"
            if (check, scope) not in slack:
                results.error(f"{item}: the table has no row for it")
                continue
            value, start, end = slack[(check, scope)]
            if value == "none":
                results.error(f"{item}: no timed path; the boundary was not found or is untimed")
                continue
            passed = float(value) >= 0.0
            results.check(item, passed, f"{float(value):.1f} ps", ">= 0.0 ps",
                          detail=None if passed else [f"worst path {start} -> {end}"])

    unannotated, partial = (int(value) for value in rows["annotation"][0][:2])
    examples = rows["annotation"][0][2:]
    if parasitics == "extracted":
        results.check(f"{prefix}/unannotated_drivers", unannotated + partial == 0,
                      f"{unannotated} without parasitics, {partial} in part", "0",
                      detail=[f"first ones: {' '.join(examples)}"] if examples else None)
    else:
        results.note(f"{prefix}: {unannotated} drivers without parasitics and {partial} in part, "
                     "not judged because the parasitics are placement estimates")


# ----------------------------------------------------------------------------
# Lane port budgets
# ----------------------------------------------------------------------------

def read_budgets(config, sdc_pattern, mode):
    """The lane's port budgets of one mode in ps, {direction: (min, max)} by port pattern.

    The sign-off configuration's [[timing.port]] entries give them, and the
    lane's SDC of the mode must agree on the maximum delays that it sets.
    """
    try:
        with open(config, "rb") as handle:
            entries = tomllib.load(handle).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise TableError(f"the lane's budgets could not be read from {config}: {error}")
    budgets = []
    for entry in entries:
        if mode not in entry.get("modes", []):
            continue
        try:
            limits = {"input": tuple(1000.0 * value for value in entry["input_ns"]),
                      "output": tuple(1000.0 * value for value in entry["output_ns"])}
        except (KeyError, TypeError) as error:
            raise TableError(f"{config}: a [[timing.port]] entry of mode {mode} lacks {error}")
        budgets.append((entry.get("name", "*"), limits))
    if not budgets:
        raise TableError(f"{config} gives no port budget for mode {mode}")

    sdc = Path(sdc_pattern.replace("MODE", mode))
    if not sdc.is_file():
        raise TableError(f"{sdc} is missing; the lane's budgets cannot be checked against it")
    text = sdc.read_text()
    for direction, variable in (("input", "input_max"), ("output", "output_max")):
        found = re.search(rf"^\s*set\s+{variable}\s+(\S+)", text, re.M)
        if not found:
            continue
        for name, limits in budgets:
            if name == "*" and abs(float(found.group(1)) - limits[direction][1]) > 0.05:
                raise TableError(f"{sdc} sets {variable} {found.group(1)} ps, where {config} "
                                 f"gives {limits[direction][1]:.0f} ps")
    return budgets


def budget_of(budgets, port, direction):
    matches = {limits[direction] for name, limits in budgets if fnmatch.fnmatch(port, name)}
    if len(matches) != 1:
        return None
    return matches.pop()


def judge_budgets(results, rows, mode, corner, lanes, budgets, collected):
    """Items by lane, direction and side; the ports' rows are kept for the report."""
    prefix = f"{mode}/{corner}"
    if "reference" not in rows or "budget" not in rows:
        results.error(f"{prefix}: the table holds no lane budget rows")
        return
    found = {(lane, port, direction, side): fields
             for lane, port, direction, side, *fields in rows["budget"]}
    for lane in lanes:
        ports = sorted({(port, direction) for (owner, port, direction, _) in found if owner == lane})
        if not ports:
            results.error(f"{prefix}/budget/{lane}: no lane port was measured")
            continue
        for direction, short in (("input", "in"), ("output", "out")):
            for side in ("max", "min"):
                item = f"{prefix}/budget/{lane}/{short}/{side}"
                worst = None
                for port, port_direction in ports:
                    if port_direction != direction:
                        continue
                    fields = found.get((lane, port, direction, side))
                    budget = budget_of(budgets, port, direction)
                    if fields is None:
                        results.error(f"{item}: the table has no row for {port}")
                        continue
                    if budget is None:
                        results.error(f"{item}: no single budget applies to {port}")
                        continue
                    limit = budget[1] if side == "max" else budget[0]
                    entry = {"mode": mode, "corner": corner, "lane": lane, "port": port,
                             "direction": direction, "side": side, "limit": limit,
                             "value": None, "pin": fields[1] if len(fields) > 1 else "-",
                             "parts": fields[2:6]}
                    if fields[0] == "none":
                        # scan_en is held by case analysis in both modes
                        if port == "scan_en":
                            collected.append(entry)
                            continue
                        results.error(f"{item}: {port} has no timed path")
                        continue
                    entry["value"] = float(fields[0])
                    collected.append(entry)
                    margin = limit - entry["value"] if side == "max" else entry["value"] - limit
                    if worst is None or margin < worst[0]:
                        worst = (margin, port, entry["value"], limit)
                if worst is None:
                    continue
                margin, port, value, limit = worst
                relation = "<=" if side == "max" else ">="
                results.check(item, margin >= 0.0, f"{value:.1f} ps at {port} ({margin:+.1f})",
                              f"{relation} {limit:.0f} ps")


def write_budget_report(path, collected):
    """One table a lane and mode, each port's worst top-side delay by corner and side."""
    lines = []
    order = {"SS": 0, "FF": 1, "max": 0, "min": 1}
    keys = sorted({(entry["mode"], entry["lane"]) for entry in collected},
                  key=lambda key: (key[0] != "func", key[0], key[1]))
    for mode, lane in keys:
        lines.append(f"{lane}, mode {mode}: top-side delays against the lane's budgets (ps)")
        lines.append(f"{'port':<16}{'dir':<5}{'corner':<7}{'side':<5}{'measured':>9}{'budget':>8}"
                     f"{'margin':>8}{'clock':>8}{'clk-q':>7}{'repeat':>8}{'wire':>7}  worst pin")
        entries = [entry for entry in collected if (entry["mode"], entry["lane"]) == (mode, lane)]
        entries.sort(key=lambda entry: (entry["direction"], entry["port"], order[entry["corner"]],
                                        order[entry["side"]]))
        for entry in entries:
            parts = [f"{float(part):.1f}" if part not in ("-", "") else "-" for part in entry["parts"]]
            parts += ["-"] * (4 - len(parts))
            if entry["value"] is None:
                measured, margin = "held", "-"
            else:
                measured = f"{entry['value']:.1f}"
                gap = entry["limit"] - entry["value"] if entry["side"] == "max" else entry["value"] - entry["limit"]
                margin = f"{gap:+.1f}"
            lines.append(f"{entry['port']:<16}{entry['direction'][:3]:<5}{entry['corner']:<7}"
                         f"{entry['side']:<5}{measured:>9}{entry['limit']:>8.0f}{margin:>8}"
                         f"{parts[0]:>8}{parts[1]:>7}{parts[2]:>8}{parts[3]:>7}  {entry['pin']}")
        lines.append("")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def print_boundary(boundary, lanes, modes):
    """Slack between the spine and each lane, one row a lane and direction."""
    def figure(key):
        value = boundary.get(key)
        return "-" if value in (None, "none") else f"{float(value):.1f}"

    for mode in modes:
        print(f"Mode {mode}: worst slack between the spine and each lane (ps)")
        print(f"{'lane':<10}{'direction':<11}{'setup SS':>10}{'hold SS':>10}{'hold FF':>10}")
        for lane in lanes:
            for side, direction in (("in", "spine to lane"), ("out", "lane to spine")):
                scope = f"{lane}/{side}"
                print(f"{lane:<10}{direction:<15}{figure((mode, scope, 'setup', 'SS')):>6}"
                      f"{figure((mode, scope, 'hold', 'SS')):>10}{figure((mode, scope, 'hold', 'FF')):>10}")
        print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", nargs="+", required=True, help="MODE:CORNER=FILE for each run")
    parser.add_argument("--lanes", nargs="+", required=True, help="lane instance names")
    parser.add_argument("--parasitics", choices=("extracted", "estimated"), default="extracted")
    parser.add_argument("--budgets", help="the lane's sign-off configuration, with [[timing.port]]")
    parser.add_argument("--budget-sdc", default="constraints/plc_lane_MODE.sdc",
                        help="the lane's SDC of each mode, MODE standing for its name")
    parser.add_argument("--budget-report", help="file for the tables of lane budgets")
    arguments = parser.parse_args()

    results = Results("flat_timing")
    if arguments.parasitics == "estimated":
        results.note("parasitics are placement estimates; these figures are not sign-off figures")
    collected = []
    boundary = {}
    modes = []
    for entry in arguments.table:
        scene, _, path = entry.partition("=")
        mode, _, corner = scene.partition(":")
        if mode not in modes:
            modes.append(mode)
        try:
            rows = read_table(path, mode, corner)
            judge_table(results, rows, mode, corner, arguments.lanes, arguments.parasitics, boundary)
            if arguments.budgets:
                budgets = read_budgets(arguments.budgets, arguments.budget_sdc, mode)
                judge_budgets(results, rows, mode, corner, arguments.lanes, budgets, collected)
        except (TableError, ValueError, IndexError, KeyError) as error:
            results.error(f"{mode}/{corner}: {error}")
    print_boundary(boundary, arguments.lanes, modes)
    if arguments.budget_report:
        write_budget_report(arguments.budget_report, collected)
        results.note(f"lane budget tables: {arguments.budget_report}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
