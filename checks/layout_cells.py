# ============================================================================
# layout_cells.py : placed cells of a DEF with their LEF sizes
# ============================================================================
"""Placed components of a DEF with their LEF sizes and classes."""

import re

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


class LayoutError(Exception):
    pass


class Component:
    def __init__(self, name, master, width, height, kind, origin=None, orient=None):
        self.name = name
        self.master = master
        self.width = width
        self.height = height
        self.area = width * height
        self.kind = kind
        self.origin = origin
        self.orient = orient


def read_lef_masters(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        size = None
        kind = "CORE"
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, size, kind = words[1], None, "CORE"
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;").strip()
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        raise LayoutError(f"{path}: macro {name} has no SIZE")
                    masters[name] = (size[0], size[1], kind)
                    name = None
    return masters


def read_lef_pins(paths):
    """Direction and use of every pin of every macro in the LEF files."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and pin is None and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    pins[macro][pin][words[0].lower()] = words[1].rstrip(";")
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro, pin = None, None
    return pins


def placement_of(words):
    """Origin in DEF units and orientation of a placed or fixed component."""
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                return None, None
            try:
                return (float(words[index + 2]), float(words[index + 3])), words[index + 5]
            except ValueError:
                return None, None
    return None, None


def kind_of(lef_class):
    if lef_class.startswith("BLOCK") or lef_class.startswith("PAD") or lef_class == "RING":
        return "block"
    if any(lef_class.startswith(physical) for physical in PHYSICAL_CLASSES):
        return "physical"
    if lef_class.startswith("CORE"):
        return "cell"
    raise LayoutError(f"LEF class '{lef_class}' is not sorted")


def read_components(path, masters, placed=False):
    """Every component of the DEF, checked against its declared count, and
    with placed the origin and orientation of every cell and block."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        name, master = words[1], words[2]
        if master not in masters:
            raise LayoutError(f"{path}: master {master} of {name} is in no LEF")
        width, height, lef_class = masters[master]
        kind = kind_of(lef_class)
        origin, orient = placement_of(words) if placed and kind != "physical" else (None, None)
        components.append(Component(name, master, width, height, kind, origin, orient))
    if len(components) != declared:
        raise LayoutError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def flavour(master):
    match = VT_SUFFIX.search(master)
    if not match:
        raise LayoutError(f"cell {master} has no threshold flavour in its name")
    return VT_NAMES[match.group(1)]


def write_variant(definition, out, drop=(), masters_of=None, add=()):
    """A copy of the DEF with components dropped, given new masters or added."""
    masters_of = masters_of or {}
    text = open(definition).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{definition} has no COMPONENTS section")
    kept = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[1] in drop:
            continue
        if words[1] in masters_of:
            statement = re.sub(r"^(\s*-\s+\S+\s+)\S+", lambda head: head.group(1) + masters_of[words[1]],
                               statement, count=1)
        kept.append(statement.strip("\n"))
    kept += [f"    - {name} {master} + PLACED ( 0 0 ) N" for name, master in add]
    body = f"COMPONENTS {len(kept)} ;\n" + "".join(f"{statement} ;\n" for statement in kept)
    with open(out, "w") as handle:
        handle.write(text[:match.start()] + body + text[match.end(2):])
    return len(kept)
