#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a netlist
# ============================================================================
"""Scan chains of a netlist, and the shift simulation's expectation."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import verilog_netlist  # noqa: E402
from results import Results  # noqa: E402

# Chain steps by master: input pin, output pin, flop, inverting
STEPS = [
    (re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$"), "SI", "QN", True, True),
    (re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$"), "D", "QN", True, True),
    (re.compile(r"^DFFHQx\d+_ASAP7_75t_\w+$"), "D", "Q", True, False),
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), "A", "Y", False, False),
    (re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$"), "A", "Y", False, True),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
DELAY_CELL = re.compile(r"^HB\w*_ASAP7_75t_\w+$")
HOLD_NAME = re.compile(r"^hold(_route_)?\d+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
RESETS_HIGH = {"rst_n", "axil_rst_n"}
LOOKAHEAD = 64


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if not b.startswith("1'b"):
                    self.union(a, b)
        self.loads = {}
        for instance in module.instances:
            child = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                if child is not None:
                    names = child.bits(pin)
                    if len(names) != len(bits):
                        raise TraceError(f"{module.name}/{instance.name}: pin {pin} width differs")
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits))]
                for name, bit in zip(names, bits):
                    if not bit.startswith("1'b"):
                        self.loads.setdefault(self.find(bit), []).append((instance, name))
        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs[self.find(bit)] = bit

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)

    def net_of_pin(self, instance, pin_bit):
        child = self.modules.get(instance.master)
        if child is not None:
            base = pin_bit.split("[")[0]
            bits = instance.pins.get(base, [])
            names = child.bits(base)
        else:
            base = pin_bit
            bits = instance.pins.get(base, [])
            names = [pin_bit]
        if pin_bit not in names or len(bits) != len(names):
            return None
        bit = bits[names.index(pin_bit)]
        return None if bit.startswith("1'b") else self.find(bit)


def step_of(master):
    for pattern, in_pin, out_pin, is_flop, inverting in STEPS:
        if pattern.match(master):
            return in_pin, out_pin, is_flop, inverting
    return None


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.block_cache = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def options(self, graph, net):
        """Next hops from a net: (kind, instance, pin, output net)."""
        result = []
        if graph.outputs.get(net, "").startswith("scan_out"):
            result.append(("port", None, graph.outputs[net], None))
        for instance, pin in graph.loads.get(net, []):
            if instance.master in self.modules:
                if pin.startswith("scan_in"):
                    result.append(("block", instance, pin, None))
                continue
            step = step_of(instance.master)
            if step and pin == step[0]:
                result.append(("cell", instance, pin, graph.net_of_pin(instance, step[1])))
        return result

    def leads_on(self, graph, option, depth=0):
        """Whether a buffer or inverter hop reaches a chain step."""
        kind, instance, pin, out_net = option
        if kind != "cell" or step_of(instance.master)[2]:
            return True
        if out_net is None or depth > LOOKAHEAD:
            return False
        return any(self.leads_on(graph, follow, depth + 1) for follow in self.options(graph, out_net))

    def trace(self, module_name, start_bit, prefix=""):
        """Flops (hierarchical names), inversions, the output port reached and
        the delay cells passed."""
        graph = self.of(module_name)
        net = graph.find(start_bit)
        flops = []
        inversions = 0
        delays = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{prefix}{start_bit}: the chain loops at net {net}")
            seen.add(net)
            options = [option for option in self.options(graph, net) if self.leads_on(graph, option)]
            if not options:
                raise TraceError(f"{prefix}{start_bit}: the chain stops at net {net}")
            if len(options) > 1:
                names = ", ".join(f"{o[1].name}/{o[2]}" if o[1] else o[2] for o in options)
                raise TraceError(f"{prefix}{start_bit}: the chain forks at net {net} ({names})")
            kind, instance, pin, out_net = options[0]
            if kind == "port":
                return flops, inversions, pin, delays
            if kind == "block":
                inner_flops, inner_inversions, exit_bit, inner_delays = self.block(instance, pin, prefix)
                flops.extend(inner_flops)
                inversions += inner_inversions
                delays += inner_delays
                out_net = graph.net_of_pin(instance, exit_bit)
                if out_net is None:
                    raise TraceError(f"{prefix}{instance.name}/{exit_bit} is not connected")
            else:
                _, _, is_flop, inverting = step_of(instance.master)
                if is_flop:
                    flops.append((prefix + instance.name, instance.master))
                inversions += int(inverting)
                delays += int(bool(DELAY_CELL.match(instance.master) or HOLD_NAME.match(instance.name)))
                if out_net is None:
                    raise TraceError(f"{prefix}{instance.name}: chain output is not connected")
            net = out_net

    def block(self, instance, pin, prefix):
        key = (instance.master, pin)
        if key not in self.block_cache:
            self.block_cache[key] = self.trace(instance.master, pin)
        flops, inversions, exit_bit, delays = self.block_cache[key]
        inner = prefix + instance.name + "/"
        return [(inner + name, master) for name, master in flops], inversions, exit_bit, delays

    def all_flops(self, module_name, prefix=""):
        result = []
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                result.extend(self.all_flops(instance.master, prefix + instance.name + "/"))
            elif FLOP.match(instance.master):
                result.append((prefix + instance.name, instance.master))
        return result


# ----------------------------------------------------------------------------
# Expectation for the simulation
# ----------------------------------------------------------------------------

def write_expectation(path, module, chains, netlists):
    inputs = module.port_bits("input")
    width = len(module.bits("scan_in"))
    ties = []
    for port in module.port_order:
        if module.directions.get(port) != "input" or port in ("clk", "scan_en", "scan_in"):
            continue
        value = "1'b1" if port in RESETS_HIGH else "'0"
        ties.append(f"    .{port:<14} ({value}),")
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    sources = ", ".join(netlists)
    text = f"""// Generated by checks/scan_chains.py from {sources}.

package scan_expect_pkg;
  localparam string DESIGN             = "{module.name}";
  localparam int    CHAINS             = {width};
  localparam int    LENGTH   [CHAINS]  = '{{{lengths}}};
  localparam bit    INVERTED [CHAINS]  = '{{{inverted}}};
endpackage

module scan_dut (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [{width - 1}:0]       scan_in,
  output logic [{width - 1}:0]       scan_out
);

  // Resets held released and every functional input low while shifting
  {module.name} u_dut (
    .clk            (clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
{chr(10).join(ties)}
    .scan_out       (scan_out)
  );

endmodule
"""
    if not inputs:
        raise TraceError(f"{module.name} has no inputs")
    Path(path).write_text(text)


def read_record(path):
    """Chain lengths that the layout flow recorded when it stitched."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                lengths[int(words[1])] = int(words[2])
    return lengths


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def expect(arguments):
    results = Results("scan_chains")

    def allowed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.off_chain)
    try:
        modules = verilog_netlist.read(arguments.netlist)
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in the netlists")
        tracer = Tracer(modules)
        top = modules[arguments.top]
        width = len(top.bits("scan_in"))
        if width == 0 or len(top.bits("scan_out")) != width:
            raise TraceError(f"{arguments.top}: scan_in and scan_out differ or are missing")

        chains = []
        on_chains = {}
        for index in range(width):
            flops, inversions, end, delays = tracer.trace(arguments.top, f"scan_in[{index}]")
            chains.append({"flops": flops, "inversions": inversions, "delays": delays})
            scan_count = sum(1 for _, master in flops if SCAN_FLOP.match(master))
            results.check(f"{arguments.top}/chain_{index}",
                          end == f"scan_out[{index}]" and scan_count > 0,
                          f"{len(flops)} flops ({scan_count} scan), {inversions} inversions, "
                          f"{delays} hold cells, reaches {end}",
                          f"reaches scan_out[{index}] through scan flops")
            for name, _ in flops:
                on_chains[name] = on_chains.get(name, 0) + 1

        lengths = [len(chain["flops"]) for chain in chains]
        results.note(f"{arguments.top}: chains of {min(lengths)} to {max(lengths)} flops, "
                     f"{sum(chain['delays'] for chain in chains)} hold cells on the shift paths")

        # The layout flow's record of this level's own chains
        if arguments.record:
            for bit, length in sorted(read_record(arguments.record).items()):
                own = 0
                if bit < width:
                    own = sum(1 for name, master in chains[bit]["flops"]
                              if SCAN_FLOP.match(master) and "/" not in name)
                results.check(f"{arguments.top}/chain_{bit}/as_stitched", own == length,
                              f"{own} scan flops of its own", f"{length} in the stitch record")

        every = tracer.all_flops(arguments.top)
        scan = [name for name, master in every if SCAN_FLOP.match(master)]
        off_chain = [name for name in scan if name not in on_chains and not allowed(name)]
        twice = [name for name, count in on_chains.items() if count > 1]
        plain = [f"{name} ({master})" for name, master in every
                 if not SCAN_FLOP.match(master) and name not in on_chains and not allowed(name)]
        results.check(f"{arguments.top}/scan_flops_off_chain", not off_chain,
                      f"{len(off_chain)} of {len(scan)}", "0 but those allowed", detail=off_chain[:5])

        # Each allowed pattern must still match a flop that no chain holds
        for pattern in arguments.off_chain:
            matched = [name for name, _ in every if name not in on_chains and fnmatch.fnmatchcase(name, pattern)]
            results.check(f"{arguments.top}/allowed_off_chain {pattern}", bool(matched),
                          f"{len(matched)} flops", "at least one", detail=matched[:3])
        results.check(f"{arguments.top}/flops_on_two_chains", not twice, f"{len(twice)}", "0",
                      detail=twice[:5])
        if plain:
            results.note(f"{arguments.top}: {len(plain)} flops are neither scan flops nor chain "
                         f"links: {', '.join(plain[:8])}")

        write_expectation(arguments.out, top, chains, arguments.netlist)
    except (TraceError, verilog_netlist.NetlistError, OSError) as error:
        results.error(str(error))
    return results.finish()


def escaped(name):
    """A name as Verilog writes it. Netlist writers also escape names that
    hold a dollar sign, although they are legal as they stand."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def spellings(name):
    """Patterns of every legal way to write a name."""
    forms = [re.escape("\\" + name) + r"\s"]
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        forms.append(re.escape(name) + r"(?![\w$])")
    return "(?:" + "|".join(forms) + ")"


def reference(module, bit):
    """Pattern of a net bit as a connection: a bus bit by its index, else the
    net's name."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        return spellings(match.group(1)) + r"\s*\[" + match.group(2) + r"\]"
    return spellings(bit)


def written(module, bit):
    """A net bit as this script writes a connection."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        return f"{escaped(match.group(1))}[{match.group(2)}]"
    return escaped(bit)


def break_chain(arguments):
    """A copy of the netlist in which one flop of a chain skips its neighbour."""
    modules = verilog_netlist.read([arguments.netlist] + (arguments.blocks or []))
    tracer = Tracer(modules)
    flops, _, _, _ = tracer.trace(arguments.top, f"scan_in[{arguments.chain}]")
    own = [name for name, _ in flops if "/" not in name]
    if len(own) < 10:
        print(f"scan_chains: chain {arguments.chain} has too few flops to break", file=sys.stderr)
        return 1
    middle = len(own) // 2
    victim, skipped_source = own[middle], own[middle - 2]
    module = modules[arguments.top]
    by_name = {instance.name: instance for instance in module.instances}
    new_net = by_name[skipped_source].pins["QN"][0]
    old_net = by_name[victim].pins["SI"][0]

    text = Path(arguments.netlist).read_text()
    declaration = re.search(r"\s" + spellings(victim) + r"\s*\(", text)
    start = declaration.start() if declaration else -1
    end = text.find(";", start)
    block = text[start:end]
    pattern = re.compile(r"\.SI\(\s*" + reference(module, old_net) + r"\s*\)")
    if start < 0 or len(pattern.findall(block)) != 1:
        print(f"scan_chains: cannot find the scan input of {victim}", file=sys.stderr)
        return 1
    block = pattern.sub(lambda _: ".SI(" + written(module, new_net) + ")", block)
    Path(arguments.out).write_text(text[:start] + block + text[end:])
    print(f"scan_chains: {arguments.out}: {victim} now takes its scan input from {skipped_source}, "
          f"so chain {arguments.chain} is one flop short and inverted")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("expect", help="trace the chains and write the expectation")
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--record", help="the layout flow's record of the chains it stitched")
    trace.add_argument("--out", required=True, help="expectation file for the simulation")
    trace.add_argument("--off-chain", action="append", default=[], metavar="PATTERN",
                       help="flops that may stay off the chains, as a name pattern")

    broken = commands.add_parser("break", help="write a netlist with one chain cut short")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--blocks", nargs="+", help="netlists of the blocks that the top holds")
    broken.add_argument("--top", required=True)
    broken.add_argument("--chain", type=int, default=2)
    broken.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "expect":
        return expect(arguments)
    return break_chain(arguments)


if __name__ == "__main__":
    sys.exit(main())
