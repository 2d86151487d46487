#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power breakdown tables from sign-off's power runs
# ============================================================================
"""Power breakdown of sign-off's power runs, as reStructuredText tables."""

import argparse
import gzip
import json
import math
import re
import shutil
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import verilog_netlist  # noqa: E402
from hold_cells import HOLD_MASTER, HOLD_NAME  # noqa: E402

# Transition time at which the flops' clock-pin energy is read. The kit's
# tables change by less than 1% between 10 and 40 ps.
CLOCK_SLEW_S = 20e-12

# The divider's gate makes axil_clk, so it is a clock source here and not a
# gate that saves power.
DIVIDER_GATE = re.compile(r"^u_clk_div\.")

# Sign-off's figures that every level must have
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "pad_power_mw", "workload_ns", "period_ns")

# Sums of instances.tsv against sign-off's figures
RELATIVE_TOLERANCE = 1e-6


class BreakdownError(Exception):
    pass


def fail(text):
    raise BreakdownError(text)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing")
    return path


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def liberty_groups(text, path):
    """Groups and attributes of a piece of Liberty text."""
    # A simple attribute ends at its semicolon or, in some files, at the line's end
    items = []
    for token in LIBERTY_TOKEN.findall(text):
        if token.isspace():
            if "\n" in token and items and items[-1] != "\n":
                items.append("\n")
        elif not (token.startswith("/*") or token == "\\\n"):
            items.append(token)
    position = 0

    def plain(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        nonlocal position
        while position < len(items):
            name = items[position]
            if name == "\n":
                position += 1
                continue
            if name == "}":
                position += 1
                return
            position += 1
            while position < len(items) and items[position] == "\n":
                position += 1
            if position >= len(items):
                break
            if items[position] == ":":
                position += 1
                words = []
                while position < len(items) and items[position] not in (";", "}", "\n"):
                    words.append(plain(items[position]))
                    position += 1
                if position < len(items) and items[position] in (";", "\n"):
                    position += 1
                group.attributes[name] = " ".join(words)
            elif items[position] == "(":
                position += 1
                args = []
                while position < len(items) and items[position] != ")":
                    if items[position] not in (",", "\n"):
                        args.append(plain(items[position]))
                    position += 1
                position += 1
                while position < len(items) and items[position] == "\n":
                    position += 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(items) and items[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, args)
            else:
                fail(f"{path}: cannot read the Liberty text near '{name} {items[position]}'")
        fail(f"{path}: a Liberty group is not closed")

    root = Group("root", [])
    body(root)
    return root


def liberty_number(text):
    match = re.match(r"\s*([-+0-9.eE]+)", str(text))
    if not match:
        fail(f"'{text}' is not a number")
    return float(match.group(1))


def unit_scale(text, units):
    match = re.fullmatch(r'"?\s*([0-9.]+)\s*([a-zA-Z]+)\s*"?', str(text).strip())
    if not match or match.group(2).lower() not in units:
        fail(f"unknown Liberty unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(text):
    return (" ".join(text) if isinstance(text, list) else text).replace(",", " ").split()


class Table:
    """An energy table; only those against input transition alone are read."""

    def __init__(self, group, time_scale, energy_scale, templates, path):
        self.path = path
        values = group.attributes.get("values")
        if values is None:
            fail(f"{path}: an energy table has no values")
        self.values = [float(value) * energy_scale for value in numbers(values)]
        indices = templates.get(group.args[0], {}) if group.args else {}
        index = group.attributes.get("index_1", indices.get("index_1"))
        second = group.attributes.get("index_2", indices.get("index_2"))
        self.index = [float(value) * time_scale for value in numbers(index)] if index is not None else [0.0]
        self.two_dimensional = second is not None
        size = len(self.index) * (len(numbers(second)) if second is not None else 1)
        if len(self.values) != size:
            fail(f"{path}: an energy table holds {len(self.values)} values, not {size}")

    def at(self, slew):
        if self.two_dimensional:
            fail(f"{self.path}: an input pin's energy depends on a load")
        if len(self.values) == 1:
            return self.values[0]
        index = self.index
        segment = len(index) - 2
        for position in range(len(index) - 1):
            if slew <= index[position + 1]:
                segment = position
                break
        low, high = index[segment], index[segment + 1]
        fraction = (slew - low) / (high - low) if high != low else 0.0
        return self.values[segment] + (self.values[segment + 1] - self.values[segment]) * fraction


class PinView:
    __slots__ = ("name", "direction", "capacitance", "clock", "energies", "bus_energies")

    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.capacitance = 0.0
        self.clock = False
        self.energies = []
        self.bus_energies = []


class CellView:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.kind = "logic"
        self.leakage = 0.0

    def pin(self, name):
        base = re.sub(r"\[\d+\]$", "", name)
        return self.pins.get(name) or self.pins.get(base)


def read_cells(path, wanted, macro):
    """Views of the wanted cells of one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = list(LIBERTY_CELL.finditer(text))
    header = liberty_groups(text[text.index("{") + 1:starts[0].start() if starts else len(text)] + "}", path)
    attributes = header.attributes
    capacitance = attributes.get("capacitive_load_unit")
    if not capacitance or len(capacitance) != 2:
        fail(f"{path}: no capacitive_load_unit")
    capacitance_scale = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[1].lower()]
    time_scale = unit_scale(attributes.get("time_unit", "1ns"), {"ps": 1e-12, "ns": 1e-9})
    volts = unit_scale(attributes.get("voltage_unit", "1V"), {"v": 1.0, "mv": 1e-3})
    leakage_scale = unit_scale(attributes.get("leakage_power_unit", "1nW"),
                               {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3})
    energy_scale = capacitance_scale * volts * volts
    nominal = liberty_number(attributes["nom_voltage"]) if "nom_voltage" in attributes else None
    templates = {template.args[0]: {key: value for key, value in template.attributes.items() if key.startswith("index_")}
                 for template in header.all("power_lut_template")}
    cells = {}
    for number, start in enumerate(starts):
        name = start.group(1)
        if name not in wanted:
            continue
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        group = liberty_groups(text[start.end():end], path)
        view = CellView(name, path)
        # The kit's cells state their mean leakage in the groups without a condition
        if "cell_leakage_power" in group.attributes:
            view.leakage = liberty_number(group.attributes["cell_leakage_power"]) * leakage_scale
        else:
            view.leakage = sum(liberty_number(leakage.attributes.get("value", 0)) for leakage in group.all("leakage_power")
                               if "when" not in leakage.attributes) * leakage_scale
        if macro:
            view.kind = "macro"
        elif "clock_gating_integrated_cell" in group.attributes:
            view.kind = "gate"
        elif group.all("ff", "ff_bank"):
            view.kind = "flop"
        elif group.all("latch"):
            view.kind = "latch"
        for pin_group in group.all("pin", "bus", "pg_pin"):
            if pin_group.kind == "pg_pin":
                continue
            for member in [pin_group] + pin_group.all("pin"):
                pin = PinView(member.args[0])

                def attribute(name, default=None):
                    return member.attributes.get(name, pin_group.attributes.get(name, default))

                pin.direction = attribute("direction", "")
                pin.capacitance = liberty_number(attribute("capacitance", attribute("rise_capacitance", 0.0))) \
                    * capacitance_scale
                pin.clock = attribute("clock", "false") == "true"

                # The timer applies no energy that a bus states for all its bits
                energies = pin_group.all("internal_power")
                if member is not pin_group:
                    energies += member.all("internal_power")
                for energy in energies:
                    tables = {table.kind: Table(table, time_scale, energy_scale, templates, path)
                              for table in energy.all("rise_power", "fall_power", "power")}
                    entry = (energy.attributes.get("when"), energy.attributes.get("related_pin"), tables)
                    if pin_group.kind == "bus" and energy in pin_group.groups:
                        pin.bus_energies.append(entry)
                    else:
                        pin.energies.append(entry)
                view.pins[pin.name] = pin
        if not view.pins:
            view.kind = "physical"
        cells[name] = view
    return cells, nominal


# ============================================================================
# Boolean conditions of Liberty, evaluated on static probabilities
# ============================================================================

def condition_probability(text, probability):
    """Probability of a when condition, its pins taken as independent."""
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else ""

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"condition '{text}' is not closed")
            result = value
        elif token in ("0", "1"):
            result = float(token)
        elif re.match(r"[A-Za-z_]", token):
            if token not in probability:
                fail(f"condition '{text}' names the pin {token}, which has no activity")
            result = probability[token]
        else:
            fail(f"cannot read the condition '{text}'")
        while peek() == "'":
            take()
            result = 1.0 - result
        return result

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            other = product()
            value = value + other - 2.0 * value * other
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            value = value + other - value * other
        return value

    result = either()
    if position != len(items):
        fail(f"cannot read the condition '{text}'")
    return result


def input_power(pin, slew, probability, density, bus=False):
    """Internal power of an input pin, as OpenSTA takes it, or that of its bus's own energies."""
    total = 0.0
    for when, related, tables in (pin.bus_energies if bus else pin.energies):
        if related not in (None, pin.name):
            continue
        duty = condition_probability(when, probability) if when else 1.0
        energies = [table.at(slew) for kind, table in tables.items() if kind in ("rise_power", "fall_power", "power")]
        if energies:
            total += duty * sum(energies) / len(energies) * density
    return total


# ============================================================================
# Inputs of one level
# ============================================================================

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return report


def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: the header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} columns, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power column is not a number")
            if any(value < 0.0 or not math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power below zero or not finite")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-5 * values[3] + 1e-15:
                fail(f"{path}:{number}: total_w is not the sum of the three parts")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_groups(path):
    groups = {}
    clocks = []
    finished = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if match := re.fullmatch(r"GROUP (clock|sequential) (\S+)", line):
            groups[match.group(2)] = match.group(1)
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks.append((match.group(1), float(match.group(2)), int(match.group(3))))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", line) and line.strip():
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
    if not finished or not clocks:
        fail(f"{path}: the run did not finish or found no clock")
    return groups, clocks


def read_power_log(path):
    pins = None
    finished = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if match := re.fullmatch(r"PINS (\d+)", line):
            pins = int(match.group(1))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif line.startswith("NO LIBERTY") or line.startswith("Error"):
            fail(f"{path}:{number}: {line}")
        elif not re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", line) and line.strip():
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
    if pins is None or not finished:
        fail(f"{path}: the power run did not finish")
    return pins


def read_libraries(path):
    """Liberty files of the power run; a copy beside the script stands in for a path elsewhere."""
    text = need(path).read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no list of Liberty files")
    if "set_cmd_units -time ns -capacitance pF" not in text:
        fail(f"{path}: the port loads are not in pF")
    files = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        given = Path(name)
        local = path.parent / given.name
        if local.is_file():
            files.append((local, True))
        elif given.is_file():
            files.append((given, False))
        else:
            fail(f"{path}: the Liberty file {name} is missing")
    return files


def read_activity(path):
    activity = {}
    block = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and not block:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: cannot read '{line[:60]}'")
                continue
            if not block and not line.startswith("foreach "):
                fail(f"{path}:{number}: cannot read '{line[:60]}'")
            block.append(line)
    depth = sum(line.count("{") - line.count("}") for line in block)
    if not activity or not block or depth != 0:
        fail(f"{path}: no activity, or the closing script is not whole")
    return activity


def read_port_loads(path):
    loads = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if match := re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line):
            loads[match.group(2)] = float(match.group(1)) * 1e-12
        elif line.startswith("set_load"):
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
    return loads


def read_component_count(path):
    with open(need(path)) as handle:
        for line in handle:
            if match := re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line):
                return int(match.group(1))
    fail(f"{path}: no COMPONENTS section")


def twin(master):
    """The LVT cell of an SLVT cell."""
    return master[:-3] + "_L"


def unit_of(name):
    first = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", first)


class Level:
    def __init__(self, kind, name, run, signoff_root, build_root):
        self.kind = kind
        self.name = name
        self.run = run
        folder = signoff_root / name
        if not folder.is_dir():
            fail(f"{folder} is missing")
        self.report = read_report(folder / "report.json")
        self.figures = self.report["figures"]
        self.rows = read_instances(folder / "power" / "instances.tsv")
        self.groups, self.clocks = read_groups(folder / "power" / "clocks.log")
        read_power_log(folder / "power" / "power.log")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.port_loads = read_port_loads(folder / "power" / "ports.sdc")
        components = read_component_count(folder / "layout" / "final.def")
        if components != len(self.rows):
            fail(f"{folder / 'power' / 'instances.tsv'} lists {len(self.rows)} instances "
                 f"and the layout holds {components}")
        self.period = self.figures["period_ns"] * 1e-9
        self.cycles = self.figures["workload_ns"] / self.figures["period_ns"]
        self.power = {row[0]: row for row in self.rows}
        self.masters = {row[0]: row[1] for row in self.rows}

        # Cells
        wanted = set(self.masters.values())
        wanted |= {twin(master) for master in wanted if master.endswith("_SL")}
        self.cells = {}
        self.volts = None
        for path, macro in read_libraries(folder / "power" / "power.tcl"):
            cells, nominal = read_cells(path, wanted, macro)
            for cell, view in cells.items():
                self.cells.setdefault(cell, view)
            if not macro and nominal and self.volts is None:
                self.volts = nominal
        if self.volts is None:
            fail(f"no standard-cell Liberty file of {name} states its nom_voltage")

        # Netlist
        netlist_path = need(build_root / name / "6_final.v")
        try:
            modules = verilog_netlist.read([netlist_path])
        except verilog_netlist.NetlistError as error:
            fail(str(error))
        top = [module for module in modules.values() if module.name == self.report.get("top")]
        if len(top) != 1:
            fail(f"{netlist_path} does not define the level's top {self.report.get('top')}")
        self.module = top[0]
        self.build_nets(netlist_path)
        self.check_sums(folder)

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def build_nets(self, path):
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in self.module.assigns:
            for one, other in zip(left, right):
                if not one.startswith("1'b") and not other.startswith("1'b"):
                    alias[root(one)] = root(other)
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins_of = {}
        for port in self.module.port_order:
            for bit in self.module.bits(port):
                net = root(bit)
                if self.module.directions.get(port) == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        names = set()
        for instance in self.module.instances:
            names.add(instance.name)
            view = self.cells.get(instance.master)
            if view is None:
                if instance.name in self.power:
                    fail(f"{path}: no Liberty view of {instance.master}")
                continue
            pins = {}
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    pin_view = view.pin(pin_name)
                    if pin_view is None:
                        fail(f"{path}: {instance.master} has no pin {pin_name}")
                    if bit.startswith("1'b"):
                        continue
                    net = root(bit)
                    pins[pin_name] = net
                    if pin_view.direction == "output":
                        self.driver[net] = (instance.name, pin_name)
                    else:
                        self.loads[net].append((instance.name, pin_name))
            self.pins_of[instance.name] = pins
        logic = {row[0] for row in self.rows if row[0] in names or row[1] in self.cells and self.cells[row[1]].pins}
        missing = sorted(name for name in logic if name not in names)
        if missing:
            fail(f"{path} lacks {len(missing)} instances of the power run, such as {missing[0]}")
        extra = sorted(name for name in names if name not in self.power)
        if extra:
            fail(f"the power run lacks {len(extra)} instances of {path}, such as {extra[0]}")

    def density(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]

    def probability(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}", (0.0, 0.0))[1]

    def pin_probabilities(self, instance):
        view = self.cells[self.masters[instance]]
        return {pin: self.probability(instance, pin) for pin in view.pins}

    # ------------------------------------------------------------------------
    # Sums against sign-off's figures
    # ------------------------------------------------------------------------

    def check_sums(self, folder):
        figures = self.figures
        table = folder / "power" / "instances.tsv"

        def same(watts, figure):
            value = figures[figure]
            if abs(watts * 1e3 - value) > RELATIVE_TOLERANCE * max(abs(value), 1.0):
                fail(f"{table} sums to {watts * 1e3:.6f} mW of {figure}, sign-off reports {value:.6f} mW")

        for column, figure in ((2, "internal_power_mw"), (3, "switching_power_mw"), (4, "leakage_power_mw")):
            same(sum(row[column] for row in self.rows), figure)
        listed = sum(row[5] for row in self.rows)

        # Hardened blocks count at their own run's power, which the table holds as zero
        self.blocks = sorted(row[0] for row in self.rows
                             if row[1] in self.cells and self.cells[row[1]].kind == "macro"
                             and not any(pin.energies for pin in self.cells[row[1]].pins.values())
                             and self.cells[row[1]].leakage == 0.0)
        added = figures["power_mw"] / 1e3 - listed
        self.block_watts = added / len(self.blocks) if self.blocks else 0.0
        if self.blocks and self.block_watts <= 0.0:
            fail(f"{table}: the hardened blocks {self.blocks[0]} and others count no power")
        if not self.blocks:
            same(listed, "power_mw")

        self.group = {}
        for row in self.rows:
            view = self.cells.get(row[1])
            if view is not None and view.kind == "macro":
                self.group[row[0]] = "macro"
            else:
                self.group[row[0]] = self.groups.get(row[0], "combinational")
        sums = Counter()
        for row in self.rows:
            sums[self.group[row[0]]] += row[5]
        sums["macro"] += self.block_watts * len(self.blocks)
        for group in ("clock", "sequential", "combinational", "macro"):
            same(sums[group], f"{group}_power_mw")

    # ------------------------------------------------------------------------
    # Classes of instances
    # ------------------------------------------------------------------------

    def kind_of(self, instance):
        view = self.cells.get(self.masters[instance])
        return view.kind if view is not None else "physical"

    def register_files(self):
        return sorted(name for name in self.power
                      if self.kind_of(name) == "macro" and name not in self.blocks)

    def flops(self):
        return sorted(name for name in self.power if self.kind_of(name) in ("flop", "latch"))

    def clock_cells(self):
        return sorted(name for name, group in self.group.items() if group == "clock")

    def standard_cell_watts(self):
        return self.figures["power_mw"] / 1e3 - self.figures["macro_power_mw"] / 1e3


# ============================================================================
# Analysis
# ============================================================================

def clock_pin(view):
    pins = [pin for pin in view.pins.values() if pin.clock and pin.direction == "input"]
    return pins[0] if pins else None


def flop_clock_power(level, flop):
    view = level.cells[level.masters[flop]]
    pin = clock_pin(view)
    if pin is None:
        return 0.0
    return input_power(pin, CLOCK_SLEW_S, level.pin_probabilities(flop), level.density(flop, pin.name))


def register_file_pins(level, instance):
    """Clock-pin, data-pin and output power of one register file, with its leakage."""
    view = level.cells[level.masters[instance]]
    probabilities = level.pin_probabilities(instance)
    for key, (_, probability) in level.activity.items():
        if key.startswith(instance + "."):
            probabilities[key[len(instance) + 1:]] = probability
    clocks = {}
    data = 0.0
    uncounted = 0.0
    for key, (density, _) in level.activity.items():
        if not key.startswith(instance + "."):
            continue
        pin_name = key[len(instance) + 1:]
        pin = view.pin(pin_name)
        if pin is None:
            fail(f"{level.name}: {view.name} has no pin {pin_name}")
        if pin.direction != "input":
            continue
        watts = input_power(pin, CLOCK_SLEW_S, probabilities, density)
        uncounted += input_power(pin, CLOCK_SLEW_S, probabilities, density, bus=True)
        if pin.clock:
            clocks[pin_name] = watts
        else:
            data += watts
    row = level.power[instance]
    derived = sum(clocks.values()) + data
    if abs(derived - row[2]) > 0.01 * row[2]:
        fail(f"{level.name}: the Liberty view gives {derived * 1e3:.4f} mW of internal power at {instance}, "
             f"sign-off {row[2] * 1e3:.4f} mW")
    return clocks, data, row[3], row[4], row[5], uncounted


def trace_clock(level, instance, pin):
    """Gates met from a clock pin back to the clock's source, nearest first, and the source."""
    gates = []
    net = level.pins_of[instance].get(pin)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = level.driver.get(net)
        if driver is None:
            return gates, None
        source, source_pin = driver
        if source == "port":
            return gates, source_pin
        view = level.cells[level.masters[source]]
        if view.kind == "gate":
            gates.append(source)
        inputs = [name for name, pin_view in view.pins.items()
                  if pin_view.direction == "input" and name in level.pins_of[source]]
        clock_inputs = [name for name in inputs if view.pins[name].clock] or inputs
        if view.kind not in ("gate", "logic") or len(clock_inputs) != 1:
            return gates, f"{source}/{source_pin}"
        net = level.pins_of[source][clock_inputs[0]]
    return gates, None


def gating(level):
    """Each flop's gates, source and share of clock edges gated off."""
    source_density = {}
    result = {}
    for flop in level.flops():
        view = level.cells[level.masters[flop]]
        pin = clock_pin(view)
        if pin is None or pin.name not in level.pins_of[flop]:
            result[flop] = ("unclocked", [], 0.0)
            continue
        gates, source = trace_clock(level, flop, pin.name)
        functional = [gate for gate in gates if not DIVIDER_GATE.match(gate)]
        divided = [gate for gate in gates if DIVIDER_GATE.match(gate)]
        if source is None:
            result[flop] = ("unclocked", [], 0.0)
            continue
        if divided:
            gate = divided[0]
            pins = [name for name, pin_view in level.cells[level.masters[gate]].pins.items()
                    if pin_view.direction == "output"]
            reference = level.density(gate, pins[0])
            domain = "divided"
        else:
            reference = source_density.setdefault(source, level.activity.get(source, (0.0, 0.0))[0])
            domain = "core"
        if reference <= 0.0:
            result[flop] = ("unclocked", [], 0.0)
            continue
        off = max(0.0, 1.0 - level.density(flop, pin.name) / reference)
        result[flop] = (domain, functional, off)
    return result


def attribute_units(level):
    """Each instance's unit of the hierarchy, with combinational cells shared by what they feed."""
    anchored = {}
    for name in level.power:
        kind = level.kind_of(name)
        if kind == "physical":
            continue
        if name.startswith("spare_"):
            anchored[name] = "spare cells"
        elif name in level.blocks:
            anchored[name] = "lanes"
        elif level.group.get(name) == "clock" and kind != "gate":
            anchored[name] = "clock tree buffers"
        elif "." in name:
            anchored[name] = unit_of(name)
        elif kind in ("flop", "latch", "macro", "gate"):
            anchored[name] = f"{level.report['top']} registers"
    forward = {}
    backward = {}
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))

    def outputs(name):
        view = level.cells[level.masters[name]]
        return [net for pin, net in level.pins_of.get(name, {}).items() if view.pin(pin).direction == "output"]

    def inputs(name):
        view = level.cells[level.masters[name]]
        return [net for pin, net in level.pins_of.get(name, {}).items() if view.pin(pin).direction != "output"]

    def feeds(name):
        if name in forward:
            return forward[name]
        forward[name] = {}
        shares = Counter()
        loads = [load for net in outputs(name) for load in level.loads.get(net, [])]
        for load, _ in loads:
            if load == "port" or load in level.blocks:
                shares["outside"] += 1.0
            elif load in anchored:
                shares[anchored[load]] += 1.0
            else:
                for unit, share in feeds(load).items():
                    shares[unit] += share
        total = sum(shares.values())
        forward[name] = {unit: share / total for unit, share in shares.items()} if total else {"outside": 1.0}
        return forward[name]

    def fed_by(name):
        if name in backward:
            return backward[name]
        backward[name] = {}
        shares = Counter()
        for net in inputs(name):
            driver = level.driver.get(net)
            if driver is None:
                continue
            source = driver[0]
            if source == "port" or source in level.blocks:
                shares[f"{level.report['top']} ports"] += 1.0
            elif source in anchored:
                shares[anchored[source]] += 1.0
            else:
                for unit, share in fed_by(source).items():
                    shares[unit] += share
        total = sum(shares.values())
        backward[name] = ({unit: share / total for unit, share in shares.items()} if total
                          else {f"{level.report['top']} constants": 1.0})
        return backward[name]

    units = {}
    for name in level.power:
        if level.kind_of(name) == "physical":
            continue
        if name in anchored:
            units[name] = {anchored[name]: 1.0}
            continue
        shares = dict(feeds(name))
        outside = shares.pop("outside", 0.0)
        if outside:
            for unit, share in fed_by(name).items():
                shares[unit] = shares.get(unit, 0.0) + outside * share
        units[name] = shares
    return units


class Analysis:
    def __init__(self, level):
        self.level = level
        self.flop_clock = {flop: flop_clock_power(level, flop) for flop in level.flops()}
        for flop, watts in self.flop_clock.items():
            if watts > level.power[flop][2] * 1.02 + 1e-12:
                fail(f"{level.name}: the clock pin of {flop} would draw more internal power than the flop")
        self.files = {name: register_file_pins(level, name) for name in level.register_files()}
        self.gated = gating(level)
        self.units = attribute_units(level)
        self.tree = self.clock_tree()
        self.ungated = self.ungated_registers()

    def ungated_registers(self):
        """Flops on an ungated clock, by register: count, clock-pin power, share of cycles with a change."""
        level = self.level
        groups = defaultdict(lambda: {"flops": 0, "internal": 0.0, "load": 0.0, "changes": 0.0, "mux": False})
        for flop, entry in self.gated.items():
            if entry[0] == "unclocked" or entry[1]:
                continue
            stem = re.sub(r"(\[\d+\])+(\$.*)?$|\$.*$", "", flop)
            group = groups[re.sub(r"\[\d+\](?=.*\.)", "[*]", stem)]
            view = level.cells[level.masters[flop]]
            pin = clock_pin(view)
            group["flops"] += 1
            group["internal"] += self.flop_clock[flop]
            group["load"] += 0.5 * pin.capacitance * level.volts ** 2 * level.density(flop, pin.name)
            outputs = [name for name, pin_view in view.pins.items() if pin_view.direction == "output"]
            changes = max((level.density(flop, name) for name in outputs), default=0.0) * level.period / 2.0
            group["changes"] = max(group["changes"], min(changes, 1.0))
            group["mux"] = group["mux"] or bool(re.search(r"\$_S?DFFC?E_", flop))
        for group in groups.values():
            group["saving"] = (group["internal"] + group["load"]) * (1.0 - group["changes"])
        return dict(sorted(groups.items(), key=lambda item: -item[1]["saving"]))

    def slvt_leakage_saving(self):
        """Leakage that the SLVT cells would lose as their LVT twins, by the kit's mean leakage."""
        level = self.level
        saving = 0.0
        for row in level.rows:
            if not row[1].endswith("_SL") or level.kind_of(row[0]) in ("macro", "physical"):
                continue
            own = level.cells[row[1]].leakage
            other = level.cells.get(twin(row[1]))
            if other is None:
                fail(f"{level.name}: no LVT twin of {row[1]} in the power run's Liberty files")
            if own > 0.0:
                saving += row[4] * max(0.0, 1.0 - other.leakage / own)
        return saving

    def clock_tree(self):
        level = self.level
        tree = Counter()
        counts = Counter()
        for name in level.clock_cells():
            row = level.power[name]
            kind = "gates" if level.kind_of(name) == "gate" else "buffers"
            tree[kind] += row[2] + row[4]
            counts[kind] += 1
            switching = row[3]
            if switching <= 0.0:
                continue
            view = level.cells[level.masters[name]]
            output = [pin for pin in level.pins_of[name] if view.pin(pin).direction == "output"]
            if len(output) != 1:
                fail(f"{level.name}: clock cell {name} has {len(output)} outputs")
            net = level.pins_of[name][output[0]]
            density = level.density(name, output[0])
            if density <= 0.0:
                fail(f"{level.name}: clock cell {name} switches with no activity on its output")
            capacitance = 2.0 * switching / (level.volts ** 2 * density)
            pins = Counter()
            for load, pin in level.loads.get(net, []):
                if load == "port":
                    pins["port loads"] += level.port_loads.get(pin, 0.0)
                    continue
                load_view = level.cells.get(level.masters[load])
                value = load_view.pin(pin).capacitance
                if load in level.blocks:
                    pins["lane clock pins"] += value
                elif load_view.kind == "macro":
                    pins["register-file clock pins"] += value
                elif load_view.kind in ("flop", "latch"):
                    pins["flop clock pins (load)"] += value
                else:
                    pins["gate and buffer inputs"] += value
            wire = capacitance - sum(pins.values())
            if wire < -0.02 * capacitance:
                fail(f"{level.name}: the loads of {net} exceed the capacitance that its switching power gives")
            for part, value in pins.items():
                tree[part] += switching * value / capacitance
            tree["wire"] += switching * max(wire, 0.0) / capacitance
        tree["flop clock pins (internal)"] = sum(self.flop_clock.values())
        counts["flop clock pins (internal)"] = len(self.flop_clock)
        self.tree_counts = counts
        return tree


# ============================================================================
# reStructuredText
# ============================================================================

# A lone dash in a cell would read as a list item
NONE = "n/a"


def mw(watts, places=3):
    return f"{watts * 1e3:,.{places}f}"


def percent(share, places=1):
    return f"{100.0 * share:.{places}f}"


def rst_table(title, header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    text = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    text += ["   " + line(row) for row in rows]
    text += ["   " + rule, ""]
    return "\n".join(text)


class Fragment:
    def __init__(self):
        self.parts = []

    def section(self, key):
        self.parts.append(f".. begin-{key}\n")

    def end(self, key):
        self.parts.append(f".. end-{key}\n")

    def add(self, text):
        self.parts.append(text + "\n")

    def text(self):
        return "\n".join(self.parts)


def label(level):
    return f"{level.name} ({level.run})"


def title(level):
    return f"{level.name}, run {level.run}"


def write_tables(levels, analyses, goals, command):
    fragment = Fragment()
    fragment.add(".. Generated by checks/power_breakdown.py; do not edit. Written by:\n"
                 f"   {command}")
    lanes = [level for level in levels if level.kind == "lane"]

    # 1 Workload and totals
    fragment.section("totals")
    header = ["Figure"] + [label(level) for level in levels]
    rows = [
        ["Workload (ns)"] + [f"{level.figures['workload_ns']:,.3f}" for level in levels],
        ["Clock period (ns)"] + [f"{level.figures['period_ns']:.3f}" for level in levels],
        ["Cycles of the workload"] + [f"{level.cycles:,.1f}" for level in levels],
        ["Energy (nJ)"] + [f"{level.figures['power_mw'] * level.figures['workload_ns'] / 1e3:,.1f}" for level in levels],
        ["Power (mW)"] + [f"{level.figures['power_mw']:,.3f}" for level in levels],
        ["Register files and lanes (mW)"] + [f"{level.figures['macro_power_mw']:,.3f}" for level in levels],
        ["Standard cells (mW)"] + [mw(level.standard_cell_watts()) for level in levels],
    ]
    if any(level.blocks for level in levels):
        rows.append(["Each lane counted at (mW)"] + [mw(level.block_watts) if level.blocks else NONE for level in levels])
        rows.append(["Lanes counted"] + [str(len(level.blocks)) if level.blocks else NONE for level in levels])
    if goals:
        rows.append(["Locked goal (mW)"] + [f"{goals[level.kind]:,.1f}" if level.kind in goals else NONE for level in levels])
        rows.append(["Power above the goal (mW)"] + [f"{level.figures['power_mw'] - goals[level.kind]:,.1f}"
                                                     if level.kind in goals else NONE for level in levels])
        rows.append(["Reduction needed (%)"] + [percent(1.0 - goals[level.kind] / level.figures["power_mw"])
                                                if level.kind in goals else NONE for level in levels])
    fragment.add(rst_table("Workload and totals (mode func, corner TT)", header, rows))
    fragment.end("totals")

    # 2 Parts and groups
    fragment.section("parts")
    rows = []
    for part in ("internal", "switching", "leakage"):
        rows.append([part.capitalize()] + [f"{level.figures[f'{part}_power_mw']:,.3f}" for level in levels])
    rows.append(["Lanes at their own run's power"] + [mw(level.block_watts * len(level.blocks)) if level.blocks else "0.000"
                                                      for level in levels])
    rows.append(["Total"] + [f"{level.figures['power_mw']:,.3f}" for level in levels])
    fragment.add(rst_table("Internal, switching and leakage power (mW)", header, rows))
    rows = []
    for group in ("clock", "sequential", "combinational", "macro", "pad"):
        rows.append([group.capitalize()] + [f"{level.figures[f'{group}_power_mw']:,.3f}" for level in levels])
    rows.append(["Total"] + [f"{level.figures['power_mw']:,.3f}" for level in levels])
    fragment.add(rst_table("Clock, sequential, combinational and macro power (mW)", header, rows))
    fragment.end("parts")

    # 3 Register files
    fragment.section("register-files")
    for level in lanes:
        analysis = analyses[level.name]
        rows = []
        sums = Counter()
        for name, (clocks, data, switching, leakage, total, uncounted) in analysis.files.items():
            values = [clocks.get("rclk", 0.0), clocks.get("wclk", 0.0), data, switching, leakage, total, uncounted]
            for index, value in enumerate(values):
                sums[index] += value
            rows.append([f"``{name}``", level.masters[name]] + [mw(value) for value in values])
        rows.append([f"All {len(analysis.files)}", ""] + [mw(sums[index]) for index in range(7)])
        rows.append(["Share of the level (%)", ""] + [percent(sums[index] / (level.figures["power_mw"] / 1e3))
                                                       for index in range(6)] + [NONE])
        fragment.add(rst_table(f"Register files of {title(level)}, by pin (mW, estimates)",
                               ["Register file", "Macro", "rclk", "wclk", "Enables", "Read data out",
                                "Leakage", "Total", "Bus pins, not counted"], rows))
    fragment.end("register-files")

    # 4 Enables
    fragment.section("enables")
    for level in lanes:
        analysis = analyses[level.name]
        rows = []
        totals = Counter()
        for name, (clocks, _, _, _, _, _) in analysis.files.items():
            read = level.probability(name, "ren_in")
            write = level.probability(name, "wen_in")
            idle = clocks.get("rclk", 0.0) * (1.0 - read) + clocks.get("wclk", 0.0) * (1.0 - write)
            totals["reads"] += read * level.cycles
            totals["writes"] += write * level.cycles
            totals["idle"] += idle
            rows.append([f"``{name}``", percent(read), percent(write), f"{read * level.cycles:,.0f}",
                         f"{write * level.cycles:,.0f}", percent(read / 2.0), percent(write / 2.0), mw(idle)])
        rows.append([f"All {len(analysis.files)}", "", "", f"{totals['reads']:,.0f}", f"{totals['writes']:,.0f}", "", "", mw(totals["idle"])])
        fragment.add(rst_table(
            f"Register-file enables of {title(level)}, over {level.cycles:,.1f} cycles",
            ["Register file", "ren_in (%)", "wen_in (%)", "Reads", "Writes", "rclk edges that work (%)",
             "wclk edges that work (%)", "Clock power on idle cycles (mW)"], rows))
    fragment.end("enables")

    # 5 Units
    fragment.section("units")
    for level in levels:
        analysis = analyses[level.name]
        table = defaultdict(Counter)
        for name, shares in analysis.units.items():
            row = level.power[name]
            kind = level.kind_of(name)
            if name in level.blocks:
                column = "lanes"
                watts = level.block_watts
            elif kind == "macro":
                column, watts = "register files", row[5]
            elif kind in ("flop", "latch"):
                column, watts = "flops", row[5]
            elif kind == "gate":
                column, watts = "clock gates", row[5]
            elif level.group.get(name) == "clock":
                column, watts = "clock buffers", row[5]
            else:
                column, watts = "logic", row[5]
            for unit, share in shares.items():
                table[unit][column] += watts * share
        columns = ["register files", "lanes", "flops", "logic", "clock gates", "clock buffers"]
        used = [column for column in columns if any(table[unit][column] for unit in table)]
        total = level.figures["power_mw"] / 1e3
        order = sorted(table, key=lambda unit: -sum(table[unit][column] for column in used))
        rows = []
        for unit in order:
            unit_total = sum(table[unit][column] for column in used)
            rows.append([f"``{unit}``" if unit.startswith(("u_", "g_")) else unit]
                        + [mw(table[unit][column]) for column in used] + [mw(unit_total), percent(unit_total / total)])
        rows.append(["Total"] + [mw(sum(table[unit][column] for unit in table)) for column in used]
                    + [mw(sum(sum(table[unit][column] for column in used) for unit in table)), "100.0"])
        fragment.add(rst_table(f"Units of {title(level)} (mW)", ["Unit"] + [column.capitalize() for column in used]
                               + ["Total", "Share (%)"], rows))
    fragment.end("units")

    # 6 Clock tree
    fragment.section("clock-tree")
    parts = ["buffers", "gates", "flop clock pins (internal)", "flop clock pins (load)", "gate and buffer inputs",
             "register-file clock pins", "lane clock pins", "port loads", "wire"]
    names = {"buffers": "Buffers and inverters (internal, leakage)",
             "gates": "Clock gates (internal, leakage)",
             "flop clock pins (internal)": "Flop clock pins (internal)",
             "flop clock pins (load)": "Flop clock pins (switching)",
             "gate and buffer inputs": "Gate and buffer inputs (switching)",
             "register-file clock pins": "Register-file clock pins (switching)",
             "lane clock pins": "Lane clock pins (switching)",
             "port loads": "Port loads (switching)",
             "wire": "Wire (switching)"}
    rows = []
    for part in parts:
        if not any(analyses[level.name].tree[part] for level in levels):
            continue
        rows.append([names[part]] + [mw(analyses[level.name].tree[part]) for level in levels])
    rows.append(["Clock tree"] + [mw(sum(analyses[level.name].tree.values())) for level in levels])
    rows.append(["Sign-off's clock group"] + [f"{level.figures['clock_power_mw']:,.3f}" for level in levels])
    rows.append(["Buffers and inverters (count)"] + [str(analyses[level.name].tree_counts["buffers"]) for level in levels])
    rows.append(["Clock gates (count)"] + [str(analyses[level.name].tree_counts["gates"]) for level in levels])
    rows.append(["Flops (count)"] + [str(len(analyses[level.name].flop_clock)) for level in levels])
    rc = []
    for level in levels:
        clocks = sum(sum(entry[0].values()) for entry in analyses[level.name].files.values())
        rc.append(mw(clocks) if analyses[level.name].files else NONE)
    if any(value != NONE for value in rc):
        rows.append(["Register-file clock pins (internal, in macro)"] + rc)
    fragment.add(rst_table("Clock tree (mW)", header, rows))
    fragment.end("clock-tree")

    # 7 Gating
    fragment.section("gating")
    rows = defaultdict(list)
    for level in levels:
        gated = analyses[level.name].gated
        clocked = {flop: entry for flop, entry in gated.items() if entry[0] != "unclocked"}
        behind = {flop: entry for flop, entry in clocked.items() if entry[1]}
        off = sum(entry[2] for entry in clocked.values())
        rows["Flops"].append(str(len(gated)))
        rows["Flops with a running clock"].append(str(len(clocked)))
        rows["Flops without a clock (tied off)"].append(str(len(gated) - len(clocked)))
        rows["Flops on the divided clock"].append(str(sum(1 for entry in clocked.values() if entry[0] == "divided")))
        rows["Flops behind a clock gate"].append(str(len(behind)))
        rows["Coverage (%)"].append(percent(len(behind) / len(clocked)) if clocked else NONE)
        rows["Flop-cycles gated off, all flops (%)"].append(percent(off / len(clocked)) if clocked else NONE)
        rows["Flop-cycles gated off, gated flops (%)"].append(
            percent(sum(entry[2] for entry in behind.values()) / len(behind)) if behind else NONE)
        gates = {gate for entry in behind.values() for gate in entry[1][:1]}
        rows["Clock gates driving flops"].append(str(len(gates)))
    fragment.add(rst_table("Clock-gating coverage and efficiency", header,
                           [[name] + values for name, values in rows.items()]))
    for level in levels:
        ungated = analyses[level.name].ungated
        order = list(ungated.items())
        rows = [[f"``{stem}``", str(group["flops"]), mw(group["internal"], 4), mw(group["load"], 4),
                 percent(group["changes"]), "yes" if group["mux"] else "", mw(group["saving"], 4)]
                for stem, group in order[:15]]
        for name, part in (("other registers", order[15:]), ("All ungated flops", order)):
            if not part:
                continue
            rows.append([f"{len(part)} {name}" if name == "other registers" else name,
                         str(sum(group["flops"] for _, group in part)),
                         mw(sum(group["internal"] for _, group in part), 4),
                         mw(sum(group["load"] for _, group in part), 4), "", "",
                         mw(sum(group["saving"] for _, group in part), 4)])
        fragment.add(rst_table(f"Ungated flops of {title(level)}, by register (mW)",
                               ["Register", "Flops", "Clock pins, internal", "Clock pins, switching",
                                "Cycles with a change (%)", "Enable as a mux", "Gated at most"], rows))
    fragment.end("gating")

    # 8 Standard cells
    fragment.section("standard-cells")
    rows = defaultdict(list)
    for level in levels:
        analysis = analyses[level.name]
        cells = [row for row in level.rows if level.kind_of(row[0]) not in ("macro", "physical")]
        standard = level.standard_cell_watts()
        tree = sum(analysis.tree.values())
        rows["Standard cells (power_mw less macro_power_mw)"].append(mw(standard))
        rows["Internal"].append(mw(sum(row[2] for row in cells)))
        rows["Switching"].append(mw(sum(row[3] for row in cells)))
        rows["Leakage"].append(mw(sum(row[4] for row in cells), 4))
        rows["Clock tree (section 6)"].append(mw(tree))
        rows["Clock tree share (%)"].append(percent(tree / standard))
        rows["Flops less their clock pins"].append(
            mw(sum(level.power[flop][5] - watts for flop, watts in analysis.flop_clock.items())))
        hold = [row for row in cells if HOLD_MASTER.match(row[1]) or HOLD_NAME.match(row[0])]
        rows["Hold cells (count)"].append(f"{len(hold):,}")
        rows["Hold cells"].append(mw(sum(row[5] for row in hold), 4))
        slvt = [row for row in cells if row[1].endswith("_SL")]
        rows["SLVT cells (count)"].append(f"{len(slvt):,}")
        rows["SLVT cells"].append(mw(sum(row[5] for row in slvt)))
        rows["SLVT cells, leakage"].append(mw(sum(row[4] for row in slvt), 4))
        rows["SLVT leakage saved as LVT"].append(mw(analysis.slvt_leakage_saving(), 4))
        rows["Ungated flops, clock pins"].append(mw(sum(group["internal"] + group["load"]
                                                        for group in analysis.ungated.values()), 4))
    fragment.add(rst_table("Standard-cell power (mW)", header, [[name] + values for name, values in rows.items()]))
    fragment.end("standard-cells")

    # 9 Lever figures
    fragment.section("levers")
    for level in lanes:
        analysis = analyses[level.name]
        groups = defaultdict(lambda: [0, 0.0, 0.0])
        for name, (clocks, _, _, _, _, _) in analysis.files.items():
            group = "state" if name.startswith("u_state.") else unit_of(name)
            for pin, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
                share = level.probability(name, enable)
                entry = groups[(group, pin)]
                entry[0] += 1
                entry[1] += clocks.get(pin, 0.0)
                entry[2] += clocks.get(pin, 0.0) * (1.0 - share)
        rows = []
        for (group, pin), (count, now, saved) in sorted(groups.items(), key=lambda item: -item[1][2]):
            rows.append([f"{group} {pin}", str(count), mw(now), mw(now - saved), mw(saved)])
        rows.append(["All", str(sum(entry[0] for entry in groups.values())), mw(sum(entry[1] for entry in groups.values())),
                     mw(sum(entry[1] - entry[2] for entry in groups.values())), mw(sum(entry[2] for entry in groups.values()))])
        fragment.add(rst_table(f"Register-file clock pins of {title(level)}, gated on their own enables (mW, estimates)",
                               ["Clock pins", "Pins", "Now", "Gated", "Saving"], rows))
    rows = defaultdict(list)
    for level in levels:
        analysis = analyses[level.name]
        tree = analysis.tree
        cells = [row for row in level.rows if level.kind_of(row[0]) not in ("macro", "physical")]
        hold = [row for row in cells if HOLD_MASTER.match(row[1]) or HOLD_NAME.match(row[0])]
        rows["Ungated flops gated where their data changes, at most"].append(
            mw(sum(group["saving"] for group in analysis.ungated.values())))
        rows["Ungated enable flops (mux) alone, at most"].append(
            mw(sum(group["saving"] for group in analysis.ungated.values() if group["mux"])))
        rows["Clock buffers, their inputs and wire, whole"].append(
            mw(tree["buffers"] + tree["gate and buffer inputs"] + tree["wire"]))
        rows["SLVT cells as LVT, leakage"].append(mw(analysis.slvt_leakage_saving(), 4))
        rows["Hold cells, whole"].append(mw(sum(row[5] for row in hold), 4))
    fragment.add(rst_table("Standard-cell lever bounds (mW)", header, [[name] + values for name, values in rows.items()]))
    fragment.end("levers")
    return fragment.text()


# ============================================================================
# Self-test
# ============================================================================

def run_levels(specifications, signoff_root, build_root):
    levels = [Level(kind, name, run, signoff_root, build_root) for kind, name, run in specifications]
    return levels, {level.name: Analysis(level) for level in levels}


def self_test(specification, signoff_root, build_root, scratch):
    """The real inputs must pass and every bad input must fail with its reason."""
    kind, name, run = specification
    run_levels([specification], signoff_root, build_root)
    print(f"self-test: {name} as it stands passes")
    source = signoff_root / name
    cases = []

    def variant(case, reason, change):
        root = scratch / case
        if root.exists():
            shutil.rmtree(root)
        target = root / name
        for path in ("report.json", "power/instances.tsv", "power/clocks.log", "power/power.log",
                     "power/power.tcl", "power/ports.sdc", "activity/activity.tcl", "layout/final.def"):
            (target / path).parent.mkdir(parents=True, exist_ok=True)
            (target / path).symlink_to((source / path).resolve())
        for path in (source / "power").glob("macro*.lib"):
            (target / "power" / path.name).symlink_to(path.resolve())
        change(target)
        cases.append((case, reason, root))

    def rewrite(target, path, edit):
        text = (source / path).read_text()
        (target / path).unlink()
        (target / path).write_text(edit(text))

    def drop_line(pattern):
        def edit(text):
            lines = text.splitlines(keepends=True)
            index = next(number for number, line in enumerate(lines) if number and re.search(pattern, line))
            return "".join(lines[:index] + lines[index + 1:])
        return edit

    def swap_values(text):
        lines = text.splitlines(keepends=True)
        for number, line in enumerate(lines[1:], 1):
            fields = line.rstrip("\n").split("\t")
            if fields[1].startswith("fakeregfile_"):
                fields[2], fields[3] = fields[3], fields[2]
                lines[number] = "\t".join(fields) + "\n"
        return "".join(lines)

    variant("register_file_line_removed", r"lists \d+ instances and the layout holds",
            lambda target: rewrite(target, "power/instances.tsv", drop_line(r"\tfakeregfile_")))
    variant("filler_line_removed", r"lists \d+ instances and the layout holds",
            lambda target: rewrite(target, "power/instances.tsv", drop_line(r"\tFILLER")))
    variant("header_columns_swapped", r"the header is not",
            lambda target: rewrite(target, "power/instances.tsv", lambda text: text.replace(
                "internal_w\tswitching_w", "switching_w\tinternal_w", 1)))
    variant("register_file_values_swapped", r"sums to .* of internal_power_mw",
            lambda target: rewrite(target, "power/instances.tsv", swap_values))
    variant("figure_missing", r"has no figure leakage_power_mw",
            lambda target: rewrite(target, "report.json", lambda text: json.dumps(
                {**json.loads(text), "figures": {key: value for key, value in json.loads(text)["figures"].items()
                                                 if key != "leakage_power_mw"}})))
    variant("activity_line_garbled", r"activity\.tcl:1: cannot read",
            lambda target: rewrite(target, "activity/activity.tcl", lambda text: text.replace(
                "set \"::so::activity(", "set ::so::activity(", 1)))
    failures = 0
    for case, reason, root in cases:
        try:
            run_levels([specification], root, build_root)
        except BreakdownError as error:
            if re.search(reason, str(error)):
                print(f"self-test: {case}: fails as it must: {error}")
                continue
            print(f"self-test: {case}: fails for another reason: {error}")
            failures += 1
            continue
        print(f"self-test: {case}: passed, but must fail")
        failures += 1
    return failures


# ============================================================================
# Main
# ============================================================================

def level_argument(kind):
    def parse(text):
        match = re.fullmatch(r"([\w.-]+)=(\w+)", text)
        if not match:
            raise argparse.ArgumentTypeError(f"'{text}' is not NAME=RUN")
        return (kind, match.group(1), match.group(2))
    return parse


def goal_argument(text):
    match = re.fullmatch(r"(lane|top)=(.+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not lane=FILE or top=FILE")
    return match.group(1), Path(match.group(2))


def read_goal(path):
    try:
        limits = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == "power_mw" and "max" in goal:
            return float(goal["max"])
    fail(f"{path} has no power_mw goal")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", action="append", default=[], type=level_argument("lane"),
                        help="a lane level and the run that signed it off, NAME=RUN")
    parser.add_argument("--top", action="append", default=[], type=level_argument("top"),
                        help="a top level and its run, NAME=RUN")
    parser.add_argument("--goal", action="append", default=[], type=goal_argument,
                        help="locked limits holding the power goal of the lanes or the top, lane=FILE")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="sign-off folders")
    parser.add_argument("--build", type=Path, default=Path("build"), help="build folder with LEVEL/6_final.v")
    parser.add_argument("--output", type=Path, help="fragment to write; standard output without it")
    parser.add_argument("--self-test", type=Path, metavar="FOLDER",
                        help="run on bad copies of the first lane's inputs in FOLDER, each of which must fail")
    arguments = parser.parse_args()
    specifications = arguments.lane + arguments.top
    if not specifications:
        parser.error("name at least one level")
    try:
        if arguments.self_test:
            failures = self_test(specifications[0], arguments.signoff, arguments.build, arguments.self_test)
            if failures:
                print(f"self-test-power-breakdown FAILED: {failures} bad inputs passed")
                return 1
            print("self-test-power-breakdown passed: every bad input failed")
            return 0
        goals = {kind: read_goal(path) for kind, path in arguments.goal}
        levels, analyses = run_levels(specifications, arguments.signoff, arguments.build)
        command = "python3 checks/power_breakdown.py " + " ".join(
            [f"--{kind} {name}={run}" for kind, name, run in specifications]
            + [f"--goal {kind}={path}" for kind, path in arguments.goal])
        text = write_tables(levels, analyses, goals, command)
    except BreakdownError as error:
        print(f"ERROR power_breakdown: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"ERROR power_breakdown: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        arguments.output.write_text(text)
        print(f"power_breakdown: wrote {arguments.output}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
