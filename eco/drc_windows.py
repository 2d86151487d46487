#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : DRC windows that the ECO touched, and their coverage
# =============================================================================
"""List the DRC windows of the die in which the ECO placed a cell or routed
a net, and which of them the sign-off DRC runs checked. The die is cut into
ceil(side / 10 um) windows along each side, as sign-off cuts it."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Units, die, placed components and each net's routing text."""
    units, die = 1000.0, None
    components, nets = {}, {}
    section = None
    current, text = None, []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                if current is not None:
                    nets[current] = "".join(text)
                section, current, text = None, None, []
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    if current is not None:
                        nets[current] = "".join(text)
                    current, text = line.split()[1], [line]
                else:
                    text.append(line)
    if die is None:
        sys.exit(f"drc_windows: no DIEAREA in {path}")
    return units, die, components, nets


def grid(die, units):
    """Window pitch along x and y, in database units."""
    width, height = die[2] - die[0], die[3] - die[1]
    return (width / math.ceil(width / units / WINDOW_UM), height / math.ceil(height / units / WINDOW_UM))


def net_windows(text, pitch):
    """Windows that a net's routed segments cross."""
    windows = set()
    for statement in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", text):
        points = []
        for x, y in POINT.findall(statement):
            if x == "*" and points:
                x = points[-1][0]
            if y == "*" and points:
                y = points[-1][1]
            if x == "*" or y == "*":
                continue
            points.append((int(x), int(y)))
        for index, (x, y) in enumerate(points):
            x0, y0 = points[index - 1] if index else (x, y)
            for ix in range(int(min(x, x0) // pitch[0]), int(max(x, x0) // pitch[0]) + 1):
                for iy in range(int(min(y, y0) // pitch[1]), int(max(y, y0) // pitch[1]) + 1):
                    windows.add((ix, iy))
    return windows


def targets(arguments):
    units, die, old_components, old_nets = read_def(arguments.start)
    _, _, components, nets = read_def(arguments.eco)
    pitch = grid(die, units)
    windows = {}
    added = [name for name in components if name not in old_components]
    for name in added:
        master, x, y = components[name]
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        key = (int(x // pitch[0]), int(y // pitch[1]))
        windows.setdefault(key, set()).add("cell")
    rerouted = [name for name, text in nets.items() if old_nets.get(name) != text]
    for name in rerouted:
        for key in net_windows(nets[name], pitch):
            windows.setdefault(key, set()).add("net")
    result = {"pitch_um": [pitch[0] / units, pitch[1] / units], "die_um": [value / units for value in die], "cells_added": len(added), "nets_rerouted": len(rerouted),
              "windows": sorted([list(key) + [sorted(kinds)] for key, kinds in windows.items()])}
    Path(arguments.output).write_text(json.dumps(result, indent=1) + "\n")
    print(f"drc_windows: {len(windows)} windows hold a new cell or a rerouted net "
          f"({len(added)} components added, {len(rerouted)} nets rerouted or new)")


def checked_windows(folder, pitch):
    """Windows whose layouts a DRC run checked, found from the centre of the
    shapes that the window's clip holds (wires and straps that cross it whole
    are left out by their size)."""
    import klayout.db as db
    covered = set()
    layouts = sorted(Path(folder).glob("window*.gds"))
    checked = 0
    for path in layouts:
        if not Path(str(path)[:-len(".gds")] + ".lyrdb").exists():
            continue
        checked += 1
        layout = db.Layout()
        layout.read(str(path))
        box = db.DBox()
        for layer in layout.layer_indexes():
            layer_box = db.DBox()
            for shape in layout.top_cell().shapes(layer).each():
                layer_box += shape.dbbox()
            if not layer_box.empty() and layer_box.width() < 2 * pitch[0] and layer_box.height() < 2 * pitch[1]:
                box += layer_box
        if box.empty():
            continue
        centre = box.center()
        covered.add((int(centre.x // pitch[0]), int(centre.y // pitch[1])))
    return checked, covered


def coverage(arguments):
    record = json.loads(Path(arguments.targets).read_text())
    wanted = {(entry[0], entry[1]) for entry in record["windows"]}
    pitch = record["pitch_um"]
    if not wanted:
        sys.exit("drc_windows: the target list is empty")
    seen = set()
    status = 0
    for folder in arguments.runs:
        count, covered = checked_windows(folder, pitch)
        if count == 0:
            print(f"FAIL {folder}: no checked window layouts")
            status = 1
            continue
        hits = wanted & covered
        seen |= hits
        print(f"run {folder}: {count} windows checked, {len(hits)} of the ECO's {len(wanted)}")
    missing = sorted(wanted - seen)
    print(f"ECO windows checked in some run: {len(seen)} of {len(wanted)}")
    if missing:
        print("not yet checked: " + " ".join(f"{x},{y}" for x, y in missing))
        status = 1
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    target = commands.add_parser("targets")
    target.add_argument("--start", required=True, help="final DEF of release 1.0")
    target.add_argument("--eco", required=True, help="final DEF of the ECO")
    target.add_argument("-o", "--output", required=True)
    cover = commands.add_parser("coverage")
    cover.add_argument("--targets", required=True)
    cover.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()
    (targets if arguments.command == "targets" else coverage)(arguments)


if __name__ == "__main__":
    main()
