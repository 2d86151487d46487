#!/usr/bin/env python3
# ============================================================================
# spare_distance.py : spare roles in reach of every cell
# ============================================================================
"""Spare cells of a routed level: roles in reach, use, ties and clusters."""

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
# Clusters and their wiring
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


def holder_name(instance, pin):
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


class Wiring:
    """Spare pins, their nets and the direction of every pin on those nets."""

    def __init__(self, layout, pins, dropped):
        self.pins = pins
        self.on_net, self.connections = pin_nets(layout, dropped)
        self.masters = {component.name: component.master for component in layout.components}

    def is_load(self, instance, pin):
        if instance == "PIN":
            return True
        master = self.masters.get(instance)
        if master is None:
            raise layout_cells.LayoutError(f"net pin {instance}/{pin} names no component")
        macro_pins = self.pins.get(master, {})
        if pin not in macro_pins:
            raise layout_cells.LayoutError(f"{instance}/{pin}: {master} has no pin {pin} in the LEF")
        return macro_pins[pin]["direction"] != "OUTPUT"

    def tie_nets(self, cluster, roles):
        """Names of the cluster's tie nets, and the nets its tie cells drive."""
        nets = {f"{SPARE_PREFIX}{cluster.name}_{TIE_NET}_{index}" for index in range(roles[TIE_ROLE].count)}
        for (role_name, _), component in cluster.members.items():
            if role_name == TIE_ROLE:
                for pin in output_pins(self.pins.get(component.master, {})):
                    nets.update(self.on_net.get((component.name, pin), []))
        return nets


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

def find_used(clusters, roles, wiring, take=None):
    """Spares that an ECO has taken, by instance: role, cluster and why.

    A logic spare is used when an input is on a net other than its cluster's
    tie nets or its output drives a load. A tie cell is used when its net
    drives a load other than the inputs of its own cluster's spares."""
    used = {}
    for cluster in clusters.values():
        tie_nets = wiring.tie_nets(cluster, roles)
        own = {component.name for component in cluster.members.values()}
        for (role_name, _), component in sorted(cluster.members.items()):
            reasons = []
            if take == (cluster.name, role_name):
                reasons.append("taken out by the self-test")
            macro_pins = wiring.pins.get(component.master, {})
            for pin in input_pins(macro_pins):
                for net in wiring.on_net.get((component.name, pin), []):
                    if net not in tie_nets:
                        reasons.append(f"{pin} on {net}")
            for pin in output_pins(macro_pins):
                for net in wiring.on_net.get((component.name, pin), []):
                    for instance, other in wiring.connections[net]:
                        if (instance, other) == (component.name, pin):
                            continue
                        if role_name == TIE_ROLE and instance in own \
                                and other in input_pins(wiring.pins.get(wiring.masters[instance], {})):
                            continue
                        if wiring.is_load(instance, other):
                            reasons.append(f"{pin} drives {holder_name(instance, other)}")
            if reasons:
                used[component.name] = (role_name, cluster.name, reasons)
    return used


# ----------------------------------------------------------------------------
# Ties of the unused spares
# ----------------------------------------------------------------------------

def judge_ties(clusters, roles, wiring, used):
    """Problems of the spare inputs, the spare outputs and the tie nets, and
    the clusters with an input fault."""
    on_net, connections = wiring.on_net, wiring.connections
    inputs = [0, []]
    outputs = [0, []]
    tie_nets = [0, []]
    untied = set()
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
            outputs_of_tie = output_pins(wiring.pins.get(tie.master, {}))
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
            macro_pins = wiring.pins.get(component.master, {})
            inputs_of[component.name] = set(input_pins(macro_pins))
            if role_name == TIE_ROLE:
                continue
            expected = f"{SPARE_PREFIX}{cluster.name}_{TIE_ROLE}_{roles[role_name].tie}"
            for pin in input_pins(macro_pins):
                nets = on_net.get((component.name, pin), [])
                if component.name in used:
                    if len(nets) > 1:
                        inputs[1].append(f"{component.name}/{pin} is on {len(nets)} nets")
                        untied.add(cluster.name)
                    continue
                inputs[0] += 1
                if not nets:
                    inputs[1].append(f"{component.name}/{pin} is not connected")
                elif len(nets) > 1:
                    inputs[1].append(f"{component.name}/{pin} is on {len(nets)} nets")
                elif nets[0] != driven.get(roles[role_name].tie):
                    inputs[1].append(f"{component.name}/{pin} is on {nets[0]}, not the net of {expected}")
                else:
                    continue
                untied.add(cluster.name)

            # Outputs left open
            for pin in output_pins(macro_pins):
                nets = on_net.get((component.name, pin), [])
                if len(nets) > 1:
                    outputs[1].append(f"{component.name}/{pin} is on {len(nets)} nets")
                if component.name in used:
                    continue
                outputs[0] += 1
                for net in nets:
                    others = [member for member in connections[net] if member != (component.name, pin)]
                    if others:
                        shown = ", ".join(map("/".join, others[:3])) + (", ..." if len(others) > 3 else "")
                        outputs[1].append(f"{component.name}/{pin} shares {net} with {shown}")

        # Nothing but loads on a tie net
        for index, net in driven.items():
            tie = cluster.members[(TIE_ROLE, index)]
            for instance, pin in connections[net]:
                if instance == tie.name or pin in inputs_of.get(instance, ()):
                    continue
                if not wiring.is_load(instance, pin):
                    tie_nets[1].append(f"{net} also holds {holder_name(instance, pin)}")
    return inputs, outputs, tie_nets, untied


# ----------------------------------------------------------------------------
# Reach of complete clusters
# ----------------------------------------------------------------------------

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


def judged_cells(layout):
    """Standard cells that must have spares in reach, with their centres."""
    return [(component, layout.centre(component)) for component in layout.components
            if component.kind == "cell" and not component.name.startswith(SPARE_PREFIX)]


def coverage(cells, clusters, radius):
    """Worst reach to the farthest cell of the nearest complete cluster, and
    the cells with no complete cluster in reach, in DEF order."""
    grid = {}
    for cluster in clusters:
        key = (math.floor(cluster.middle[0] / radius), math.floor(cluster.middle[1] / radius))
        grid.setdefault(key, []).append(cluster)
    columns = [column for column, _ in grid] or [0]
    rows = [row for _, row in grid] or [0]
    low_column, high_column, low_row, high_row = min(columns), max(columns), min(rows), max(rows)

    worst = 0.0
    uncovered = []
    for component, point in cells:
        column, row = math.floor(point[0] / radius), math.floor(point[1] / radius)
        extent = max(column - low_column, high_column - column, row - low_row, high_row - row)

        # A cluster in reach has its middle in a neighbouring bucket. One in
        # ring k is at least (k - 1) times the radius away, so the search for
        # the nearest cluster of an uncovered cell stops there.
        best = math.inf
        covered = False
        for size in range(extent + 1):
            if size > 1 and best <= (size - 1) * radius:
                break
            for key in ring(column, row, size):
                for cluster in grid.get(key, ()):
                    reach = cluster.reach(point)
                    best = min(best, reach)
                    covered = covered or reach <= radius + 1e-9
        if not covered:
            uncovered.append((component, point, best))
        worst = max(worst, best)
    return worst, uncovered


# ----------------------------------------------------------------------------
# Reach of every role
# ----------------------------------------------------------------------------

class RoleReach:
    """Nearest unused spare of every role from each judged cell."""

    def __init__(self, holders, role_names, radius):
        self.role_names = role_names
        self.radius = radius
        self.grid = {name: {} for name in role_names}
        for role_name, cluster_name, point in holders:
            self.grid[role_name].setdefault(self.bucket(point), []).append((cluster_name, point))
        keys = [key for buckets in self.grid.values() for key in buckets] or [(0, 0)]
        self.limits = (min(column for column, _ in keys), max(column for column, _ in keys),
                       min(row for _, row in keys), max(row for _, row in keys))
        self.near = {}

    def bucket(self, point):
        return math.floor(point[0] / self.radius), math.floor(point[1] / self.radius)

    def neighbours(self, key):
        """Holders of each role in the 3 x 3 buckets around key, which hold
        every holder within the radius of a point in key."""
        if key not in self.near:
            column, row = key
            self.near[key] = {name: [holder for size in (0, 1) for other in ring(column, row, size)
                                     for holder in self.grid[name].get(other, ())]
                              for name in self.role_names}
        return self.near[key]

    def nearest(self, role_name, point):
        """Distance to the nearest holder of a role that has none in reach."""
        column, row = self.bucket(point)
        low_column, high_column, low_row, high_row = self.limits
        extent = max(column - low_column, high_column - column, row - low_row, high_row - row)
        best = math.inf
        for size in range(extent + 1):
            if size > 1 and best <= (size - 1) * self.radius:
                break
            for key in ring(column, row, size):
                for _, (x, y) in self.grid[role_name].get(key, ()):
                    best = min(best, abs(x - point[0]) + abs(y - point[1]))
        return best

    def judge(self, cells):
        """Worst distance, the cells with a role out of reach, and for each
        role and cluster the cells to which it alone brings the role."""
        limit = self.radius + 1e-9
        worst = 0.0
        misses = []
        sole = {}
        for component, point in cells:
            near = self.neighbours(self.bucket(point))
            missing = []
            for name in self.role_names:
                best = math.inf
                owners = set()
                for cluster_name, (x, y) in near[name]:
                    distance = abs(x - point[0]) + abs(y - point[1])
                    best = min(best, distance)
                    if distance <= limit:
                        owners.add(cluster_name)
                if not owners:
                    best = self.nearest(name, point)
                    missing.append((name, best))
                elif len(owners) == 1:
                    owner = owners.pop()
                    sole[(name, owner)] = sole.get((name, owner), 0) + 1
                worst = max(worst, best)
            if missing:
                misses.append((component, point, missing))
        return worst, misses, sole


# ----------------------------------------------------------------------------
# Judgement of one level
# ----------------------------------------------------------------------------

def listing(lines, listed):
    if listed is None or len(lines) <= listed:
        return lines
    return lines[:listed] + [f"and {len(lines) - listed} more"]


def describe(component, point):
    return f"{component.name} ({component.master}) at ({point[0]:.2f}, {point[1]:.2f}) um"


def judge(level, layout, roles, pins, radius, drop=None, take=None, listed=None):
    """Results of one level, and its outcome when the roles could be judged."""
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
    if take:
        taken = [component for (role_name, _), component in clusters.get(take[0], Cluster("")).members.items()
                 if role_name == take[1]]
        if not taken:
            results.error(f"{level}: cluster {take[0]} holds no {take[1]} to take out")
            return results, None
        results.note(f"{level}: judged with every {take[1]} of cluster {take[0]} taken as used "
                     f"({len(taken)} {'cell' if len(taken) == 1 else 'cells'})")

    # Clusters found
    spare_count = sum(len(cluster.members) for cluster in clusters.values())
    results.check(f"{level}/clusters", bool(clusters), f"{len(clusters)} clusters, {spare_count} spare cells",
                  ">= 1")

    # Cells of every cluster
    for cluster in clusters.values():
        judge_completeness(cluster, roles)
        cluster.summarize()
    problems = [f"{name}: {problem}" for name, cluster in sorted(clusters.items())
                for problem in cluster.problems]
    problems += [f"{name}: name fits no role of the cluster" for name in strays]
    if clusters or strays:
        whole = sum(1 for cluster in clusters.values() if not cluster.problems)
        results.check(f"{level}/complete", not problems and bool(clusters),
                      f"{whole} of {len(clusters)} clusters complete, {len(strays)} stray spares",
                      "every cluster", problems[:LISTED])

    # Used spares, then ties and open outputs of the others
    used = {}
    untied = set()
    try:
        wiring = Wiring(layout, pins, dropped)
        used = find_used(clusters, roles, wiring, take)
        if clusters:
            inputs, outputs, tie_nets, untied = judge_ties(clusters, roles, wiring, used)
    except layout_cells.LayoutError as error:
        results.error(f"{level}: {error}")
        return results, None
    results.note(f"{level}/used: {len(used)} spares used",
                 [f"{name}  {role_name}  {cluster_name}  ({'; '.join(reasons[:2])}"
                  + ("; ...)" if len(reasons) > 2 else ")")
                  for name, (role_name, cluster_name, reasons) in sorted(used.items())])
    if clusters:
        for item, (count, faults), text, limit in (
                ("inputs_tied", inputs, "input pins", "every input on its tie net"),
                ("outputs_open", outputs, "output pins", "no other pin"),
                ("tie_nets", tie_nets, "tie nets", "tie cell, own spare inputs and loads only")):
            if count == 0:
                results.error(f"{level}: no {text} of unused spares to judge")
                continue
            results.check(f"{level}/{item}", not faults, f"{len(faults)} faults on {count} {text}", limit,
                          faults[:LISTED])

    # Cells to judge
    try:
        cells = judged_cells(layout)
    except layout_cells.LayoutError as error:
        results.error(str(error))
        return results, None
    if not cells:
        results.error(f"{level}: no standard cell to judge")
        return results, None

    # Every role in reach
    holders = []
    for cluster in clusters.values():
        for (role_name, _), component in cluster.members.items():
            if component.name not in used and component.master == roles[role_name].master:
                holders.append((role_name, cluster.name, layout.centre(component)))
    role_names = list(roles)
    absent = [name for name in role_names if not any(holder[0] == name for holder in holders)]
    if absent:
        results.note(f"{level}: no unused spare of role {', '.join(absent)}")
    worst_role, misses, sole = RoleReach(holders, role_names, radius).judge(cells)
    detail = [describe(component, point) + ", "
              + ", ".join(f"{name} {distance:.1f} um" if distance < math.inf else f"{name} none"
                          for name, distance in missing)
              for component, point, missing in misses]
    roles_passed = results.check(f"{level}/roles", not misses,
                                 f"worst {worst_role:.1f} um, {len(misses)} of {len(cells)} cells "
                                 "beyond reach of a role", f"<= {radius:g} um", listing(detail, listed))

    # Reach of complete clusters, reported only
    complete = [cluster for cluster in clusters.values()
                if not cluster.problems and cluster.name not in untied
                and not any(component.name in used for component in cluster.members.values())]
    worst, uncovered = coverage(cells, complete, radius)
    detail = [describe(component, point) + ", "
              + (f"nearest complete cluster {reach:.1f} um" if complete else "no complete cluster")
              for component, point, reach in uncovered]
    reach = f"worst {worst:.1f} um" if complete else "no complete cluster"
    results.note(f"{level}/cluster_reach: {reach}, {len(uncovered)} of {len(cells)} cells beyond {radius:g} um "
                 f"of a complete cluster ({len(complete)} complete clusters)", listing(detail, listed or LISTED))

    share = 100.0 * spare_count / (len(cells) + spare_count)
    results.note(f"{level}: {len(clusters)} clusters, {spare_count} spare cells, {len(cells)} cells checked, "
                 f"spares {share:.2f} % of cells")
    outcome = {"passed": roles_passed, "misses": len(misses), "uncovered": len(uncovered), "sole": sole,
               "clusters": clusters}
    return results, outcome


# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------

def central(layout, clusters, names):
    """The cluster of names nearest the middle of the die."""
    x0, y0, x1, y1 = (value / layout.units for value in layout.die)
    middle = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    return min(sorted(names), default=None,
               key=lambda name: abs(clusters[name].middle[0] - middle[0])
               + abs(clusters[name].middle[1] - middle[1]))


def judge_as_it_is(level, layout, roles, pins, radius):
    print(f"self-test: {level} as it is")
    results, outcome = judge(level, layout, roles, pins, radius, listed=LISTED)
    results.finish()
    if outcome is None or not outcome["passed"]:
        print("self-test FAILED: the roles of the level as it is did not pass")
        return None
    return outcome


def self_test(level, layout, roles, pins, radius):
    """The roles must miss without the central cluster that alone brings
    some role to some cell."""
    outcome = judge_as_it_is(level, layout, roles, pins, radius)
    if outcome is None:
        return 1
    drop = central(layout, outcome["clusters"], {cluster for _, cluster in outcome["sole"]})
    if drop is None:
        print("self-test FAILED: no cluster alone brings a role to any cell, so none can be dropped")
        return 1
    print(f"self-test: {level} without cluster {drop}, the nearest to the middle that alone brings a role")
    bad, bad_outcome = judge(level, layout, roles, pins, radius, drop=drop, listed=LISTED)
    bad.finish()
    if bad_outcome is None or bad_outcome["passed"]:
        print(f"self-test FAILED: the roles did not miss without cluster {drop}")
        return 1
    print(f"self-test passed: without cluster {drop}, {bad_outcome['misses']} cells lost a role "
          f"and {bad_outcome['uncovered']} have no complete cluster in reach, so the check failed as it must")
    return 0


def self_test_roles(level, layout, roles, pins, radius):
    """The roles must miss with one role of the central cluster taken out."""
    outcome = judge_as_it_is(level, layout, roles, pins, radius)
    if outcome is None:
        return 1
    sole = outcome["sole"]
    cluster = central(layout, outcome["clusters"], {name for _, name in sole})
    if cluster is None:
        print("self-test FAILED: no cluster alone brings a role to any cell, so none can be taken out")
        return 1
    role = max((name for name in roles if (name, cluster) in sole), key=lambda name: sole[(name, cluster)])
    expected = sole[(role, cluster)]
    print(f"self-test: {level} with role {role} of cluster {cluster} taken out, which alone brings "
          f"{role} to {expected} cells")
    bad, bad_outcome = judge(level, layout, roles, pins, radius, take=(cluster, role), listed=LISTED)
    bad.finish()
    if bad_outcome is None or bad_outcome["passed"]:
        print(f"self-test FAILED: the roles did not miss without {role} of cluster {cluster}")
        return 1
    if bad_outcome["misses"] != expected:
        print(f"self-test FAILED: {bad_outcome['misses']} cells lost a role, not the {expected} "
              f"to which cluster {cluster} alone brought {role}")
        return 1
    print(f"self-test passed: without {role} of cluster {cluster}, {bad_outcome['misses']} cells lost "
          "the role, so the check failed as it must")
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
    choice.add_argument("--take-role", nargs=2, metavar=("CLUSTER", "ROLE"),
                        help="judge the level with every spare of this role in this cluster taken as used")
    choice.add_argument("--self-test", action="store_true",
                        help="expect a miss without a cluster near the middle of the die")
    choice.add_argument("--self-test-roles", action="store_true",
                        help="expect a miss without one role of a cluster near the middle of the die")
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
    if arguments.self_test_roles:
        return self_test_roles(arguments.level, layout, roles, pins, arguments.radius)
    if arguments.take_role and arguments.take_role[1] not in roles:
        results = Results("spare_distance")
        results.error(f"{arguments.level}: role {arguments.take_role[1]} is not in {arguments.cluster}")
        return results.finish()
    results, _ = judge(arguments.level, layout, roles, pins, arguments.radius, arguments.drop_cluster,
                       tuple(arguments.take_role) if arguments.take_role else None)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
