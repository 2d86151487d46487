#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : SLVT share of the standard cells
# ============================================================================
"""SLVT cells as a share of all standard cells."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from results import Results  # noqa: E402
import layout_cells  # noqa: E402

LIMIT_PCT = 35.0


def census(components):
    counts = Counter()
    for component in components:
        if component.kind == "cell":
            counts[layout_cells.flavour(component.master)] += 1
    return counts


def line(counts):
    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{counts[name]} {name}" for name in ("SLVT", "LVT", "RVT", "SRAM") if counts[name])
    return share, f"{share:.2f} % ({mix} of {total} cells)"


def judge(levels, masters):
    results = Results("vt_mix")
    figures = {}
    try:
        for name, definition in levels:
            components = layout_cells.read_components(definition, masters)
            figures[name] = (census(components), components)
    except (layout_cells.LayoutError, OSError) as error:
        results.error(str(error))
        return results.finish()

    for name, (counts, _) in figures.items():
        if not counts:
            results.error(f"{name}: no standard cells")
            continue
        share, text = line(counts)
        results.check(name, share <= LIMIT_PCT, text, f"<= {LIMIT_PCT:.1f} %")

    if len(levels) == 1:
        return results.finish()
    top = levels[-1][0]
    counts, components = figures[top]
    counts = Counter(counts)
    copies = Counter(component.master for component in components
                     if component.kind == "block" and component.master in figures)
    if not copies:
        results.error(f"{top} holds no instance of the other levels")
        return results.finish()
    for level, count in copies.items():
        for flavour, number in figures[level][0].items():
            counts[flavour] += count * number
    share, text = line(counts)
    counted = ", ".join(f"{count} x {level}" for level, count in sorted(copies.items()))
    results.check("block", share <= LIMIT_PCT, f"{text}; {top} with {counted}",
                  f"<= {LIMIT_PCT:.1f} %")
    return results.finish()


def plant_slvt(definition, masters, out, share_pct):
    """A copy of the DEF with RVT and LVT cells turned SLVT up to the share."""
    components = layout_cells.read_components(definition, masters)
    cells = [component for component in components if component.kind == "cell"]
    wanted = int(share_pct / 100.0 * len(cells)) + 1
    have = sum(1 for component in cells if layout_cells.flavour(component.master) == "SLVT")
    swaps = {}
    for component in cells:
        if have >= wanted:
            break
        slvt = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", component.master)
        if slvt != component.master and slvt in masters:
            swaps[component.name] = (component.master, slvt)
            have += 1
    text = Path(definition).read_text()
    pattern = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)", re.M)

    def swap(match):
        if match.group(2) in swaps and swaps[match.group(2)][0] == match.group(4):
            return match.group(1) + match.group(2) + match.group(3) + swaps[match.group(2)][1]
        return match.group(0)

    Path(out).write_text(pattern.sub(swap, text))
    return len(swaps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level's DEF; the top comes last")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--self-test", metavar="FOLDER",
                        help="turn cells of the first level SLVT in a copy and expect a miss")
    arguments = parser.parse_args()

    levels = [tuple(entry.partition("=")[::2]) for entry in arguments.level]
    try:
        masters = layout_cells.read_lef_masters(arguments.lef)
    except (layout_cells.LayoutError, OSError) as error:
        print(f"ERROR vt_mix       {error}")
        return 1

    if not arguments.self_test:
        return judge(levels, masters)

    # Self-test: the first level with 40% of its cells turned SLVT
    Path(arguments.self_test).mkdir(parents=True, exist_ok=True)
    name, definition = levels[0]
    planted = Path(arguments.self_test) / f"{name}_slvt.def"
    count = plant_slvt(definition, masters, planted, 40.0)
    print(f"self-test: {count} cells turned SLVT in {planted}")
    status = judge([(name, str(planted))], masters)
    if status == 0:
        print("self-test FAILED: the check passed a level with 40 % SLVT cells")
        return 1
    print("self-test passed: the check failed on the SLVT cells, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
