#!/usr/bin/env python3
# ============================================================================
# metal_only.py : M1 of a metal-only ECO against its start
# ============================================================================
"""Compare the M1 of two DEF files: the wires and patches of every net and
supply net, the V1 vias that moved, the M1 mask of all routing merged
without regard to nets, and the M1 enclosure of every changed V1 via
against the cell pin that it lands on. A metal-only ECO may lay V1 vias
onto the pins that it reconnects, but no M1 shape of its own, and only on
the nets that its plan changes."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from results import Results  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
TOKEN = re.compile(r"[()]|[^\s()]+")
COMPONENT = re.compile(r"\n\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
LAYER = "M1"
LISTED = 20


class FormatError(Exception):
    pass


# ----------------------------------------------------------------------------
# Per-net M1 elements
# ----------------------------------------------------------------------------

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        raise FormatError(f"no {name} section")
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def statements(body):
    for match in re.finditer(r"\n\s*-\s+(\S+)\s(.*?);", body, re.S):
        yield match.group(1).replace("\\", ""), match.group(2)


def elements(route):
    """Split a net's routing into (layer, kind, geometry) tuples."""
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", route)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        rest = re.sub(r"\+\s*(?:SHAPE|STYLE)\s+\S+", "", rest).strip()
        rest = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", rest)[0].strip()
        tail = POINT.sub("", rest).split()
        via = [word for word in tail if not re.fullmatch(r"-?\d+", word) and word not in ("RECT", "MASK")]
        if via:
            kind = "via " + via[-1]
        elif "RECT" in rest:
            kind = "patch"
        else:
            kind = "wire"
        yield layer, kind, rest


# ----------------------------------------------------------------------------
# LEF: layer widths, vias and M1 pin shapes
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, units):
        self.units = units
        self.widths = {}
        self.cuts = set()
        self.vias = {}
        self.masters = {}

    def scaled(self, value):
        return round(float(value) * self.units)

    def read(self, path):
        block = None
        name = None
        layer = None
        pin = None
        quoted = False
        for line in Path(path).read_text().splitlines():
            if line.count('"') % 2:
                quoted = not quoted
                continue
            if quoted:
                continue
            words = re.sub(r'"[^"]*"', "", line).split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if block is None:
                if keyword == "PROPERTYDEFINITIONS":
                    block, name = "skip", keyword
                elif keyword == "LAYER" and len(words) > 1:
                    block, name = "layer", words[1]
                elif keyword == "VIA" and len(words) > 1:
                    block, name, layer = "via", words[1], None
                    self.vias[name] = {"layers": [], "rects": []}
                elif keyword == "MACRO" and len(words) > 1:
                    block, name, pin, layer = "macro", words[1], None, None
                    self.masters[name] = {"size": None, "origin": (0, 0), "pins": {}}
                elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = "skip", words[1]
                continue
            if keyword == "END" and len(words) > 1 and words[1] == name and pin is None:
                block, name = None, None
                continue
            if block == "layer" and keyword == "WIDTH" and len(words) > 1:
                self.widths.setdefault(name, self.scaled(words[1]))
            elif block == "layer" and keyword == "TYPE" and words[1:2] == ["CUT"]:
                self.cuts.add(name)
            elif block == "via":
                if keyword == "LAYER":
                    layer = words[1]
                    self.vias[name]["layers"].append(layer)
                elif keyword == "RECT" and layer == LAYER:
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    self.vias[name]["rects"].append(tuple(self.scaled(value) for value in values))
            elif block == "macro":
                master = self.masters[name]
                if keyword == "SIZE":
                    master["size"] = (self.scaled(words[1]), self.scaled(words[3]))
                elif keyword == "ORIGIN":
                    master["origin"] = (self.scaled(words[1]), self.scaled(words[2]))
                elif keyword == "PIN" and pin is None:
                    pin, layer = words[1], None
                    master["pins"].setdefault(pin, [])
                elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif keyword == "OBS":
                    pin, layer = "", None
                elif keyword == "END" and pin == "":
                    pin = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and pin and layer == LAYER:
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    master["pins"][pin].append(tuple(self.scaled(value) for value in values))
                elif keyword == "POLYGON" and pin and layer == LAYER:
                    raise FormatError(f"{path}: {name}/{pin} has an M1 polygon, which is not read")

    def pin_rects(self, master, pin, x, y, orient):
        """M1 shapes of one pin of a placed master, in DEF units."""
        cell = self.masters.get(master)
        if cell is None:
            raise FormatError(f"master {master} is in no LEF")
        if cell["size"] is None:
            raise FormatError(f"master {master} has no SIZE")
        width, height = cell["size"]
        shift_x, shift_y = cell["origin"]
        rects = []
        for x1, y1, x2, y2 in cell["pins"].get(pin, []):
            corners = [place(px + shift_x, py + shift_y, width, height, orient)
                       for px, py in ((x1, y1), (x2, y2))]
            rects.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        return rects

    def outline(self, master, x, y, orient):
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height


def place(x, y, width, height, orient):
    """A point of a master moved into the placed cell's frame (DEF orientations)."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise FormatError(f"orientation {orient} is not known")
    return table[orient]


# ----------------------------------------------------------------------------
# DEF: M1 routing shapes, V1 vias, connections and components
# ----------------------------------------------------------------------------

def def_vias(text):
    """M1 rectangles and layers of the vias in the DEF's VIAS section."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;", text, re.M)
    if not match:
        return vias
    for name, body in statements(section(text, "VIAS")):
        words = TOKEN.findall(body)
        rects, layers = [], []
        if "VIARULE" in words:
            def values(keyword, count):
                if keyword not in words:
                    return [0] * count
                index = words.index(keyword) + 1
                return [int(word) for word in words[index:index + count]]
            index = words.index("LAYERS") + 1
            layers = words[index:index + 3:2]
            cut_x, cut_y = values("CUTSIZE", 2)
            space_x, space_y = values("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
            rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            origin_x, origin_y = values("ORIGIN", 2)
            offset = values("OFFSET", 4)
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for index, layer in enumerate(layers):
                if layer != LAYER:
                    continue
                enclose_x, enclose_y = (bottom_x, bottom_y) if index == 0 else (top_x, top_y)
                centre_x = origin_x + offset[2 * index]
                centre_y = origin_y + offset[2 * index + 1]
                rects.append((centre_x - span_x // 2 - enclose_x, centre_y - span_y // 2 - enclose_y,
                              centre_x + (span_x + 1) // 2 + enclose_x, centre_y + (span_y + 1) // 2 + enclose_y))
        else:
            for found in re.finditer(r"\+\s*RECT\s+(\S+)\s+" + r"\(\s*(-?\d+)\s+(-?\d+)\s*\)" * 2, body):
                layers.append(found.group(1))
                if found.group(1) == LAYER:
                    rects.append(tuple(int(found.group(index)) for index in range(2, 6)))
            if re.search(rf"\+\s*POLYGON\s+{LAYER}\b", body):
                raise FormatError(f"via {name} has an M1 polygon, which is not read")
        vias[name] = {"layers": sorted(set(layers), key=layers.index), "rects": rects}
    return vias


def nondefault_widths(text):
    widths = {}
    if not re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
        return widths
    for name, body in statements(section(text, "NONDEFAULTRULES")):
        for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body):
            widths[(name, layer)] = int(width)
    return widths


class Route:
    """Walks one routing element and collects its M1 shapes and V1 vias."""

    def __init__(self, layout, net, special, rule):
        self.layout = layout
        self.net = net
        self.special = special
        self.rule = rule

    def width_of(self, layer, taper):
        if not taper and self.rule and (self.rule, layer) in self.layout.nondefault:
            return self.layout.nondefault[(self.rule, layer)]
        return self.layout.library.widths.get(layer, 0)

    def walk(self, part):
        words = TOKEN.findall(part)
        layer = words[0]
        index = 1
        width = None
        if self.special:
            width = int(words[1])
            index = 2
        taper = False
        points = []
        virtual = False
        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1] if index + 1 < len(words) else ""
                if keyword in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                if keyword in ("RECT", "POLYGON", "VIA"):
                    raise FormatError(f"net {self.net}: a shape given by + {keyword}, which is not read")
                break
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                index = close + 1
                x = points[-1][0] if values[0] == "*" and points else values[0]
                y = points[-1][1] if values[1] == "*" and points else values[1]
                if x == "*" or y == "*":
                    raise FormatError(f"net {self.net}: a point repeats a coordinate with no point before it")
                extension = int(values[2]) if len(values) > 2 else None
                point = (int(x), int(y), extension)
                if points and not virtual and layer == LAYER:
                    current = width if width is not None else self.width_of(layer, taper)
                    self.layout.rects.append(segment(points[-1], point, current, self.special, self.net))
                points.append(point)
                virtual = False
                continue
            if word == "RECT":
                close = words.index(")", index + 2)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                if not points:
                    raise FormatError(f"net {self.net}: a patch with no point")
                if layer == LAYER:
                    x, y = points[-1][:2]
                    self.layout.rects.append((x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
                continue
            if word == "VIRTUAL":
                virtual = True
                index += 1
                continue
            if word == "MASK" or word == "TAPERRULE":
                index += 2
                continue
            if word == "TAPER":
                taper = True
                index += 1
                continue
            via = self.layout.vias.get(word)
            if via is None:
                raise FormatError(f"net {self.net}: '{word}' is neither a via nor a routing keyword")
            if not points:
                raise FormatError(f"net {self.net}: via {word} with no point")
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[index] != "N":
                    raise FormatError(f"net {self.net}: via {word} is turned {words[index]}, which is not read")
                index += 1
            x, y = points[-1][:2]
            if via["rects"]:
                enclosure = [(x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in via["rects"]]
                for rect in enclosure:
                    self.layout.rects.append(rect)
                self.layout.v1_vias.setdefault((word, x, y), []).append((self.net, enclosure))
            others = [name for name in via["layers"] if name != layer and name not in self.layout.library.cuts]
            if others:
                layer = others[0]


def segment(start, end, width, special, net):
    x1, y1, start_extension = start
    x2, y2, end_extension = end
    if x1 != x2 and y1 != y2:
        raise FormatError(f"net {net}: a diagonal M1 segment, which is not read")
    default = 0 if special else width // 2
    start_extension = default if start_extension is None else start_extension
    end_extension = default if end_extension is None else end_extension
    if (x1, y1) > (x2, y2):
        x1, y1, x2, y2 = x2, y2, x1, y1
        start_extension, end_extension = end_extension, start_extension
    half = width // 2
    if y1 == y2:
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + width - half)
    return (x1 - half, y1 - start_extension, x1 + width - half, y2 + end_extension)


class Layout:
    """The M1 of one DEF: per-net elements, merged routing and V1 vias."""

    def __init__(self, text, library):
        import klayout.db as db
        self.db = db
        self.text = text
        self.library = library
        self.vias = dict(library.vias)
        self.vias.update(def_vias(text))
        self.nondefault = nondefault_widths(text)
        self.shapes = {}
        self.net_vias = {}
        self.connections = {}
        self.v1_vias = {}
        self.rects = []
        for name in ("SPECIALNETS", "NETS"):
            for net, body in statements(section(text, name)):
                key = f"{name.lower()}:{net}"
                head = re.split(r"\+", body, 1)[0]
                self.connections[key] = [(instance.replace("\\", ""), pin) for instance, pin
                                         in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)
                route = Route(self, key, name == "SPECIALNETS", rule.group(1) if rule else None)
                for element_layer, kind, geometry in elements(body):
                    if element_layer == LAYER:
                        target = self.net_vias if kind.startswith("via") else self.shapes
                        target.setdefault(key, set()).add((kind, geometry))
                parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", body)[1:]
                for part in parts:
                    if part.split():
                        route.walk(part)
        self.m1 = self.region(self.rects)
        self.placed = {}

    def region(self, rects):
        region = self.db.Region()
        for x1, y1, x2, y2 in rects:
            region.insert(self.db.Box(x1, y1, x2, y2))
        region.merge()
        return region

    def components(self, names, boxes):
        """Placement of the named components and of those that touch a box."""
        names = set(names) - set(self.placed)
        body = section(self.text, "COMPONENTS")
        bound = None
        if boxes:
            bound = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                     max(b[2] for b in boxes), max(b[3] for b in boxes))
        found = {}
        for match in COMPONENT.finditer(body):
            name = match.group(1).replace("\\", "")
            master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
            if name in names:
                found[name] = (master, x, y, orient)
                continue
            if bound is None or x > bound[2] or y > bound[3]:
                continue
            if master not in self.library.masters:
                raise FormatError(f"master {master} of {name} is in no LEF")
            x1, y1, x2, y2 = self.library.outline(master, x, y, orient)
            if x2 < bound[0] or y2 < bound[1]:
                continue
            if any(x1 <= b[2] and b[0] <= x2 and y1 <= b[3] and b[1] <= y2 for b in boxes):
                found[name] = (master, x, y, orient)
        self.placed.update(found)
        return found

    def pin_region(self, instance, pin):
        master, x, y, orient = self.placed[instance]
        return self.region(self.library.pin_rects(master, pin, x, y, orient))


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def plan_nets(path):
    nets = set()
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) != 4:
            continue
        nets.update(word for word in words[2:] if word != "-")
    return nets


def um2(region, units):
    return region.area() / units / units


def landing(layout, other, net, enclosure):
    """Where a via's M1 enclosure lies: on a pin of its own net, on the
    other layout's M1 routing, or nowhere."""
    shape = layout.region(enclosure)
    for instance, pin in layout.connections.get(net, []):
        if instance in ("PIN", "*") or instance not in layout.placed:
            continue
        if (shape - layout.pin_region(instance, pin)).is_empty():
            return f"{instance}/{pin}"
    if (shape - other.m1).is_empty():
        return "M1 routing"
    return None


def compare(start, final, nets, results):
    """Judge every item and return the names of those that missed."""
    missed = set()

    def judge(item, passed, figure, limit, detail=None):
        if not results.check(item, passed, figure, limit, detail):
            missed.add(item)

    # Wires and patches, net by net
    changed = sorted(key for key in set(start.shapes) | set(final.shapes)
                     if start.shapes.get(key, set()) != final.shapes.get(key, set()))
    detail = [f"{key}: {len(final.shapes.get(key, set()) - start.shapes.get(key, set()))} new, "
              f"{len(start.shapes.get(key, set()) - final.shapes.get(key, set()))} gone" for key in changed]
    count = sum(len(items) for items in final.shapes.values())
    judge(f"{LAYER} wires and patches unchanged", not changed,
          f"{len(changed)} nets changed of {len(final.shapes)} with {LAYER} shapes ({count} shapes)", "0",
          detail[:LISTED])

    # Vias, net by net
    moved = sorted(key for key in set(start.net_vias) | set(final.net_vias)
                   if start.net_vias.get(key, set()) != final.net_vias.get(key, set()))
    outside = [key for key in moved if key.split(":", 1)[1] not in nets]
    judge(f"{LAYER} vias changed only on the plan's nets", not outside,
          f"{len(moved)} nets with vias changed, {len(outside)} outside the plan", "0 outside",
          [f"{key}: {len(final.net_vias.get(key, set()) - start.net_vias.get(key, set()))} new, "
           f"{len(start.net_vias.get(key, set()) - final.net_vias.get(key, set()))} gone" for key in moved][:LISTED])

    # V1 vias that are new or gone, by via and position
    new = sorted(set(final.v1_vias) - set(start.v1_vias))
    gone = sorted(set(start.v1_vias) - set(final.v1_vias))
    grown = final.m1 - start.m1
    shrunk = start.m1 - final.m1
    for layout, keys, difference in ((final, new, grown), (start, gone, shrunk)):
        wanted = {instance for key in keys for net, _ in layout.v1_vias[key]
                  for instance, _ in layout.connections.get(net, [])}
        boxes = [polygon.bbox() for polygon in difference.each()]
        layout.components(wanted, [(box.left, box.bottom, box.right, box.top) for box in boxes])

    # The merged M1 mask, with every cell pin under the difference
    units = final.library.units
    uncovered = []
    for name, difference, layout in (("new", grown, final), ("gone", shrunk, start)):
        pins = layout.region([rect for instance, (master, x, y, orient) in layout.placed.items()
                              for pin in layout.library.masters[master]["pins"]
                              for rect in layout.library.pin_rects(master, pin, x, y, orient)])
        for polygon in (difference - pins).each():
            box = polygon.bbox()
            uncovered.append(f"{name} {LAYER} off every pin at ({box.left / units:.3f}, {box.bottom / units:.3f}) to "
                             f"({box.right / units:.3f}, {box.top / units:.3f}) um")
    judge(f"{LAYER} mask unchanged", not uncovered,
          f"routing {LAYER} {um2(grown, units):.6f} um2 new, {um2(shrunk, units):.6f} um2 gone in "
          f"{grown.count() + shrunk.count()} shapes, {len(uncovered)} off the cell pins "
          f"(merged routing {LAYER} {um2(final.m1, units):.1f} um2)", "0 off pins", uncovered[:LISTED])

    # Each changed via's enclosure on the pin that it lands on
    faults, placed = [], []
    for name, keys, layout, other in (("new", new, final, start), ("gone", gone, start, final)):
        for key in keys:
            via, x, y = key
            for net, enclosure in layout.v1_vias[key]:
                where = landing(layout, other, net, enclosure)
                text = f"{name} {via} at ({x / units:.3f}, {y / units:.3f}) um on {net.split(':', 1)[1]}"
                if where is None:
                    faults.append(f"{text}: enclosure off every {LAYER} pin of the net")
                else:
                    placed.append(f"{text}: on {where}")
    judge(f"changed V1 vias inside their {LAYER} pins", not faults,
          f"{len(new)} new, {len(gone)} gone, {len(faults)} with the enclosure off the pin", "0 off",
          (faults + placed)[:LISTED])
    return missed


# ----------------------------------------------------------------------------
# Self-test inputs
# ----------------------------------------------------------------------------

def outside_wire(final, nets):
    """An M1 jog and a VIA12 on a net outside the plan, as an unplanned patch would lay."""
    match = re.search(r"(\n\s*-\s+(\S+)\s[^;]*?\+ ROUTED M2 \( (\d+) (\d+) \))", section(final.text, "NETS"))
    if not match or match.group(2).replace("\\", "") in nets:
        raise FormatError("self-test found no routed net outside the plan")
    x, y = int(match.group(3)), int(match.group(4))
    patched = match.group(1) + f"\n      NEW M1 ( {x} {y} ) ( {x + 144} * )\n      NEW M1 ( {x} {y} ) VIA12"
    print(f"self-test: M1 wire and VIA12 added to {match.group(2)} at ({x}, {y})")
    return final.text.replace(match.group(1), patched, 1)


def via_off_pin(start, final, nets):
    """A second VIA12 beside a new via of the plan, moved until its enclosure
    leaves the pin. It stays on the plan's net, so the net items pass and
    only the mask and via items can see it."""
    new = sorted(key for key in set(final.v1_vias) - set(start.v1_vias) if key[0] == "VIA12")
    for via, x, y in new:
        for net, _ in final.v1_vias[(via, x, y)]:
            name = net.split(":", 1)[1]
            if not net.startswith("nets:") or name not in nets:
                continue
            for dx, dy in ((18, 0), (-18, 0), (0, 36), (0, -36), (36, 0)):
                enclosure = [(x + dx + x1, y + dy + y1, x + dx + x2, y + dy + y2)
                             for x1, y1, x2, y2 in final.vias[via]["rects"]]
                if landing(final, start, net, enclosure) is not None:
                    continue
                pattern = re.compile(rf"(\n\s*-\s+{re.escape(name)}\s[^;]*?)(\s*;)")
                match = pattern.search(final.text, final.text.index("\nNETS "))
                if not match:
                    continue
                print(f"self-test: VIA12 added to {name} at ({x + dx}, {y + dy}), "
                      f"{dx} {dy} from its via at ({x}, {y})")
                return (final.text[:match.start()] + match.group(1) +
                        f"\n      NEW M1 ( {x + dx} {y + dy} ) VIA12" + match.group(2) + final.text[match.end():])
    raise FormatError("self-test found no new VIA12 of the plan to move off its pin")


def self_test(start, final, nets, library):
    results = Results("metal_only")
    missed = compare(start, final, nets, results)
    if results.finish() or missed:
        print("self-test: the ECO's own DEF misses already, so the self-test proves nothing")
        return 1

    cases = (
        ("M1 wire outside the plan", outside_wire(final, nets),
         {f"{LAYER} wires and patches unchanged", f"{LAYER} vias changed only on the plan's nets"}),
        ("via off its pin", via_off_pin(start, final, nets),
         {f"{LAYER} mask unchanged", f"changed V1 vias inside their {LAYER} pins"}),
    )
    status = 0
    for name, text, expected in cases:
        results = Results("metal_only")
        missed = compare(start, Layout(text, library), nets, results)
        results.finish()
        if expected - missed:
            print(f"self-test: {name}: the check passed " + ", ".join(sorted(expected - missed)))
            status = 1
        else:
            print(f"self-test: {name}: the check failed as it must")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF of the start release")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--plan", required=True, help="the ECO's plan of pin changes")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the cell and block LEF files")
    parser.add_argument("--self-test", action="store_true",
                        help="an M1 wire outside the plan and a via off its pin, each of which must fail")
    args = parser.parse_args()

    results = Results("metal_only")
    nets = plan_nets(args.plan)
    if not nets:
        results.error(f"{args.plan} names no net")
        return results.finish()
    try:
        texts = [Path(path).read_text() for path in (args.start, args.final)]
        units = {re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1) for text in texts}
        if len(units) != 1:
            raise FormatError("the two DEF files have different units")
        library = Library(int(units.pop()))
        for path in args.lef:
            library.read(path)
        if LAYER not in library.widths or "VIA12" not in library.vias:
            raise FormatError(f"no {LAYER} layer or VIA12 in the LEF files")
        start = Layout(texts[0], library)
        final = Layout(texts[1], library)
        if args.self_test:
            return self_test(start, final, nets, library)
        compare(start, final, nets, results)
    except (FormatError, ImportError, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        results.error(f"{type(error).__name__}: {error}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
