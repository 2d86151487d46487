#!/usr/bin/env python3
# ============================================================================
# pins.py : pin order and positions by data flow
# ============================================================================
"""place_pin commands for a level, in data-flow order."""

import argparse
import json
import re
import sys

PIN_STEP = 0.192            # along the edge, on each of the two layers
TRACKS = {                  # offset and pitch of each layer's tracks (um)
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}

# Lane pins run south to north on the west edge of the master layout, in the
# order in which data passes; top pins sit at the spine's south and north ends
LANE_ORDER = [
    ("rst_n", "input"),
    ("rec_", "input"),
    ("rec_", "output"),
    ("word_", "output"),
    ("word_", "input"),
    ("chunk_", "output"),
    ("chunk_", "input"),
    ("cfg_", "input"),
    ("stat_", "output"),
    ("scan_en", "input"),
    ("scan_in", "input"),
    ("scan_out", "output"),
]

TOP_SOUTH_ORDER = [
    ("scan_in", "input"),
    ("bin_", "input"),
    ("bin_", "output"),
    ("rst_n", "input"),
    ("clk", "input"),
    ("axil_rst_n", "input"),
    ("axil_", "output"),
    ("axil_", "input"),
    ("scan_en", "input"),
    ("scan_out", "output"),
]

TOP_NORTH_ORDER = [("wr", "output"), ("wr", "input")]


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def port_base(name):
    return bit_key(name)[0]


def declared_order(netlist, module):
    """Rank of each port in the module's declarations of the netlist."""
    rank = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{module}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s*(\[[^]]*\])?\s*([^;]+);", line)
                if match:
                    for name in match.group(3).split(","):
                        rank.setdefault(name.strip().lstrip("\\"), len(rank))
    return rank


def order_ports(ports, order, declared, skip=()):
    """Ports in the order of the groups; a port that fits none is an error."""
    placed = set(skip)
    result = []
    for prefix, direction in order:
        group = [p for p in ports
                 if p["name"] not in placed and p["direction"] == direction
                 and (port_base(p["name"]) == prefix or
                      (prefix.endswith("_") and port_base(p["name"]).startswith(prefix)) or
                      (prefix == "wr" and re.match(r"wr\d_", p["name"])))]
        if prefix == "wr":
            group.sort(key=lambda p: (p["name"][:3], bit_key(p["name"])))
        else:
            # Buses keep their declared order, bits ascending
            group.sort(key=lambda p: (declared.get(port_base(p["name"]), len(declared)),
                                      bit_key(p["name"])[1]))
        for port in group:
            placed.add(port["name"])
        result.extend(group)
    missing = [p["name"] for p in ports if p["name"] not in placed]
    return result, missing


def on_track(layer, value):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(count, centre, layers):
    """Positions along an edge, alternating two layers, centred on centre."""
    places = []
    first = centre - (count - 1) * PIN_STEP / 4
    for index in range(count):
        layer = layers[index % 2]
        along = first + (index // 2) * PIN_STEP + (index % 2) * PIN_STEP / 2
        places.append((layer, on_track(layer, along)))
    return places


def lane_pins(geometry, ports, declared):
    ordered, missing = order_ports(ports, LANE_ORDER, declared, skip=("clk",))
    if missing:
        raise ValueError("lane ports in no group: " + " ".join(missing))

    # The clock goes between two buses, at the boundary nearest the middle
    bounds = [i for i in range(1, len(ordered))
              if port_base(ordered[i]["name"]) != port_base(ordered[i - 1]["name"])]
    middle = min(bounds, key=lambda i: abs(i - len(ordered) / 2))
    clock = [p for p in ports if p["name"] == "clk"]
    ordered = ordered[:middle] + clock + ordered[middle:]
    die = geometry["die"]
    centre = (die[1] + die[3]) / 2
    places = spread(len(ordered), centre, ("M4", "M6"))
    commands = []
    for port, (layer, y) in zip(ordered, places):
        commands.append((port["name"], layer, die[0], y, "west"))
    return commands


def top_pins(geometry, ports, declared):
    south, missing_south = order_ports(ports, TOP_SOUTH_ORDER, declared)
    north, missing = order_ports([p for p in ports if p["name"] in missing_south],
                                 TOP_NORTH_ORDER, declared)
    if missing:
        raise ValueError("top ports in no group: " + " ".join(missing))
    die = geometry["die"]
    centre = sum(geometry["spine"]) / 2
    commands = []
    for port, (layer, x) in zip(south, spread(len(south), centre, ("M5", "M7"))):
        commands.append((port["name"], layer, x, die[1], "south"))
    for port, (layer, x) in zip(north, spread(len(north), centre, ("M5", "M7"))):
        commands.append((port["name"], layer, x, die[3], "north"))
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("geometry")
    parser.add_argument("measure")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.geometry) as handle:
        geometry = json.load(handle)
    with open(args.measure) as handle:
        ports = json.load(handle)["ports"]
    declared = declared_order(args.netlist, geometry["level"])
    try:
        if geometry["level"] == "plc_lane":
            commands = lane_pins(geometry, ports, declared)
        else:
            commands = top_pins(geometry, ports, declared)
    except ValueError as error:
        print(f"pins.py: {error}", file=sys.stderr)
        return 1

    lines = ["# Written by flow/pins.py; do not edit", ""]
    for name, layer, x, y, _ in commands:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x} {y}}} -force_to_die_boundary")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.json, "w") as handle:
        json.dump([{"name": n, "layer": l, "x": x, "y": y, "edge": e}
                   for n, l, x, y, e in commands], handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
