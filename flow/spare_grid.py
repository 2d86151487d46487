# =============================================================================
# spare_grid.py : spare-cell cluster sites of a routed level
# =============================================================================
"""Plans the spare clusters of a level from its routed DEF.

A grid over the core gives the cluster sites. A grid point is kept when it
is the nearest point of some standard cell, and it moves to the nearest
window of filler sites that holds a whole cluster and lies clear of macros,
placement blockages, fences and the keep-out boxes given. Cells that are
still out of reach get a cluster of their own at the nearest such window.
"""

import argparse
import bisect
import math
import re
import sys

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")


class PlanError(Exception):
    pass


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "CORE"}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_cluster(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] == "role":
                continue
            if len(words) != 4:
                raise PlanError(f"{path}: cannot read '{line.strip()}'")
            cells.append((words[0], words[1], int(words[2])))
    if not cells:
        raise PlanError(f"{path}: no cells")
    return cells


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")


def read_def(path, masters):
    layout = {"units": None, "die": None, "rows": [], "cells": [], "blockages": []}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise PlanError(f"cannot read row: {line.strip()}")
                x, y, _, count, step = match.groups()
                layout["rows"].append((int(y), int(x), int(x) + int(count) * int(step)))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith(("END COMPONENTS", "END BLOCKAGES", "END REGIONS")):
                section = None
            elif section == "components":
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                text, pending = pending.replace("\n", " "), ""
                match = COMPONENT.match(text)
                if not match:
                    if "UNPLACED" in text:
                        continue
                    raise PlanError(f"cannot read component: {text.strip()[:120]}")
                name, master, _, x, y, orient = match.groups()
                if master not in masters or masters[master]["size"] is None:
                    raise PlanError(f"no LEF size for {master}")
                layout["cells"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "regions":
                numbers = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in value]
                for index in range(0, len(numbers) - 3, 4):
                    layout["blockages"].append(tuple(numbers[index:index + 4]))
            elif section == "blockages" and "PLACEMENT" in line:
                for match in RECT.finditer(line):
                    layout["blockages"].append(tuple(int(value) for value in match.groups()))
    if layout["units"] is None or layout["die"] is None or not layout["rows"]:
        raise PlanError(f"{path}: no units, die area or rows")
    return layout


# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

class Rows:
    """Filler runs of every row, merged where fillers abut."""

    def __init__(self, layout, masters, row_height):
        self.height = row_height
        runs = {}
        for name, master, x, y, _ in layout["cells"]:
            if masters[master]["class"] != "CORE SPACER" or not master.startswith("FILLER"):
                continue
            width = round(masters[master]["size"][0] * layout["units"])
            runs.setdefault(y, []).append((x, x + width))
        self.runs = {}
        for y, spans in runs.items():
            spans.sort()
            merged = [list(spans[0])]
            for start, end in spans[1:]:
                if start == merged[-1][1]:
                    merged[-1][1] = end
                else:
                    merged.append([start, end])
            self.runs[y] = merged
        self.ys = sorted(self.runs)

    def free_in(self, box):
        """Free run lengths inside a box, clipped to it, one list a row."""
        x0, y0, x1, y1 = box
        lengths = []
        first = bisect.bisect_left(self.ys, y0)
        for y in self.ys[first:]:
            if y + self.height > y1:
                break
            for start, end in self.runs[y]:
                length = min(end, x1) - max(start, x0)
                if length > 0:
                    lengths.append(length)
        return lengths


def fits(lengths, widths):
    """First fit of the cluster's cells, widest first, into the free runs."""
    space = sorted(lengths, reverse=True)
    for width in sorted(widths, reverse=True):
        for index, free in enumerate(space):
            if free >= width:
                space[index] = free - width
                break
        else:
            return False
    return True


def overlaps(box, others):
    x0, y0, x1, y1 = box
    return any(x0 < ox1 and x1 > ox0 and y0 < oy1 and y1 > oy0 for ox0, oy0, ox1, oy1 in others)


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

def plan(arguments):
    masters = read_lef(arguments.lef)
    cluster = read_cluster(arguments.cluster)
    layout = read_def(arguments.def_file, masters)
    units = layout["units"]
    rows = sorted(layout["rows"])
    row_ys = sorted({row[0] for row in rows})
    row_height = row_ys[1] - row_ys[0]
    core = (min(row[1] for row in rows), row_ys[0], max(row[2] for row in rows), row_ys[-1] + row_height)

    widths = []
    for _, master, count in cluster:
        if master not in masters:
            raise PlanError(f"no LEF for {master}")
        widths += [round(masters[master]["size"][0] * units)] * count
    cluster_area = sum(widths) * row_height / units ** 2

    # Keep-out: macros with a halo, placement blockages and the boxes given
    halo = round(arguments.halo * units)
    keep_out = list(layout["blockages"])
    block_boxes = []
    standard = []
    for name, master, x, y, orient in layout["cells"]:
        kind = masters[master]["class"]
        width, height = (round(value * units) for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind.startswith("BLOCK"):
            keep_out.append((x - halo, y - halo, x + width + halo, y + height + halo))
            block_boxes.append(((x, y, x + width, y + height), kind))
        elif kind not in PHYSICAL_CLASSES and not name.startswith("spare_"):
            standard.append((x + width / 2, y + height / 2))
    # Channels between blocks stacked one above the other carry only wires
    if arguments.channels:
        blocks = [box for box, kind in block_boxes]
        for lower in blocks:
            for upper in blocks:
                gap = upper[1] - lower[3]
                x0, x1 = max(lower[0], upper[0]), min(lower[2], upper[2])
                if 0 < gap <= arguments.channels * units and x1 > x0:
                    keep_out.append((x0, lower[3], x1, upper[1]))
    for box in arguments.keep_out:
        keep_out.append(tuple(round(value * units) for value in box))
    if not standard:
        raise PlanError("no standard cells")

    free = Rows(layout, masters, row_height)
    window_width = round(arguments.window * units)
    window_rows = arguments.window_rows

    def window_at(x, y):
        """The window centred nearest (x, y), on whole rows."""
        index = max(0, min(len(row_ys) - window_rows, round((y - row_ys[0]) / row_height - window_rows / 2)))
        y0 = row_ys[0] + index * row_height
        x0 = round(x - window_width / 2)
        return (x0, y0, x0 + window_width, y0 + window_rows * row_height)

    taken = []

    def usable(box):
        if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
            return False
        if overlaps(box, keep_out) or overlaps(box, taken):
            return False
        return fits(free.free_in(box), widths)

    search = round(arguments.search * units)
    step_x = round(arguments.step * units)

    def nearest_window(x, y):
        candidates = []
        for dy in range(-search, search + 1, row_height):
            for dx in range(-search, search + 1, step_x):
                if abs(dx) + abs(dy) <= search:
                    candidates.append((abs(dx) + abs(dy), dx, dy))
        candidates.sort()
        for _, dx, dy in candidates:
            box = window_at(x + dx, y + dy)
            if usable(box):
                return box
        return None

    # Grid points that are some cell's nearest
    pitch_x, pitch_y = (value * units for value in arguments.pitch)
    origin_x, origin_y = (core[0] + pitch_x / 2, core[1] + pitch_y / 2) if arguments.origin is None \
        else (value * units for value in arguments.origin)
    def point(column, row):
        shift = pitch_y / 2 if arguments.stagger and column % 2 else 0
        return origin_x + column * pitch_x, origin_y + shift + row * pitch_y

    def nearest_point(x, y):
        best = None
        middle = round((x - origin_x) / pitch_x)
        for column in range(max(0, middle - 1), max(0, middle + 1) + 1):
            shift = pitch_y / 2 if arguments.stagger and column % 2 else 0
            row = max(0, round((y - origin_y - shift) / pitch_y))
            px, py = point(column, row)
            distance = abs(px - x) + abs(py - y)
            if best is None or distance < best[0]:
                best = (distance, column, row)
        return best[1], best[2]

    points = {}
    for x, y in standard:
        key = nearest_point(x, y)
        points[key] = points.get(key, 0) + 1

    clusters = []
    missing = []
    for (column, row) in sorted(points, key=lambda key: (key[1], key[0])):
        x, y = point(column, row)
        box = nearest_window(x, y)
        if box is None:
            missing.append((column, row))
            continue
        taken.append(box)
        clusters.append({"name": f"c{column}r{row}", "grid": (x, y), "box": box, "extra": False})

    # Cells out of reach get a cluster at the window nearest them
    reach = arguments.radius * units

    def distance(cell, box):
        x, y = cell
        return max(abs(x - box[0]), abs(x - box[2])) + max(abs(y - box[1]), abs(y - box[3]))

    def uncovered():
        return [cell for cell in standard if not any(distance(cell, item["box"]) <= reach for item in clusters)]

    left = uncovered()
    while left:
        x, y = left[0]
        box = nearest_window(x, y)
        if box is None or distance((x, y), box) > reach:
            break
        taken.append(box)
        column, row = nearest_point(x, y)
        name = f"c{column}r{row}"
        suffix = 0
        while any(item["name"] == name for item in clusters):
            suffix += 1
            name = f"c{column}r{row}x{suffix}"
        clusters.append({"name": name, "grid": (x, y), "box": box, "extra": True})
        left = uncovered()

    worst = max(min(distance(cell, item["box"]) for item in clusters) for cell in standard) / units
    cell_count = sum(count for _, _, count in cluster)
    placed_area = sum(masters[master]["size"][0] * masters[master]["size"][1]
                      for name, master, *_ in layout["cells"]
                      if masters[master]["class"] not in PHYSICAL_CLASSES
                      and not masters[master]["class"].startswith("BLOCK"))

    # Tcl plan for the ECO stage
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by flow/spare_grid.py from " + arguments.def_file + "\n")
        handle.write("set spare_clusters {\n")
        for item in clusters:
            x0, y0, x1, y1 = (value / units for value in item["box"])
            handle.write(f"  {{{item['name']} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")
        handle.write("}\n")

    summary = {
        "standard cells": len(standard),
        "grid points kept": len(points) - len(missing),
        "grid points without a window": len(missing),
        "extra clusters": sum(1 for item in clusters if item["extra"]),
        "clusters": len(clusters),
        "spare cells": len(clusters) * cell_count,
        "spare cell share": f"{100 * len(clusters) * cell_count / len(standard):.2f}%",
        "spare area share": f"{100 * len(clusters) * cluster_area / placed_area:.2f}%",
        "cells out of reach": len(left),
        "worst reach um": f"{worst:.1f}",
    }
    for key, value in summary.items():
        print(f"{key:<30} {value}")
    for item in clusters:
        gx, gy = (value / units for value in item["grid"])
        x0, y0, x1, y1 = (value / units for value in item["box"])
        print(f"cluster {item['name']:<10} grid {gx:8.2f} {gy:8.2f}  window {x0:8.2f} {y0:8.2f} {x1:8.2f} {y1:8.2f}"
              f"{'  extra' if item['extra'] else ''}")
    if left:
        for x, y in left[:10]:
            print(f"out of reach: cell at {x / units:.2f} {y / units:.2f}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--pitch", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="grid pitch, um")
    parser.add_argument("--origin", nargs=2, type=float, metavar=("X", "Y"),
                        help="first grid point, um (default: half a pitch into the core)")
    parser.add_argument("--stagger", action="store_true",
                        help="odd columns shifted by half a pitch, a diamond lattice")
    parser.add_argument("--radius", type=float, default=30.0, help="reach, um")
    parser.add_argument("--window", type=float, default=6.0, help="window width, um")
    parser.add_argument("--window-rows", type=int, default=6)
    parser.add_argument("--search", type=float, default=20.0, help="search distance, um")
    parser.add_argument("--step", type=float, default=0.54, help="search step in x, um")
    parser.add_argument("--halo", type=float, default=0.5, help="macro halo, um")
    parser.add_argument("--channels", type=float, default=0.0,
                        help="keep out of gaps up to this height between stacked blocks, um")
    parser.add_argument("--keep-out", nargs=4, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()
    try:
        return plan(arguments)
    except (PlanError, OSError) as error:
        print(f"spare_grid: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
