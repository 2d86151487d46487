#!/usr/bin/env python3
# ============================================================================
# hold_cells.py : hold repair cells as a share of cell area
# ============================================================================
"""Hold repair cells as a share of standard cell area."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from results import Results  # noqa: E402
import layout_cells  # noqa: E402

LIMIT_PCT = 7.0

# A hold cell is a cell that hold repair inserted: an HB delay cell, or a
# cell under the repair's own names (holdN, hold_route_N), whatever master
# later sizing gave it. The flow's stage summaries count the same cells.
HOLD_NAME = re.compile(r"^hold(_route_)?\d+$")
HOLD_MASTER = re.compile(r"^HB\d+xp67_ASAP7_75t_\w+$")
PLANTED_MASTER = "HB4xp67_ASAP7_75t_R"


def is_hold(component):
    return bool(HOLD_MASTER.match(component.master) or HOLD_NAME.match(component.name))


def census(components):
    """Cell area, hold cell area and hold cell count of one level."""
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for component in components:
        if component.kind != "cell":
            continue
        cell_area += component.area
        if is_hold(component):
            hold_area += component.area
            hold_count += 1
    return cell_area, hold_area, hold_count


def judge(levels, masters):
    results = Results("hold_cells")
    figures = {}
    try:
        for name, definition in levels:
            components = layout_cells.read_components(definition, masters)
            figures[name] = census(components) + (components,)
    except (layout_cells.LayoutError, OSError) as error:
        results.error(str(error))
        return results

    for name, (cell_area, hold_area, hold_count, _) in figures.items():
        if cell_area <= 0.0:
            results.error(f"{name}: no standard cells")
            continue
        share = 100.0 * hold_area / cell_area
        results.check(name, share < LIMIT_PCT,
                      f"{share:.2f} % ({hold_count} cells, {hold_area:.1f} of {cell_area:.1f} um2)",
                      f"< {LIMIT_PCT:.1f} %")

    # The block: every level's own cells, each hardened level once per instance
    if len(levels) == 1:
        return results
    top = levels[-1][0]
    cell_area, hold_area, _, components = figures[top]
    copies = {}
    for component in components:
        if component.kind == "block" and component.master in figures:
            copies[component.master] = copies.get(component.master, 0) + 1
    for level, count in copies.items():
        cell_area += count * figures[level][0]
        hold_area += count * figures[level][1]
    if not copies:
        results.error(f"{top} holds no instance of the other levels")
    elif cell_area > 0.0:
        share = 100.0 * hold_area / cell_area
        counted = ", ".join(f"{count} x {level}" for level, count in sorted(copies.items()))
        results.check("block", share < LIMIT_PCT,
                      f"{share:.2f} % ({hold_area:.1f} of {cell_area:.1f} um2; {top} with {counted})",
                      f"< {LIMIT_PCT:.1f} %")
    return results


def self_test(name, definition, masters, folder):
    """The level with its hold cells taken out must pass, and with delay cells
    planted to 10% of its cell area it must miss."""
    components = layout_cells.read_components(definition, masters)
    hold = {component.name for component in components
            if component.kind == "cell" and is_hold(component)}
    clean = Path(folder) / f"{name}_without_hold_cells.def"
    layout_cells.write_variant(definition, clean, drop=hold)
    cell_area = census(layout_cells.read_components(clean, masters))[0]
    width, height, _ = masters[PLANTED_MASTER]
    count = int(0.10 * cell_area / (0.90 * width * height)) + 1
    planted = Path(folder) / f"{name}_planted.def"
    layout_cells.write_variant(definition, planted, drop=hold,
                               add=[(f"hold{900000 + index}", PLANTED_MASTER) for index in range(count)])

    print(f"self-test: {len(hold)} hold cells taken out of {name} in {clean}")
    good = judge([(name, str(clean))], masters)
    good.finish()
    print(f"self-test: {count} {PLANTED_MASTER} cells planted in {planted}")
    bad = judge([(name, str(planted))], masters)
    bad.finish()
    if good.failed or good.errors or not good.items:
        print("self-test FAILED: the check missed a level without hold cells")
        return 1
    if bad.errors or not bad.failed:
        print("self-test FAILED: the check did not miss a level with 10 % hold cells")
        return 1
    print("self-test passed: the check failed on the planted hold cells, as it must")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level's DEF; the top comes last")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--self-test", metavar="FOLDER",
                        help="plant hold cells in a copy of the first level and expect a miss")
    arguments = parser.parse_args()

    levels = []
    for entry in arguments.level:
        name, _, definition = entry.partition("=")
        levels.append((name, definition))
    try:
        masters = layout_cells.read_lef_masters(arguments.lef)
    except (layout_cells.LayoutError, OSError) as error:
        print(f"ERROR hold_cells   {error}")
        return 1

    if not arguments.self_test:
        return judge(levels, masters).finish()

    Path(arguments.self_test).mkdir(parents=True, exist_ok=True)
    name, definition = levels[0]
    try:
        return self_test(name, definition, masters, arguments.self_test)
    except (layout_cells.LayoutError, OSError) as error:
        print(f"ERROR hold_cells   self-test: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
