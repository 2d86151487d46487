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

# A hold cell is one of the HB delay cells that only hold repair may use, or
# is named as the repair names its buffers, or is a buffer that the flow's
# hold lists name. The lists also name logic that the repair remapped, which
# replaces cells rather than adding any, so that is not counted.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d+xp67_ASAP7_75t_\w+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
PLANTED_MASTER = "HB4xp67_ASAP7_75t_R"


def hold_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(line.strip() for line in handle if line.strip())
    return names


def is_hold(component, listed):
    return bool(HOLD_MASTER.match(component.master) or HOLD_NAME.match(component.name)
                or (component.name in listed and BUFFER_MASTER.match(component.master)))


def census(components, listed):
    """Cell area, hold cell area and hold cell count of one level."""
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for component in components:
        if component.kind != "cell":
            continue
        cell_area += component.area
        if is_hold(component, listed):
            hold_area += component.area
            hold_count += 1
    return cell_area, hold_area, hold_count


def judge(levels, masters):
    results = Results("hold_cells")
    figures = {}
    try:
        for name, definition, lists in levels:
            components = layout_cells.read_components(definition, masters)
            figures[name] = census(components, hold_names(lists)) + (components,)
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
            if component.kind == "cell" and is_hold(component, set())}
    clean = Path(folder) / f"{name}_without_hold_cells.def"
    layout_cells.write_variant(definition, clean, drop=hold)
    cell_area = census(layout_cells.read_components(clean, masters), set())[0]
    width, height, _ = masters[PLANTED_MASTER]
    count = int(0.10 * cell_area / (0.90 * width * height)) + 1
    planted = Path(folder) / f"{name}_planted.def"
    layout_cells.write_variant(definition, planted, drop=hold,
                               add=[(f"hold{900000 + index}", PLANTED_MASTER) for index in range(count)])

    print(f"self-test: {len(hold)} hold cells taken out of {name} in {clean}")
    good = judge([(name, str(clean), [])], masters)
    good.finish()
    print(f"self-test: {count} {PLANTED_MASTER} cells planted in {planted}")
    bad = judge([(name, str(planted), [])], masters)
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
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar=("NAME=DEF", "HOLD_LIST"),
                        help="a level's DEF and the flow's hold lists; the top comes last")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--self-test", metavar="FOLDER",
                        help="plant hold cells in a copy of the first level and expect a miss")
    arguments = parser.parse_args()

    levels = []
    for entry in arguments.level:
        name, _, definition = entry[0].partition("=")
        levels.append((name, definition, entry[1:]))
    try:
        masters = layout_cells.read_lef_masters(arguments.lef)
    except (layout_cells.LayoutError, OSError) as error:
        print(f"ERROR hold_cells   {error}")
        return 1

    if not arguments.self_test:
        return judge(levels, masters).finish()

    Path(arguments.self_test).mkdir(parents=True, exist_ok=True)
    name, definition, _ = levels[0]
    try:
        return self_test(name, definition, masters, arguments.self_test)
    except (layout_cells.LayoutError, OSError) as error:
        print(f"ERROR hold_cells   self-test: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
