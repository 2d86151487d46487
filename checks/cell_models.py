#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of kit cells from Liberty
# ============================================================================
"""Verilog models of the kit cells that the netlists use."""

import argparse
import gzip
import re
import sys

# Cells without logic, which no Liberty file describes
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0",
            "supply1"}


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist masters
# ----------------------------------------------------------------------------

def netlist_masters(paths):
    """Masters instantiated in the netlists, and the modules they define."""
    masters, defined = set(), set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.add(match.group(1))
    return masters, defined


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def strip_quoted(text):
    return re.sub(r'"[^"]*"', '""', text)


def read_cells(paths, wanted):
    """Pins, functions, flops and gating of the wanted cells."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            read_library(handle, wanted, cells)
    return cells


def read_library(handle, wanted, cells):
    depth = 0
    cell = None
    group = None
    group_depth = 0
    pending = ""
    for raw in handle:
        line = pending + raw
        if line.rstrip().endswith("\\"):
            pending = line.rstrip()[:-1]
            continue
        pending = ""
        bare = strip_quoted(line)
        opens = bare.count("{")
        closes = bare.count("}")
        stripped = line.strip()

        if opens and depth == 1:
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match and match.group(1) in wanted:
                cell = {"name": match.group(1), "pins": {}, "ff": None, "latch": None,
                        "statetable": None, "gating": None}
                cells[cell["name"]] = cell
        elif cell and opens and depth == 2:
            match = re.match(r"(pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)", stripped)
            if match:
                kind = match.group(1)
                arguments = [word.strip().strip('"') for word in match.group(2).split(",")]
                group = {"kind": kind, "arguments": arguments}
                group_depth = depth + 1
                if kind == "pin":
                    cell["pins"][arguments[0]] = group
                elif kind in ("bus", "bundle"):
                    raise ModelError(f"{cell['name']}: {kind} groups are not modelled")
                else:
                    cell[kind] = group
        elif cell and depth == 2 and not opens:
            match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", stripped)
            if match:
                cell["gating"] = match.group(1)

        if cell and group and depth == group_depth and not opens:
            match = re.match(r"(\w+)\s*:\s*(.*?)\s*;?\s*$", stripped)
            if match:
                group[match.group(1)] = match.group(2).strip().strip('"')

        depth += opens - closes
        if group and depth < group_depth:
            group = None
        if cell and depth < 2:
            cell = None
    if depth != 0:
        raise ModelError(f"{handle.name}: braces do not balance")


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w]*)|([01])|(\S))")
OPERATOR = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}


def verilog_function(text, names, owner):
    """Liberty function text as a Verilog expression over the given names."""
    out = []
    previous = None
    position = 0
    while position < len(text.rstrip()):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{owner}: cannot read function '{text}'")
        position = match.end()
        name, constant, symbol = match.groups()
        if name or constant:
            if previous in ("operand", ")"):
                raise ModelError(f"{owner}: implied AND in '{text}' is not modelled")
            if name and name not in names:
                raise ModelError(f"{owner}: function '{text}' names unknown '{name}'")
            out.append(name if name else f"1'b{constant}")
            previous = "operand"
        elif symbol in OPERATOR:
            if symbol == "(" and previous in ("operand", ")"):
                raise ModelError(f"{owner}: implied AND in '{text}' is not modelled")
            out.append(OPERATOR[symbol])
            previous = ")" if symbol == ")" else symbol
        else:
            raise ModelError(f"{owner}: operator '{symbol}' in '{text}' is not modelled")
    if not out:
        raise ModelError(f"{owner}: empty function")
    return " ".join(out)


def edge_of(text, inputs, owner):
    """posedge or negedge of a clocked_on, enable or clear expression of one pin."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", text)
    if not match or match.group(2) not in inputs:
        raise ModelError(f"{owner}: clock expression '{text}' is not one pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), match.group(2), \
        bool(match.group(1))


# ----------------------------------------------------------------------------
# Model writing
# ----------------------------------------------------------------------------

def write_model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "input")
    outputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "output")
    if not outputs:
        raise ModelError(f"{name}: no output pin")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["latch"] or (cell["statetable"] and not cell["gating"]):
        raise ModelError(f"{name}: latches and state tables are not modelled")

    names = set(inputs)
    if cell["ff"]:
        flop = cell["ff"]
        state, state_bar = flop["arguments"][:2]
        names |= {state, state_bar}
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        clock_edge, _, _ = edge_of(flop.get("clocked_on", ""), inputs, name)
        next_state = verilog_function(flop.get("next_state", ""), set(inputs), name)
        sensitivity = [clock_edge]
        branches = []
        if "clear" in flop and "preset" in flop:
            both = flop.get("clear_preset_var1")
            if both not in ("L", "H"):
                raise ModelError(f"{name}: clear and preset together give '{both}'")
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in flop:
                edge, pin, inverted = edge_of(flop[kind], inputs, name)
                sensitivity.append(("negedge " if inverted else "posedge ") + pin)
                condition = f"!{pin}" if inverted else pin
                branches.append((kind, condition, value))
        if len(branches) == 2 and flop.get("clear_preset_var1") == "H":
            branches.reverse()
        lines.append(f"  always @({' or '.join(sensitivity)}) begin")
        keyword = "if"
        for _, condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        prefix = "    else " if branches else "    "
        lines.append(f"{prefix}{state} <= {next_state};")
        lines.append("  end")

    if cell["gating"]:
        # The enable latch is open while the clock is low, and the gate passes
        # the high phase that follows
        if cell["gating"] != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate kind {cell['gating']} is not modelled")
        role = {}
        for pin, group in pins.items():
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                              "clock_gate_test_pin", "clock_gate_out_pin"):
                if group.get(attribute) == "true":
                    role[attribute] = pin
        try:
            clock = role["clock_gate_clock_pin"]
            enable = role["clock_gate_enable_pin"]
            test = role["clock_gate_test_pin"]
            gated = role["clock_gate_out_pin"]
        except KeyError as missing:
            raise ModelError(f"{name}: clock gate without {missing}") from None
        lines.append("  reg enable_latched;")
        lines.append(f"  always @({clock} or {enable} or {test})")
        lines.append(f"    if (!{clock}) enable_latched = {enable} | {test};")
        lines.append(f"  assign {gated} = {clock} & enable_latched;")
        outputs = [pin for pin in outputs if pin != gated]

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_function(function, names, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="kit Liberty files")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists to be simulated")
    parser.add_argument("--defined", nargs="*", default=[],
                        help="other model files, whose modules need no kit model")
    parser.add_argument("--out", required=True, help="model file to write")
    arguments = parser.parse_args()

    try:
        masters, defined = netlist_masters(arguments.netlist)
        defined |= netlist_masters(arguments.defined)[1]
        wanted = masters - defined
        cells = read_cells(arguments.liberty, wanted)
        models = []
        physical = []
        for master in sorted(wanted):
            if master in cells:
                models.append(write_model(cells[master]))
            elif PHYSICAL_CELLS.match(master):
                physical.append(master)
                models.append(f"module {master} ();\nendmodule")
            else:
                raise ModelError(f"{master} is in no Liberty file and no model file")
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("// Generated by checks/cell_models.py from the kit's Liberty files.\n\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"cell_models: {len(models) - len(physical)} cell models and {len(physical)} "
          f"empty physical cells in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
