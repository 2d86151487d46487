#!/usr/bin/env python3
# ============================================================================
# spare_distance.py : spare-cell clusters in reach of every cell
# ============================================================================
"""Spare-cell clusters of a routed level: reach, completeness and ties."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from results import Results  # noqa: E402
import layout_cells  # noqa: E402

RADIUS_UM = 30.0
LISTED = 10
TIE_ROLE = "tie"
TIE_NET = "low"
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | SWAPPED_ORIENTS
SPARE_PREFIX = "spare_"


class Role:
    def __init__(self, name, master, count, tie):
        self.name = name
        self.master = master
        self.count = count
        self.tie = tie


# ----------------------------------------------------------------------------
# Cluster definition
# ----------------------------------------------------------------------------

def read_cluster(path, pins):
    """Roles of one cluster, checked against the LEF pins of their masters."""
    roles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if len(words) != 4:
                raise layout_cells.LayoutError(f"{where}: expected role, master, count and tie")
            name, master, count, tie = words
            if not re.fullmatch(r"[a-z][a-z0-9]*", name):
                raise layout_cells.LayoutError(f"{where}: role '{name}' is not lower case letters and digits")
            if name in roles:
                raise layout_cells.LayoutError(f"{where}: role {name} is given twice")
            if not count.isdigit() or int(count) == 0:
                raise layout_cells.LayoutError(f"{where}: count '{count}' is not a positive number")
            if tie != "-" and not tie.isdigit():
                raise layout_cells.LayoutError(f"{where}: tie '{tie}' is neither an index nor '-'")
            if master not in pins:
                raise layout_cells.LayoutError(f"{where}: master {master} is in no LEF")
            roles[name] = Role(name, master, int(count), None if tie == "-" else int(tie))

    # Tie role and references
    if TIE_ROLE not in roles or roles[TIE_ROLE].tie is not None:
        raise layout_cells.LayoutError(f"{path}: no role '{TIE_ROLE}' with '-' in its tie column")
    ties = roles[TIE_ROLE]
    if len(output_pins(pins[ties.master])) != 1 or input_pins(pins[ties.master]):
        raise layout_cells.LayoutError(f"{path}: tie master {ties.master} must have one output and no input")
    for role in roles.values():
        if role.name == TIE_ROLE:
            continue
        if role.tie is None or role.tie >= ties.count:
            raise layout_cells.LayoutError(f"{path}: role {role.name} names no tie cell of the "
                                           f"{ties.count} in the cluster")
    return roles


def signal_pins(macro_pins):
    return {name: pin for name, pin in macro_pins.items() if pin["use"] not in ("POWER", "GROUND")}


def output_pins(macro_pins):
    return sorted(name for name, pin in signal_pins(macro_pins).items() if pin["direction"] == "OUTPUT")


def input_pins(macro_pins):
    # A signal pin without a stated direction is taken as an input, so it must be tied.
    return sorted(name for name, pin in signal_pins(macro_pins).items() if pin["direction"] != "OUTPUT")


# ----------------------------------------------------------------------------
# DEF header and nets
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.components = layout_cells.read_components(path, masters, placed=True)
        self.units = None
        self.die = None
        self.nets = {}
        spares = {component.name for component in self.components
                  if component.name.startswith(SPARE_PREFIX)}
        self.read_header_and_nets(spares)

    def read_header_and_nets(self, spares):
        """Units, die area and the nets that touch a spare, read line by line."""
        declared = None
        count = 0
        state = "outside"
        net = None
        group = None
        die_words = None
        with open(self.path) as handle:
            for line in handle:
                if state == "outside":
                    stripped = line.lstrip()
                    if die_words is not None:
                        die_words += stripped.split()
                        if ";" in die_words:
                            self.die = die_area(self.path, die_words)
                            die_words = None
                    elif stripped.startswith("UNITS DISTANCE MICRONS"):
                        words = stripped.split()
                        if len(words) < 4 or not words[3].isdigit() or int(words[3]) == 0:
                            raise layout_cells.LayoutError(f"{self.path}: cannot read '{stripped.strip()}'")
                        self.units = int(words[3])
                    elif stripped.startswith("DIEAREA"):
                        die_words = stripped.split()
                        if ";" in die_words:
                            self.die = die_area(self.path, die_words)
                            die_words = None
                    elif stripped.startswith("NETS"):
                        words = stripped.split()
                        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                            raise layout_cells.LayoutError(f"{self.path}: cannot read '{stripped.strip()}'")
                        declared = int(words[1])
                        state = "idle"
                    continue

                # Routing of the current net is skipped up to its semicolon
                if state == "route":
                    if ";" not in line:
                        continue
                    line = line[line.index(";") + 1:]
                    self.keep(net, spares)
                    count += 1
                    state = "idle"

                for word in line.split():
                    if state == "idle":
                        if word == "-":
                            net = [None, []]
                            state = "name"
                        elif word == "END":
                            state = "end"
                        else:
                            raise layout_cells.LayoutError(f"{self.path}: unexpected '{word}' in NETS")
                    elif state == "name":
                        net[0] = word
                        state = "connections"
                    elif state == "connections":
                        if word == "(":
                            group = []
                            state = "group"
                        elif word == ";":
                            self.keep(net, spares)
                            count += 1
                            state = "idle"
                        elif word.startswith("+"):
                            state = "route"
                        else:
                            raise layout_cells.LayoutError(
                                f"{self.path}: unexpected '{word}' in net {net[0]}")
                    elif state == "group":
                        if word == ")":
                            if len(group) < 2:
                                raise layout_cells.LayoutError(
                                    f"{self.path}: cannot read a connection of net {net[0]}")
                            if group[0] == "*":
                                raise layout_cells.LayoutError(
                                    f"{self.path}: net {net[0]} connects every '{group[1]}' pin, "
                                    "which this check does not resolve")
                            net[1].append((group[0], group[1]))
                            state = "connections"
                        else:
                            group.append(word)
                    elif state == "route":
                        if word == ";":
                            self.keep(net, spares)
                            count += 1
                            state = "idle"
                    elif state == "end":
                        if word != "NETS":
                            raise layout_cells.LayoutError(f"{self.path}: unexpected 'END {word}' in NETS")
                        state = "done"
                    elif state == "done":
                        break
                if state == "done":
                    break

        # Sections that must have been read
        if self.units is None:
            raise layout_cells.LayoutError(f"{self.path} has no UNITS DISTANCE MICRONS")
        if self.die is None:
            raise layout_cells.LayoutError(f"{self.path} has no complete DIEAREA")
        if declared is None:
            raise layout_cells.LayoutError(f"{self.path} has no NETS section")
        if state != "done":
            raise layout_cells.LayoutError(f"{self.path}: NETS section ends early, in net {net and net[0]}")
        if count != declared:
            raise layout_cells.LayoutError(f"{self.path}: {count} nets read, {declared} declared")

    def keep(self, net, spares):
        name, connections = net
        if name.startswith(SPARE_PREFIX) or any(instance in spares for instance, _ in connections):
            self.nets[name] = connections

    def centre(self, component):
        """Centre of a placed component in um."""
        if component.origin is None:
            raise layout_cells.LayoutError(f"{self.path}: {component.name} is not placed")
        if component.orient not in ORIENTS:
            raise layout_cells.LayoutError(
                f"{self.path}: {component.name} has orientation {component.orient}")
        width, height = component.width, component.height
        if component.orient in SWAPPED_ORIENTS:
            width, height = height, width
        x, y = component.origin
        return x / self.units + width / 2.0, y / self.units + height / 2.0


def die_area(path, words):
    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
    if len(numbers) < 4 or len(numbers) % 2:
        raise layout_cells.LayoutError(f"{path}: cannot read DIEAREA")
    return (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))


# ----------------------------------------------------------------------------
# Judgement of one level
# ----------------------------------------------------------------------------

class Cluster:
    def __init__(self, name):
        self.name = name
        self.members = {}
        self.centres = []
        self.problems = []

    def add_centre(self, point):
        self.centres.append(point)

    def summarize(self):
        sums = [x + y for x, y in self.centres]
        differences = [x - y for x, y in self.centres]
        self.bounds = (min(sums), max(sums), min(differences), max(differences))
        xs = [x for x, _ in self.centres]
        ys = [y for _, y in self.centres]
        self.middle = ((min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0)

    def reach(self, point):
        """Manhattan distance from the point to the farthest cell of the cluster."""
        low_sum, high_sum, low_difference, high_difference = self.bounds
        total = point[0] + point[1]
        difference = point[0] - point[1]
        return max(total - low_sum, high_sum - total,
                   difference - low_difference, high_difference - difference)


def sort_clusters(layout, roles, drop):
    """Spares grouped by cluster, and the spare names that fit no role."""
    pattern = re.compile(r"^spare_(c\d+r\d+(?:x\d+)?)_(" + "|".join(roles) + r")_(\d+)$")
    clusters = {}
    strays = []
    for component in layout.components:
        if not component.name.startswith(SPARE_PREFIX):
            continue
        match = pattern.match(component.name)
        if not match:
            strays.append(component.name)
            continue
        name, role, index = match.group(1), match.group(2), int(match.group(3))
        if name == drop:
            continue
        cluster = clusters.setdefault(name, Cluster(name))
        cluster.members[(role, index)] = component
        cluster.add_centre(layout.centre(component))
    return clusters, strays


def judge_completeness(cluster, roles):
    for role in roles.values():
        present = sorted(index for member_role, index in cluster.members if member_role == role.name)
        missing = sorted(set(range(role.count)) - set(present))
        extra = [index for index in present if index >= role.count]
        if missing:
            cluster.problems.append(f"{role.name} {', '.join(map(str, missing))} missing")
        if extra:
            cluster.problems.append(f"{role.name} {', '.join(map(str, extra))} beyond its count")
        for index in present:
            component = cluster.members[(role.name, index)]
            if component.master != role.master:
                cluster.problems.append(f"{component.name} is {component.master}, not {role.master}")


def pin_nets(layout, dropped):
    """Nets of every spare pin, with the dropped cluster's pins taken off."""
    nets = {}
    connections = {}
    for name, members in layout.nets.items():
        kept = [(instance, pin) for instance, pin in members
                if not (dropped and instance.startswith(dropped))]
        connections[name] = kept
        for instance, pin in kept:
            if instance.startswith(SPARE_PREFIX):
                nets.setdefault((instance, pin), []).append(name)
    return nets, connections


def judge_ties(clusters, roles, pins, layout, dropped):
    """Problems of the spare inputs, the spare outputs and the tie nets."""
    on_net, connections = pin_nets(layout, dropped)
    inputs = [0, []]
    outputs = [0, []]
    tie_nets = [0, []]
    tie_role = roles[TIE_ROLE]
    used_ties = {role.tie for role in roles.values() if role.tie is not None}

    for cluster in clusters.values():
        driven = {}
        inputs_of = {}

        # Tie nets
        for index in range(tie_role.count):
            tie = cluster.members.get((TIE_ROLE, index))
            if tie is None:
                continue
            outputs_of_tie = output_pins(pins.get(tie.master, {}))
            if len(outputs_of_tie) != 1:
                tie_nets[0] += 1
                tie_nets[1].append(f"{tie.name} is {tie.master}, which has no single output")
                continue
            output = outputs_of_tie[0]
            nets = on_net.get((tie.name, output), [])
            if index not in used_ties and not nets:
                continue
            tie_nets[0] += 1
            if len(nets) != 1:
                tie_nets[1].append(f"{tie.name}/{output} is on {len(nets)} nets")
                continue
            driven[index] = nets[0]
            if nets[0] != f"{SPARE_PREFIX}{cluster.name}_{TIE_NET}_{index}":
                tie_nets[1].append(f"{tie.name} drives {nets[0]}, not {SPARE_PREFIX}{cluster.name}_{TIE_NET}_{index}")

        # Inputs on their tie nets
        for (role_name, _), component in sorted(cluster.members.items()):
            macro_pins = pins.get(component.master, {})
            inputs_of[component.name] = set(input_pins(macro_pins))
            if role_name == TIE_ROLE:
                continue
            expected = f"{SPARE_PREFIX}{cluster.name}_{TIE_ROLE}_{roles[role_name].tie}"
            for pin in input_pins(macro_pins):
                inputs[0] += 1
                nets = on_net.get((component.name, pin), [])
                if not nets:
                    inputs[1].append(f"{component.name}/{pin} is not connected")
                elif len(nets) > 1:
                    inputs[1].append(f"{component.name}/{pin} is on {len(nets)} nets")
                elif nets[0] != driven.get(roles[role_name].tie):
                    inputs[1].append(f"{component.name}/{pin} is on {nets[0]}, not the net of {expected}")

            # Outputs left open
            for pin in output_pins(macro_pins):
                outputs[0] += 1
                for net in on_net.get((component.name, pin), []):
                    others = [member for member in connections[net] if member != (component.name, pin)]
                    if others:
                        shown = ", ".join(map("/".join, others[:3])) + (", ..." if len(others) > 3 else "")
                        outputs[1].append(f"{component.name}/{pin} shares {net} with {shown}")

        # Nothing else on a tie net
        for index, net in driven.items():
            tie = cluster.members[(TIE_ROLE, index)]
            for instance, pin in connections[net]:
                if instance == tie.name:
                    continue
                if pin not in inputs_of.get(instance, ()):
                    holder = f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
                    tie_nets[1].append(f"{net} also holds {holder}")
    return inputs, outputs, tie_nets


def ring(column, row, size):
    """Buckets at Chebyshev distance size from (column, row)."""
    if size == 0:
        return [(column, row)]
    keys = []
    for step in range(-size, size + 1):
        keys += [(column + step, row - size), (column + step, row + size)]
    for step in range(-size + 1, size):
        keys += [(column - size, row + step), (column + size, row + step)]
    return keys


def coverage(layout, clusters, radius):
    """Worst reach, cells checked, uncovered cells in DEF order, and the
    clusters that are the only one in reach of some cell."""
    grid = {}
    for cluster in clusters:
        key = (math.floor(cluster.middle[0] / radius), math.floor(cluster.middle[1] / radius))
        grid.setdefault(key, []).append(cluster)
    columns = [column for column, _ in grid] or [0]
    rows = [row for _, row in grid] or [0]
    low_column, high_column, low_row, high_row = min(columns), max(columns), min(rows), max(rows)

    worst = 0.0
    checked = 0
    uncovered = []
    sole = set()
    for component in layout.components:
        if component.kind != "cell" or component.name.startswith(SPARE_PREFIX):
            continue
        checked += 1
        point = layout.centre(component)
        column, row = math.floor(point[0] / radius), math.floor(point[1] / radius)
        extent = max(column - low_column, high_column - column, row - low_row, high_row - row)

        # A cluster in reach has its middle in a neighbouring bucket. One in
        # ring k is at least (k - 1) times the radius away, so the search for
        # the nearest cluster of an uncovered cell stops there.
        best = math.inf
        covering = []
        for size in range(extent + 1):
            if size > 1 and best <= (size - 1) * radius:
                break
            for key in ring(column, row, size):
                for cluster in grid.get(key, ()):
                    reach = cluster.reach(point)
                    best = min(best, reach)
                    if reach <= radius + 1e-9:
                        covering.append(cluster.name)
        if len(covering) == 1:
            sole.add(covering[0])
        if not covering:
            uncovered.append((component, point, best))
        worst = max(worst, best)
    return worst, checked, uncovered, sole


def judge(level, layout, roles, pins, radius, drop=None):
    """Results of one level, and whether its coverage item passed."""
    results = Results("spare_distance")
    dropped = f"{SPARE_PREFIX}{drop}_" if drop else None
    try:
        clusters, strays = sort_clusters(layout, roles, drop)
    except layout_cells.LayoutError as error:
        results.error(str(error))
        return results, None
    if drop:
        dropped_count = sum(1 for component in layout.components if component.name.startswith(dropped))
        if not dropped_count:
            results.error(f"{level}: no cluster {drop} to drop")
            return results, None
        results.note(f"{level}: judged without cluster {drop} ({dropped_count} cells)")

    # Clusters found
    spare_count = sum(len(cluster.members) for cluster in clusters.values())
    results.check(f"{level}/clusters", bool(clusters), f"{len(clusters)} clusters, {spare_count} spare cells",
                  ">= 1")

    # Complete clusters
    for cluster in clusters.values():
        judge_completeness(cluster, roles)
        cluster.summarize()
    complete = [cluster for cluster in clusters.values() if not cluster.problems]
    problems = [f"{name}: {problem}" for name, cluster in sorted(clusters.items())
                for problem in cluster.problems]
    problems += [f"{name}: name fits no role of the cluster" for name in strays]
    if clusters or strays:
        results.check(f"{level}/complete", not problems and bool(clusters),
                      f"{len(complete)} of {len(clusters)} clusters complete, {len(strays)} stray spares",
                      "every cluster", problems[:LISTED])

    # Ties and open outputs
    if clusters:
        inputs, outputs, tie_nets = judge_ties(clusters, roles, pins, layout, dropped)
        for item, (count, faults), text, limit in (
                ("inputs_tied", inputs, "input pins", "every input on its tie net"),
                ("outputs_open", outputs, "output pins", "no other pin"),
                ("tie_nets", tie_nets, "tie nets", "tie cell and own spare inputs only")):
            if count == 0:
                results.error(f"{level}: no {text} of spares to judge")
                continue
            results.check(f"{level}/{item}", not faults, f"{len(faults)} faults on {count} {text}", limit,
                          faults[:LISTED])

    # Reach of every cell
    try:
        worst, checked, uncovered, _ = coverage(layout, complete, radius)
    except layout_cells.LayoutError as error:
        results.error(str(error))
        return results, None
    if checked == 0:
        results.error(f"{level}: no standard cell to judge")
        return results, None
    detail = [f"{component.name} ({component.master}) at ({point[0]:.2f}, {point[1]:.2f}) um, "
              + (f"nearest complete cluster {reach:.1f} um" if complete else "no complete cluster")
              for component, point, reach in uncovered[:LISTED]]
    if len(uncovered) > LISTED:
        detail.append(f"and {len(uncovered) - LISTED} more")
    reach = f"worst {worst:.1f} um" if complete else "no complete cluster"
    covered = results.check(f"{level}/distance", not uncovered,
                            f"{reach}, {len(uncovered)} of {checked} cells uncovered",
                            f"<= {radius:g} um", detail)
    share = 100.0 * spare_count / (checked + spare_count)
    results.note(f"{level}: {len(clusters)} clusters, {spare_count} spare cells, {checked} cells checked, "
                 f"spares {share:.2f} % of cells")
    return results, covered


def central_cluster(layout, roles, radius):
    """The complete cluster nearest the middle of the die, among those that
    are the only one in reach of some cell where there are such."""
    clusters, _ = sort_clusters(layout, roles, None)
    complete = []
    for cluster in clusters.values():
        judge_completeness(cluster, roles)
        if not cluster.problems:
            cluster.summarize()
            complete.append(cluster)
    sole = coverage(layout, complete, radius)[3]
    candidates = [cluster for cluster in complete if cluster.name in sole] or complete
    x0, y0, x1, y1 = (value / layout.units for value in layout.die)
    middle = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    best = min(candidates, default=None,
               key=lambda cluster: abs(cluster.middle[0] - middle[0]) + abs(cluster.middle[1] - middle[1]))
    return best and best.name


def self_test(level, layout, roles, pins, radius):
    """Coverage must pass on the level and miss without its central cluster."""
    drop = central_cluster(layout, roles, radius)
    if drop is None:
        print("self-test FAILED: the level holds no complete cluster to drop")
        return 1
    print(f"self-test: {level} as it is")
    good, good_covered = judge(level, layout, roles, pins, radius)
    good.finish()
    print(f"self-test: {level} without cluster {drop}, the nearest to the middle that alone covers a cell")
    bad, bad_covered = judge(level, layout, roles, pins, radius, drop)
    bad.finish()
    if not good_covered:
        print("self-test FAILED: the coverage of the level as it is did not pass")
        return 1
    if bad_covered is not False:
        print(f"self-test FAILED: the coverage did not miss without cluster {drop}")
        return 1
    print(f"self-test passed: the coverage failed without cluster {drop}, as it must")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", required=True, metavar="FILE")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cluster", required=True, metavar="FILE")
    parser.add_argument("--level", required=True, metavar="NAME")
    parser.add_argument("--radius", type=float, default=RADIUS_UM, metavar="UM")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--drop-cluster", metavar="NAME",
                        help="judge the level without this cluster, for example c3r1")
    choice.add_argument("--self-test", action="store_true",
                        help="expect a miss without a cluster near the middle of the die")
    arguments = parser.parse_args()

    try:
        masters = layout_cells.read_lef_masters(arguments.lef)
        pins = layout_cells.read_lef_pins(arguments.lef)
        roles = read_cluster(arguments.cluster, pins)
        layout = Layout(arguments.definition, masters)
    except (layout_cells.LayoutError, OSError, ValueError, IndexError) as error:
        results = Results("spare_distance")
        results.error(f"{arguments.level}: {error}")
        return results.finish()

    if arguments.self_test:
        return self_test(arguments.level, layout, roles, pins, arguments.radius)
    results, _ = judge(arguments.level, layout, roles, pins, arguments.radius, arguments.drop_cluster)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
