#!/usr/bin/env python3
# =============================================================================
# region_picture.py : PNG of the ECO region from the final DEF
# =============================================================================
"""Draw the cells around the ECO region from a DEF, the new ones in red and
the clock buffer in yellow, with the region's outline in white. Cells whose
pins changed can be drawn in orange, and the routed wires of named nets in
cyan."""

import argparse
import fnmatch
import re
import struct
import zlib

COLOURS = {"old": (110, 110, 120), "new": (230, 40, 40), "clock": (250, 220, 40), "edge": (255, 255, 255),
           "rewired": (250, 150, 30), "wire": (40, 220, 230)}


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pending = ""
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if ";" in line:
                    match = pattern.match(pending.replace("\n", " "))
                    pending = ""
                    if match:
                        name, master, x, y, orient = match.groups()
                        yield name.replace("\\", ""), master, int(x) / units, int(y) / units


def net_segments(def_path, names):
    units = 1000.0
    text = open(def_path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = float(match.group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    found = set()
    for match in re.finditer(r"\n\s*-\s+(\S+)\s(.*?);", body, re.S):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for route in re.finditer(r"(?:ROUTED|NEW)\s+M\d+\s+(?:\S+\s+)?((?:\(\s*[^)]*\)\s*)+)", match.group(2)):
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route.group(1)):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    yield tuple(value / units for value in previous + point)
                previous = point
    missing = set(names) - found
    if missing:
        raise SystemExit(f"region_picture: nets not in the DEF: {' '.join(sorted(missing))}")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--new", nargs="+", required=True, help="name patterns of the new cells")
    parser.add_argument("--clock", default="clkbuf_eco1_clk", help="name pattern of the clock buffers")
    parser.add_argument("--rewired", nargs="*", default=[], help="name patterns of cells whose pins changed")
    parser.add_argument("--nets", nargs="*", default=[], help="nets whose routed wires are drawn")
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    x0, y0, x1, y1 = args.region
    left, bottom = x0 - args.margin, y0 - args.margin
    right, top = x1 + args.margin, y1 + args.margin
    width = int((right - left) * args.scale)
    height = int((top - bottom) * args.scale)
    pixels = [[0] * (3 * width) for _ in range(height)]

    def fill(ax, ay, bx, by, colour):
        for row in range(max(0, int((top - by) * args.scale)), min(height, int((top - ay) * args.scale))):
            for column in range(max(0, int((ax - left) * args.scale)), min(width, int((bx - left) * args.scale))):
                pixels[row][3 * column:3 * column + 3] = colour

    counts = {"old": 0, "new": 0, "clock": 0, "rewired": 0}
    marked = []
    for name, master, x, y in components(args.def_path):
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if x + w < left or x > right or y + h < bottom or y > top:
            continue
        kind = "clock" if fnmatch.fnmatchcase(name, args.clock) else \
            "new" if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new) else \
            "rewired" if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.rewired) else "old"
        counts[kind] += 1
        if kind == "old":
            fill(x + 0.02, y + 0.03, x + w - 0.02, y + h - 0.03, COLOURS[kind])
        else:
            marked.append((x + 0.02, y + 0.03, x + w - 0.02, y + h - 0.03, COLOURS[kind]))

    line = 2.0 / args.scale
    for ax, ay, bx, by in net_segments(args.def_path, set(args.nets)) if args.nets else ():
        fill(min(ax, bx) - line / 2, min(ay, by) - line / 2, max(ax, bx) + line / 2, max(ay, by) + line / 2,
             COLOURS["wire"])
    for box in marked:
        fill(*box)
    for ax, ay, bx, by in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1),
                           (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
        fill(ax, ay, bx, by, COLOURS["edge"])
    write_png(args.output, width, height, pixels)
    rewired = f"{counts['rewired']} rewired cells, " if args.rewired else ""
    print(f"region_picture: {counts['new']} new cells, {counts['clock']} clock buffers, {rewired}"
          f"{counts['old']} release 1.0 cells drawn in {args.output}")


if __name__ == "__main__":
    main()
