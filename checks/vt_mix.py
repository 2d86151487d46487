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
        return results

    for name, (counts, _) in figures.items():
        if not counts:
            results.error(f"{name}: no standard cells")
            continue
        share, text = line(counts)
        results.check(name, share <= LIMIT_PCT, text, f"<= {LIMIT_PCT:.1f} %")

    if len(levels) == 1:
        return results
    top = levels[-1][0]
    counts, components = figures[top]
    counts = Counter(counts)
    copies = Counter(component.master for component in components
                     if component.kind == "block" and component.master in figures)
    if not copies:
        results.error(f"{top} holds no instance of the other levels")
        return results
    for level, count in copies.items():
        for flavour, number in figures[level][0].items():
            counts[flavour] += count * number
    share, text = line(counts)
    counted = ", ".join(f"{count} x {level}" for level, count in sorted(copies.items()))
    results.check("block", share <= LIMIT_PCT, f"{text}; {top} with {counted}",
                  f"<= {LIMIT_PCT:.1f} %")
    return results


def twin(master, flavours, masters):
    """The same cell in the first of the flavours that the kit has."""
    for flavour in flavours:
        candidate = re.sub(r"_ASAP7_75t_(SL|L|R)$", f"_ASAP7_75t_{flavour}", master)
        if candidate in masters:
            return candidate
    return None


def self_test(name, definition, masters, folder):
    """The level with no SLVT cell must pass, and with 40% of its cells
    turned SLVT it must miss."""
    cells = [component for component in layout_cells.read_components(definition, masters)
             if component.kind == "cell"]
    clean_masters = {}
    for component in cells:
        if layout_cells.flavour(component.master) == "SLVT":
            clean_masters[component.name] = twin(component.master, ("L", "R"), masters)
    if None in clean_masters.values():
        raise layout_cells.LayoutError("an SLVT cell has no LVT or RVT twin")
    clean = Path(folder) / f"{name}_without_slvt.def"
    layout_cells.write_variant(definition, clean, masters_of=clean_masters)

    bad_masters = dict(clean_masters)
    wanted = int(0.40 * len(cells)) + 1
    for component in cells:
        if len(bad_masters) - len(clean_masters) >= wanted:
            break
        slvt = twin(component.master, ("SL",), masters)
        if component.name not in clean_masters and slvt:
            bad_masters[component.name] = slvt
    swapped = sum(1 for master in bad_masters.values() if master.endswith("_SL"))
    bad = Path(folder) / f"{name}_slvt.def"
    layout_cells.write_variant(definition, bad, masters_of=bad_masters)

    print(f"self-test: {len(clean_masters)} SLVT cells of {name} turned LVT or RVT in {clean}")
    good_results = judge([(name, str(clean))], masters)
    good_results.finish()
    print(f"self-test: {swapped} cells turned SLVT in {bad}")
    bad_results = judge([(name, str(bad))], masters)
    bad_results.finish()
    if good_results.failed or good_results.errors or not good_results.items:
        print("self-test FAILED: the check missed a level without SLVT cells")
        return 1
    if bad_results.errors or not bad_results.failed:
        print("self-test FAILED: the check did not miss a level with 40 % SLVT cells")
        return 1
    print("self-test passed: the check failed on the SLVT cells, as it must")
    return 0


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
        return judge(levels, masters).finish()

    Path(arguments.self_test).mkdir(parents=True, exist_ok=True)
    name, definition = levels[0]
    try:
        return self_test(name, definition, masters, arguments.self_test)
    except (layout_cells.LayoutError, OSError) as error:
        print(f"ERROR vt_mix       self-test: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
