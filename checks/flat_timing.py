#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold across the lane boundaries
# ============================================================================
"""Flat setup and hold slack across the lane boundaries."""

import argparse
import sys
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
        if fields[0] not in ("meta", "annotation", "slack", "sink", "pair"):
            raise TableError(f"{path}:{number}: unknown row '{fields[0]}'")
        rows.setdefault(fields[0], []).append(fields[1:])
    meta = rows.get("meta", [[]])[0]
    if meta[:2] != [mode, corner]:
        raise TableError(f"{path} holds {' '.join(meta[:2])}, not {mode} {corner}")
    return rows


def judge_table(results, rows, mode, corner, lanes, parasitics):
    prefix = f"{mode}/{corner}"
    slack = {}
    for check, scope, value, start, end in rows.get("slack", []):
        slack[(check, scope)] = (value, start, end)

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", nargs="+", required=True, help="MODE:CORNER=FILE for each run")
    parser.add_argument("--lanes", nargs="+", required=True, help="lane instance names")
    parser.add_argument("--parasitics", choices=("extracted", "estimated"), default="extracted")
    arguments = parser.parse_args()

    results = Results("flat_timing")
    if arguments.parasitics == "estimated":
        results.note("parasitics are placement estimates; these figures are not sign-off figures")
    for entry in arguments.table:
        scene, _, path = entry.partition("=")
        mode, _, corner = scene.partition(":")
        try:
            rows = read_table(path, mode, corner)
            judge_table(results, rows, mode, corner, arguments.lanes, arguments.parasitics)
        except (TableError, ValueError, IndexError, KeyError) as error:
            results.error(f"{mode}/{corner}: {error}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
