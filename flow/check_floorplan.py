#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed levels against floorplan and scan targets
# ============================================================================
"""Placed lane and top, and the flow's settings, against the floorplan."""

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets (floorplan chapter of the specification)
# ----------------------------------------------------------------------------

LANE_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL = 12.0
MIN_PIN_CHANNEL = 10.0      # free room in front of a macro's pin edge
DIE_ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
TSV_SIZE = 40.0
TSV_GUARD = 1.0             # obstruction past the field on each side, at most
CHAINS_PER_LEVEL = 4
LANES = 8
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
POWER_ONLY_LAYERS = ["M8", "M9"]
LANE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_SOUTH_PREFIXES = ("bin_", "axil_", "scan_", "clk", "rst_n")
TOP_NORTH_PREFIXES = ("wr",)

ORIENT_OF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}

# Plain registers at the top's scan ports that the RTL puts on each lane chain
CHAIN_LINK = re.compile(r"u_scan_pipe_(in|out)")


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def statements(text, section):
    """The ';'-terminated statements of one DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(text):
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die = [float(v) * scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x * scale, y * scale, (x + count * step) * scale))
    design["rows"] = rows

    components = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "x": int(x) * scale, "y": int(y) * scale,
                                "orient": orient, "status": status}
        else:
            match = re.match(r"- (\S+) (\S+)", entry)
            components[match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        name = re.match(r"- (\S+)", entry).group(1)
        use = re.search(r"\+ USE (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = []
        if place:
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, (px + int(x1)) * scale, (py + int(y1)) * scale,
                               (px + int(x2)) * scale, (py + int(y2)) * scale))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    nets = {}
    for entry in statements(text, "NETS"):
        name = re.match(r"- (\S+)", entry).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    design["nets"] = nets

    special = []
    for entry in statements(text, "SPECIALNETS"):
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( [-\d* ]+ \) ?)+)", entry):
            coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", points)
            half = int(width) / 2
            previous = None
            for x, y in coords:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    special.append((layer, (min(x, previous[0]) - half) * scale,
                                    (min(y, previous[1]) - half) * scale,
                                    (max(x, previous[0]) + half) * scale,
                                    (max(y, previous[1]) + half) * scale))
                previous = (x, y)
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S*[Vv][Ii][Aa]\S*)", entry):
            special.append(("via:" + via, int(x) * scale, int(y) * scale,
                            int(x) * scale, int(y) * scale))
    design["special"] = special

    blockages = []
    for entry in statements(text, "BLOCKAGES"):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            kind = match.group(2) or "PLACEMENT"
            box = [int(v) * scale for v in match.groups()[2:]]
            blockages.append((kind, box))
    design["blockages"] = blockages
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point_box, box):
    return box[0] <= point_box[0] and point_box[2] <= box[2] and \
        box[1] <= point_box[1] and point_box[3] <= box[3]


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def trace_chains(design, bits):
    """Follows each chain from scan_in[bit] to scan_out[bit].

    A chain passes from a net to the SI pin of a scan flop and on from its
    QN, through buffers and inverters, through a plain chain link register
    from D to QN, and through a lane instance from its scan_in[k] to its
    scan_out[k]. Returns the flops of each chain, or the reason a chain is
    broken.
    """
    components = design["components"]
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def next_stages(net, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = components.get(inst, {}).get("master", "")
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith("DFF") and pin == "D" and CHAIN_LINK.search(inst):
                found.append(("link", inst))
            elif master == "plc_lane" and pin.startswith("scan_in"):
                found.append(("lane", inst, pin))
            elif re.match(r"(BUF|INV)", master) and pin == "A" and depth < 64:
                out = net_of.get((inst, "Y"))
                if out:
                    found.extend(next_stages(out, depth + 1))
        return found

    chains = {}
    for bit in bits:
        start = net_of.get(("PIN", f"scan_in[{bit}]"))
        if start is None:
            chains[bit] = "scan_in has no net"
            continue
        flops, net, seen = [], start, set()
        while True:
            stages = [s for s in next_stages(net) if s[0] != "port" or s[1] == f"scan_out[{bit}]"]
            ends = [s for s in stages if s[0] == "port"]
            links = [s for s in stages if s[0] != "port"]
            if ends and not links:
                chains[bit] = flops
                break
            if len(links) != 1:
                chains[bit] = f"broken after {len(flops)} elements ({len(links)} next stages)"
                break
            link = links[0]
            if link[1] in seen:
                chains[bit] = "loops"
                break
            seen.add(link[1])
            if link[0] in ("flop", "link"):
                flops.append(link[1])
                net = net_of.get((link[1], "QN"))
            else:
                flops.append(link[1])
                net = net_of.get((link[1], link[2].replace("scan_in", "scan_out")))
            if net is None:
                chains[bit] = f"ends open at {link[1]}"
                break
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.items = []

    def add(self, level, name, ok, detail):
        self.items.append((level, name, bool(ok), detail))

    def failed(self):
        return [item for item in self.items if not item[2]]

    def show(self, stream=sys.stdout):
        for level, name, ok, detail in self.items:
            print(f"{'PASS' if ok else 'FAIL'}  {level:<9} {name:<28} {detail}", file=stream)


def routing_settings(setup_text):
    table = re.search(r"set routing_layers \{(.*?)\n\}", setup_text, re.S)
    layers = {}
    if table:
        for level, bottom, top in re.findall(r"(\w+)\s+\{(\w+)\s+(\w+)\}", table.group(1)):
            layers[level] = (bottom, top)
    return layers


def layer_index(layer):
    return ROUTING_LAYERS.index(layer) if layer in ROUTING_LAYERS else 99


def check_lane(report, start, placed, sizes, classes, settings):
    level = "plc_lane"

    # Utilization at the start of placement: cells, taps and macros over the core
    rows = start["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in start["components"].values() if c["master"] in sizes)
    utilization = 100.0 * used / core_area
    report.add(level, "starting utilization",
               abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{utilization:.1f}% (target {LANE_UTILIZATION}% +/- {UTILIZATION_TOLERANCE})")

    # Every cell placed
    unplaced = [n for n, c in placed["components"].items() if c["status"] == "UNPLACED"]
    report.add(level, "all cells placed", not unplaced, f"{len(unplaced)} unplaced")

    # Signal pins on the spine-facing (west) edge, on the lane's layers
    die = placed["die"]
    wrong_edge, wrong_layer, supply_layers = [], [], set()
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(shape[0] for shape in pin["shapes"])
            continue
        if not pin["shapes"]:
            wrong_edge.append(name)
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        if abs(x1 - die[0]) > 1e-3:
            wrong_edge.append(name)
        if layer_index(layer) > layer_index(LANE_TOP_LAYER):
            wrong_layer.append(name)
    report.add(level, "pins on spine edge", not wrong_edge,
               f"{len(wrong_edge)} signal pins off the west edge" +
               (f", first {wrong_edge[0]}" if wrong_edge else ""))
    report.add(level, "pin layers", not wrong_layer and supply_layers == {LANE_TOP_LAYER},
               f"{len(wrong_layer)} signal pins above {LANE_TOP_LAYER}; supply pins on "
               f"{', '.join(sorted(supply_layers)) or 'none'}")

    # Macros: unrotated in the master layout, pin edge (west) open
    macros = {n: c for n, c in placed["components"].items()
              if classes.get(c["master"], "").startswith("BLOCK")}
    boxes = {n: box_of(c, sizes) for n, c in macros.items()}
    turned = [n for n, c in macros.items() if c["orient"] != "N"]
    facing = []
    for name, box in boxes.items():
        front = (box[0] - MIN_PIN_CHANNEL, box[1], box[0], box[3])
        for other, other_box in boxes.items():
            if other != name and overlaps(front, other_box):
                facing.append(f"{name} faces {other}")
    report.add(level, "macro orientation", not turned and len(macros) == 10,
               f"{len(macros)} macros, {len(turned)} not R0")
    report.add(level, "macro pin edges open", not facing,
               f"{len(facing)} pin edges within {MIN_PIN_CHANNEL} um of a macro" +
               (f": {facing[0]}" if facing else ""))

    check_scan(report, level, placed, range(CHAINS_PER_LEVEL))
    check_layers(report, level, placed, settings, LANE_TOP_LAYER)


def check_top(report, placed, sizes, classes, settings):
    level = "plc_top"
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.add(level, "die aspect", abs(height / width - DIE_ASPECT) <= ASPECT_TOLERANCE,
               f"{width:.1f} x {height:.1f} um, height {height / width:.3f} of width")

    unplaced = [n for n, c in placed["components"].items() if c["status"] == "UNPLACED"]
    report.add(level, "all cells placed", not unplaced, f"{len(unplaced)} unplaced")

    lanes = {n: c for n, c in placed["components"].items() if c["master"] == "plc_lane"}
    boxes = {n: box_of(c, sizes) for n, c in lanes.items()}
    centre = (die[0] + die[2]) / 2
    wrong = []
    for name, component in lanes.items():
        west = (boxes[name][0] + boxes[name][2]) / 2 < centre
        if component["orient"] != ("FN" if west else "N"):
            wrong.append(f"{name} {component['orient']}")
    report.add(level, "lane orientation", len(lanes) == LANES and not wrong,
               f"{len(lanes)} lanes; west lanes mirrored (FN), east lanes N" +
               (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    # Spine: between the west lanes' pin edges and the east lanes'
    west_edges = [b[2] for n, b in boxes.items() if (b[0] + b[2]) / 2 < centre]
    east_edges = [b[0] for n, b in boxes.items() if (b[0] + b[2]) / 2 >= centre]
    spine = (max(west_edges), min(east_edges)) if west_edges and east_edges else (0, 0)

    # Plain channels between vertically adjacent lanes
    gaps = []
    for name, box in boxes.items():
        above = [b for n, b in boxes.items() if n != name and b[1] >= box[3]
                 and b[0] < box[2] and box[0] < b[2]]
        if above:
            gaps.append((min(b[1] for b in above) - box[3], name))
    widest = max(gaps) if gaps else (0.0, "")
    report.add(level, "channels between lanes", gaps and widest[0] <= MAX_CHANNEL,
               f"{len(gaps)} channels, widest {widest[0]:.2f} um above {widest[1]}"
               f" (at most {MAX_CHANNEL})")

    # TSV field: a 40 x 40 um routing obstruction on every layer
    field = None
    routing_blocked = defaultdict(list)
    for kind, box in placed["blockages"]:
        if kind != "PLACEMENT":
            routing_blocked[kind].append(box)
    for box in routing_blocked.get("M9", []):
        width, height = box[2] - box[0], box[3] - box[1]
        if TSV_SIZE - 0.01 < width < TSV_SIZE + 2 * TSV_GUARD + 0.01 and abs(width - height) < 0.01:
            margin = (width - TSV_SIZE) / 2
            field = (box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin)
    missing = [layer for layer in ROUTING_LAYERS
               if not field or not any(inside(field, b) for b in routing_blocked.get(layer, []))]
    report.add(level, "TSV field blocks all layers", field and not missing,
               (f"field {field[0]:.1f},{field[1]:.1f} to {field[2]:.1f},{field[3]:.1f}" if field
                else "no obstruction over a 40 x 40 um field") +
               (f"; open on {', '.join(missing)}" if missing and field else ""))
    placement_blocked = field and any(inside(field, b) for k, b in placed["blockages"]
                                      if k == "PLACEMENT")
    cells_in = [n for n, c in placed["components"].items()
                if field and c["status"] != "UNPLACED" and overlaps(box_of(c, sizes), field)]
    report.add(level, "TSV field free of cells", field and placement_blocked and not cells_in,
               f"placement blockage {'present' if placement_blocked else 'missing'}, "
               f"{len(cells_in)} cells over the field")
    wires_in = [s for s in placed["special"] if field and overlaps(
        (s[1] - 1e-4, s[2] - 1e-4, s[3] + 1e-4, s[4] + 1e-4), field)]
    report.add(level, "TSV field free of grid", field and not wires_in,
               f"{len(wires_in)} supply shapes or vias over the field")

    # u_lane_4 beside the field, between it and the die edge
    lane_4 = boxes.get("u_lane_4")
    report.add(level, "TSV field beside u_lane_4",
               field and lane_4 and lane_4[2] <= field[0] and field[2] <= spine[0] + 1e-3
               and field[1] < lane_4[3] + MAX_CHANNEL and field[3] > lane_4[1],
               "between the spine and u_lane_4" if field and lane_4 else "no field or lane")

    # Pins at the spine's south and north ends
    wrong_side = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            wrong_side.append(name)
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        in_spine = spine[0] <= x1 and x2 <= spine[1]
        if name.startswith(TOP_NORTH_PREFIXES) and re.match(r"wr\d_", name):
            ok = abs(y2 - die[3]) < 1e-3 and in_spine
        elif name.startswith(TOP_SOUTH_PREFIXES):
            ok = abs(y1 - die[1]) < 1e-3 and in_spine
        else:
            ok = False
        if not ok or layer_index(layer) > layer_index(TOP_TOP_LAYER):
            wrong_side.append(name)
    report.add(level, "pins at spine ends", not wrong_side,
               f"{len(wrong_side)} pins off their end of the spine" +
               (f", first {wrong_side[0]}" if wrong_side else ""))
    supply = set()
    for pin in placed["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply.update(shape[0] for shape in pin["shapes"])
    report.add(level, "supply pins", supply == {"M9"},
               f"on {', '.join(sorted(supply)) or 'none'} (M9 straps)")

    check_scan(report, level, placed, range(CHAINS_PER_LEVEL * LANES,
                                             CHAINS_PER_LEVEL * (LANES + 1)), lanes=lanes)
    check_layers(report, level, placed, settings, TOP_TOP_LAYER)


def check_scan(report, level, placed, bits, lanes=None):
    flops = {n for n, c in placed["components"].items() if c["master"].startswith("SDF")}
    plain = [n for n, c in placed["components"].items()
             if re.match(r"DFF[HL]QN", c["master"]) and not CHAIN_LINK.search(n)]
    chains = trace_chains(placed, list(bits))
    broken = {bit: chain for bit, chain in chains.items() if isinstance(chain, str)}
    stitched = [f for chain in chains.values() if not isinstance(chain, str) for f in chain]
    passing = {}
    if lanes is not None:
        # Top flops also fill the lane chains, after each lane's scan_out
        passing = trace_chains(placed, list(range(CHAINS_PER_LEVEL * LANES)))
        stitched += [f for chain in passing.values() if not isinstance(chain, str)
                     for f in chain if f in flops]
    missing = flops - set(stitched)
    twice = len(stitched) - len(set(stitched))
    lengths = ", ".join(str(len(c)) if not isinstance(c, str) else "broken"
                        for c in chains.values())
    report.add(level, "scan chains",
               not broken and not missing and not twice and not plain
               and all(len(c) > 0 for c in chains.values()),
               f"{len(chains)} chains of {lengths} flops; {len(missing)} scan flops off every "
               f"chain, {len(plain)} flops not swapped" +
               (f"; {next(iter(broken.items()))}" if broken else ""))
    if lanes is not None:
        wrong = [bit for bit, chain in passing.items()
                 if isinstance(chain, str) or not lane_chain(chain, bit)]
        report.add(level, "lane chains pass through", not wrong,
                   f"{CHAINS_PER_LEVEL * LANES - len(wrong)} of {CHAINS_PER_LEVEL * LANES} "
                   "port bits run through one link register, their lane and another")


def lane_chain(chain, bit):
    """A lane chain at the top: input link, the lane, top scan flops, output link."""
    lane, index = divmod(bit, CHAINS_PER_LEVEL)
    link = rf"g_lane\[{lane}\]\.u_scan_pipe_{{}}\..*\[{index}\]\$_DFF_P_$"
    middle = chain[2:-1] if len(chain) >= 3 else []
    return (len(chain) >= 3 and chain[1] == f"u_lane_{lane}"
            and re.match(link.format("in"), chain[0].replace("\\", "")) is not None
            and re.match(link.format("out"), chain[-1].replace("\\", "")) is not None
            and all(not name.startswith("u_lane_") and "u_scan_pipe" not in name
                    for name in middle))


def check_layers(report, level, placed, settings, expected_top):
    bottom, top = settings.get(level, ("?", "?"))
    report.add(level, "routing layers (flow)", top == expected_top,
               f"signal routing {bottom} to {top}, at most {expected_top}")
    power_only = [s for s in placed["special"] if s[0] in POWER_ONLY_LAYERS]
    signal_high = [n for n, p in placed["pins"].items() if p["use"] not in ("POWER", "GROUND")
                   and any(shape[0] in POWER_ONLY_LAYERS for shape in p["shapes"])]
    above = [s for s in placed["special"] if not s[0].startswith("via:")
             and layer_index(s[0]) > layer_index(expected_top)
             and s[0] not in (POWER_ONLY_LAYERS if level == "plc_top" else [])]
    report.add(level, "layers of grid and pins", not signal_high and not above,
               f"{len(signal_high)} signal pins on M8/M9, {len(above)} supply shapes above "
               f"{'M9' if level == 'plc_top' else expected_top}"
               + (f"; {len(power_only)} supply shapes on M8/M9" if level == "plc_top" else ""))


# ----------------------------------------------------------------------------
# Running
# ----------------------------------------------------------------------------

def run(texts, sizes, classes, settings):
    report = Report()
    check_lane(report, read_def(texts["lane_start"]), read_def(texts["lane_placed"]),
               sizes, classes, settings)
    check_top(report, read_def(texts["top_placed"]), sizes, classes, settings)
    return report


def mutate_component(text, name, change):
    pattern = re.compile(rf"(- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)")
    match = pattern.search(text)
    if not match:
        raise ValueError(f"self-test: no component {name}")
    x, y, orient = change(int(match.group(2)), int(match.group(3)), match.group(5))
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}{orient}" + \
        text[match.end():]


def self_test(texts, sizes, classes, settings):
    """Plants one fault at a time in copies of the placed DEFs; every fault
    must be caught, and the clean inputs must pass."""
    clean = run(texts, sizes, classes, settings)
    if clean.failed():
        clean.show()
        print("self-test: the clean inputs fail, so planted faults prove nothing")
        return 1

    lane_macros = sorted(n for n in read_def(texts["lane_placed"])["components"]
                         if "u_macro" in n and n.endswith("u_macro"))
    second = lane_macros[1]
    top = read_def(texts["top_placed"])
    field = next(box for kind, box in top["blockages"] if kind == "M9")
    cell = next(n for n, c in top["components"].items()
                if c["master"].startswith("SDF"))
    units = 1000

    faults = [
        ("macro moved against another", "lane_placed", "macro pin edges open",
         lambda t: mutate_component(t, second, lambda x, y, o: (x - 7 * units, y, o))),
        ("macro rotated", "lane_placed", "macro orientation",
         lambda t: mutate_component(t, second, lambda x, y, o: (x, y, "FN"))),
        ("west lane not mirrored", "top_placed", "lane orientation",
         lambda t: mutate_component(t, "u_lane_2", lambda x, y, o: (x, y, "N"))),
        ("cell in the TSV field", "top_placed", "TSV field free of cells",
         lambda t: mutate_component(t, cell, lambda x, y, o: (int(field[0] * units) + 2000,
                                                               int(field[1] * units) + 2160, o))),
        ("TSV field open on M8", "top_placed", "TSV field blocks all layers",
         lambda t: re.sub(r"- LAYER M8 RECT", "- LAYER M7 RECT", t, count=1)),
        ("lane pin off the spine edge", "lane_placed", "pins on spine edge",
         lambda t: re.sub(r"(- rec_valid .*?\+ (?:PLACED|FIXED) \( )\d+ ", r"\g<1>40000 ", t,
                          count=1, flags=re.S)),
        ("scan chain cut", "lane_placed", "scan chains",
         lambda t: re.sub(r"\( (\S+) SI \)", "", t, count=1)),
        ("lane chain link cut", "top_placed", "lane chains pass through",
         lambda t: re.sub(r"\( g_lane\\\[0\\\]\.u_scan_pipe_in\S* D \)", "", t, count=1)),
        ("channel widened", "top_placed", "channels between lanes",
         lambda t: mutate_component(t, "u_lane_7", lambda x, y, o: (x, y + 4 * units, o))),
    ]

    status = 0
    for label, key, check, plant in faults:
        planted = dict(texts)
        planted[key] = plant(texts[key])
        report = run(planted, sizes, classes, settings)
        caught = [item for item in report.failed() if item[1] == check]
        print(f"{'caught' if caught else 'MISSED'}  {label:<32} -> {check}"
              + (f": {caught[0][3]}" if caught else ""))
        if not caught:
            status = 1
    print("self-test " + ("passed" if status == 0 else "failed"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder")
    parser.add_argument("--setup", required=True, help="flow/setup.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and lane LEFs")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    paths = {"lane_start": f"{args.build}/plc_lane/2_floorplan.def",
             "lane_placed": f"{args.build}/plc_lane/3_place.def",
             "top_placed": f"{args.build}/plc_top/3_place.def"}
    try:
        texts = {key: open(path).read() for key, path in paths.items()}
        settings = routing_settings(open(args.setup).read())
        sizes, classes = read_lef_sizes(args.lef)
    except OSError as error:
        print(f"check_floorplan: cannot read {error.filename}: the check cannot run")
        return 1

    if args.self_test:
        return self_test(texts, sizes, classes, settings)
    report = run(texts, sizes, classes, settings)
    report.show()
    failed = report.failed()
    print(f"check_floorplan: {len(report.items) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
