#!/usr/bin/env python3
# =============================================================================
# flow_gate.py : CI gate on the flow's final reports
# =============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Items of the final summary, the bound each must meet, and the pending key
ITEMS = [
    ("setup WNS SS",             "min", 0.0, "flow_setup"),
    ("setup WNS FF",             "min", 0.0, "flow_setup"),
    ("hold WNS SS",              "min", 0.0, "flow_hold"),
    ("hold WNS FF",              "min", 0.0, "flow_hold"),
    ("router violations",        "max", 0,   "flow_drc"),
]

NUMBER = re.compile(r"^(?P<name>[A-Za-z][A-Za-z ]*?)\s+(?P<value>-?\d+(?:\.\d+)?)\b")

# Lines of the final connectivity report
SUPPLY   = re.compile(r"^supply (?P<name>\S+)\s+(?P<type>power|ground)\s+(?P<state>connected|unconnected|unchecked)$")
COUNT    = re.compile(r"^(?P<name>routable nets|unrouted nets)\s+(?P<value>\d+)$")
COMPLETE = re.compile(r"^routing complete\s+(?P<value>yes|no)$")
UNROUTED = re.compile(r"^unrouted net\s+(?P<name>\S+)$")

CONNECTIVITY_REPORT = "final_connectivity.rpt"


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        match = NUMBER.match(line.strip())
        if match:
            values[match.group("name")] = float(match.group("value"))
    return values


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# -----------------------------------------------------------------------------
# Supply and signal connectivity
# -----------------------------------------------------------------------------

def fault_entries(path):
    if not path.exists():
        return 0
    return sum(1 for line in path.read_text().splitlines() if line.lower().startswith("violation type"))


# No pending entry excuses an unconnected supply or an unrouted net, so every
# miss here is a failure. Returns the names of the items that failed.
def connectivity(level, path):
    if not path.exists():
        print(f"FAIL  {level:9s} {'connectivity report':26s} missing: {path}")
        return ["connectivity report"]

    failed = []
    supplies = {}
    counts = {}
    complete = None
    unrouted = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := SUPPLY.match(line):
            supplies[match.group("name")] = (match.group("type"), match.group("state"))
        elif match := COUNT.match(line):
            counts[match.group("name")] = int(match.group("value"))
        elif match := COMPLETE.match(line):
            complete = match.group("value")
        elif match := UNROUTED.match(line):
            unrouted.append(match.group("name"))
        else:
            print(f"FAIL  {level:9s} {'connectivity report':26s} line {number} not read: {line}")
            failed.append("connectivity report")

    # Supplies, at least one of each type
    for kind in ("power", "ground"):
        if not any(supply_type == kind for supply_type, _ in supplies.values()):
            print(f"FAIL  {level:9s} {'supply ' + kind:26s} no {kind} net in {path}")
            failed.append(f"supply {kind}")
    for name, (_, state) in sorted(supplies.items()):
        item = f"supply {name}"
        if state == "connected":
            print(f"PASS  {level:9s} {item:26s} connected")
            continue
        faults = path.parent / f"final_supply_{name}.rpt"
        print(f"FAIL  {level:9s} {item:26s} {state}, {fault_entries(faults)} faults in {faults}")
        failed.append(item)

    # Signal nets
    routable = counts.get("routable nets")
    if routable is None or routable == 0:
        print(f"FAIL  {level:9s} {'routable nets':26s} {'not in ' + str(path) if routable is None else 'none'}")
        failed.append("routable nets")
    else:
        print(f"PASS  {level:9s} {'routable nets':26s} {routable}")
    count = counts.get("unrouted nets")
    if count is None:
        print(f"FAIL  {level:9s} {'unrouted nets':26s} not in {path}")
        failed.append("unrouted nets")
    elif count or unrouted:
        names = f", such as {' '.join(unrouted[:3])}" if unrouted else ""
        print(f"FAIL  {level:9s} {'unrouted nets':26s} {count}{names}")
        failed.append("unrouted nets")
    else:
        print(f"PASS  {level:9s} {'unrouted nets':26s} 0")
    if complete == "yes":
        print(f"PASS  {level:9s} {'routing complete':26s} yes")
    elif complete == "no":
        print(f"FAIL  {level:9s} {'routing complete':26s} no, the final stage's log names the open nets")
        failed.append("routing complete")
    else:
        print(f"FAIL  {level:9s} {'routing complete':26s} not in {path}")
        failed.append("routing complete")
    return failed


# -----------------------------------------------------------------------------
# Gate of one level
# -----------------------------------------------------------------------------

def gate(level, summary_path, pending):
    failures = len(connectivity(level, summary_path.parent / CONNECTIVITY_REPORT))
    if not summary_path.exists():
        print(f"FAIL  {level:9s} summary missing: {summary_path}")
        return failures + 1

    values = read_summary(summary_path)

    # The router's own check of the final database, one entry a violation
    drc_path = summary_path.parent / "final_drc.rpt"
    if drc_path.exists():
        lines = [line for line in drc_path.read_text().splitlines() if line.strip()]
        entries = [line for line in lines if line.strip().lower().startswith("violation type")]
        if lines and not entries:
            print(f"FAIL  {level:9s} {drc_path} holds lines but no violation entry it can read")
            return failures + 1
        values.setdefault("router violations", float(len(entries)))
    for name, sense, bound, key in ITEMS:
        pending_key = f"{level}_{key}"
        if name not in values:
            print(f"FAIL  {level:9s} {name:26s} not in {summary_path}")
            failures += 1
            continue
        value = values[name]
        met = value >= bound if sense == "min" else value <= bound
        if met:
            print(f"PASS  {level:9s} {name:26s} {value:g}")
        elif pending_key in pending:
            print(f"OPEN  {level:9s} {name:26s} {value:g}, listed as {pending_key}")
        else:
            print(f"FAIL  {level:9s} {name:26s} {value:g}, not listed as {pending_key}")
            failures += 1
    return failures


# A view folder links a later release's level under a 1.0 name, so the level
# is named after the link's target, in its lines and in its pending keys.
def gate_build(build, levels, pending):
    failures = 0
    for level in levels:
        folder = build / level
        name = folder.resolve().name if folder.is_symlink() else level
        failures += gate(name, folder / "reports" / "6_final_summary.txt", pending)
    return failures


# -----------------------------------------------------------------------------
# Broken copies of a routed DEF
# -----------------------------------------------------------------------------

def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start + 1, end


# First and last line of each statement of a section
def statements(lines, start, end):
    first = None
    for index in range(start, end):
        text = lines[index].strip()
        if text.startswith("- "):
            first = index
        if first is not None and text.endswith(";"):
            yield first, index
            first = None


def end_statement(line):
    return line.rstrip().rstrip(";").rstrip() + " ;\n"


# The first routed signal net with two pins or more loses its wiring
def unroute_net(lines):
    start, end = section(lines, "NETS")
    for first, last in statements(lines, start, end):
        text = " ".join(lines[first:last + 1])
        if "+ USE SIGNAL" not in text or "+ ROUTED" not in text or text.count(" ( ") < 2:
            continue
        kept = []
        wiring = False
        for index in range(first, last + 1):
            words = lines[index].split()
            if words[:2] == ["+", "ROUTED"]:
                wiring = True
            elif wiring and words[:1] != ["NEW"]:
                wiring = False
            if not wiring:
                kept.append(lines[index])
        kept[-1] = end_statement(kept[-1])
        return lines[:first] + kept + lines[last + 1:], lines[first].split()[1]
    raise ValueError("no routed signal net with two pins in the DEF")


def block_sizes(lef_files):
    sizes = {}
    blocks = set()
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return {macro: size for macro, size in sizes.items() if macro in blocks}


COMPONENT = re.compile(r"^- (?P<name>\S+) (?P<master>\S+) .*\+ (?:FIXED|PLACED) "
                       r"\( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<orient>\S+)")
SPECIAL_VIA = re.compile(r"^(?P<start>\+ ROUTED|NEW) \S+ \d+ (?:\+ SHAPE \S+ )?"
                         r"\( (?P<x>-?\d+) (?P<y>-?\d+) \) \S+\s*;?$")


# Every via of the first power net inside the first macro's outline is
# removed, which leaves that macro's supply pins on no wire of the grid
def cut_macro_supply(lines, lef_files):
    sizes = block_sizes(lef_files)
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    start, end = section(lines, "COMPONENTS")
    outline = None
    for first, last in statements(lines, start, end):
        match = COMPONENT.match(" ".join(line.strip() for line in lines[first:last + 1]))
        if match and match.group("master") in sizes:
            width, height = (round(size * units) for size in sizes[match.group("master")])
            if match.group("orient") in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(match.group("x")), int(match.group("y"))
            outline = (match.group("name"), left, bottom, left + width, bottom + height)
            break
    if outline is None:
        raise ValueError("no macro of the LEF files is placed in the DEF")
    macro, left, bottom, right, top = outline

    start, end = section(lines, "SPECIALNETS")
    for first, last in statements(lines, start, end):
        if "+ USE POWER" not in " ".join(lines[first:last + 1]):
            continue
        supply = lines[first].split()[1]
        kept = []
        removed = 0
        restart = False
        for index in range(first, last + 1):
            match = SPECIAL_VIA.match(lines[index].strip())
            if match and left <= int(match.group("x")) <= right and bottom <= int(match.group("y")) <= top:
                removed += 1
                restart = restart or match.group("start") == "+ ROUTED"
                if lines[index].rstrip().endswith(";"):
                    kept[-1] = end_statement(kept[-1])
                continue
            line = lines[index]
            if restart and line.split()[:1] == ["NEW"]:
                line = line.replace("NEW", "+ ROUTED", 1)
                restart = False
            kept.append(line)
        if removed == 0:
            raise ValueError(f"no via of {supply} lies on {macro}")
        return lines[:first] + kept + lines[last + 1:], supply, macro, removed
    raise ValueError("no power net in the DEF")


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

CLEAN_CONNECTIVITY = """\
supply VDD               power    connected
supply VSS               ground   connected
routable nets            1000
unrouted nets            0
routing complete         yes
"""


def text_case(work, name, summary, report):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "6_final_summary.txt").write_text(summary)
    (folder / CONNECTIVITY_REPORT).unlink(missing_ok=True)
    if report is not None:
        (folder / CONNECTIVITY_REPORT).write_text(report)
    return folder / "6_final_summary.txt"


# Summaries and reports written here, each with one fault or none
def text_self_test(work):
    clean = "\n".join(f"{name} {bound}" for name, _, bound, _ in ITEMS) + "\n"
    broken = clean.replace("router violations 0", "router violations 3")
    cases = [
        ("clean",       clean,                    CLEAN_CONNECTIVITY, set(),                 True),
        ("drc",         broken,                   CLEAN_CONNECTIVITY, set(),                 False),
        ("drc_listed",  broken,                   CLEAN_CONNECTIVITY, {"selftest_flow_drc"}, True),
        ("short",       "setup WNS SS 5.0\n",     CLEAN_CONNECTIVITY, set(),                 False),
        ("no_report",   clean,                    None,               set(),                 False),
        ("supply",      clean, CLEAN_CONNECTIVITY.replace("power    connected", "power    unconnected"),
                                                                      set(),                 False),
        ("unchecked",   clean, CLEAN_CONNECTIVITY.replace("ground   connected", "ground   unchecked"),
                                                                      set(),                 False),
        ("no_ground",   clean, CLEAN_CONNECTIVITY.replace("supply VSS               ground   connected\n", ""),
                                                                      set(),                 False),
        ("unrouted",    clean, CLEAN_CONNECTIVITY.replace("unrouted nets            0", "unrouted nets            2"),
                                                                      set(),                 False),
        ("open",        clean, CLEAN_CONNECTIVITY.replace("complete         yes", "complete         no"),
                                                                      set(),                 False),
        ("no_count",    clean, CLEAN_CONNECTIVITY.replace("unrouted nets            0\n", ""),
                                                                      set(),                 False),
        ("unread_line", clean, CLEAN_CONNECTIVITY + "supply VDD is fine\n",
                                                                      set(),                 False),
    ]
    results = []
    for name, summary, report, pending, passes in cases:
        print(f"-- text case {name}")
        failures = gate("selftest", text_case(work, name, summary, report), pending)
        results.append((name, (failures == 0) == passes))
    results.append(("no_summary", gate("selftest", work / "missing" / "6_final_summary.txt", set()) != 0))

    # A view folder links a level with negative setup slack, which only the
    # linked level's own pending key may excuse
    view = work / "view"
    shutil.rmtree(view, ignore_errors=True)
    view.mkdir()
    negative = clean.replace("setup WNS SS 0.0", "setup WNS SS -4.4")
    linked = text_case(view / "selftest_lp", "reports", negative, CLEAN_CONNECTIVITY).parent.parent
    (view / "selftest").symlink_to(linked.resolve())
    for name, pending, passes in [("view_setup",        set(),                      False),
                                  ("view_listed_alias", {"selftest_flow_setup"},    False),
                                  ("view_listed",       {"selftest_lp_flow_setup"}, True)]:
        print(f"-- view case {name}")
        results.append((name, (gate_build(view, ["selftest"], pending) == 0) == passes))
    return results


def run_logged(command, log, environment=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode


# The routed DEF as it is, without one net's wiring, and with one macro cut
# off its supply. Each is read into a database, the final stage runs on it
# in a folder of its own, and its connectivity report must fail exactly the
# items that the break touched. Extraction refuses the unrouted net and ends
# that stage with an error, after the report is written, so its exit status
# is not judged there.
def database_self_test(work, arguments):
    lines = Path(arguments.routed_def).read_text().splitlines(keepends=True)
    unrouted_lines, net = unroute_net(lines)
    supply_lines, supply, macro, vias = cut_macro_supply(lines, arguments.lef)
    print(f"-- database cases from {arguments.routed_def}: net {net} unrouted; "
          f"{vias} vias of {supply} removed over {macro}")
    cases = [
        ("routed",   lines,          [],                                    0),
        ("unrouted", unrouted_lines, ["unrouted nets", "routing complete"], None),
        ("supply",   supply_lines,   [f"supply {supply}"],                  0),
    ]

    # Generated here on each run: reads a case's DEF and writes its database
    work.mkdir(parents=True, exist_ok=True)
    reader = work / "read_def.tcl"
    reader.write_text("foreach lef $::env(FLOW_LEFS) { read_lef $lef }\n"
                      "read_def $::env(CASE_DEF)\n"
                      "write_db $::env(CASE_DB)\n")
    router = shlex.split(arguments.router)
    results = []
    for name, text, expected, expected_status in cases:
        folder = work / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "reports").mkdir(parents=True)
        (folder / "5_route.def").write_text("".join(text))
        environment = dict(os.environ, BUILD_DIR=str(folder),
                           CASE_DEF=str(folder / "5_route.def"), CASE_DB=str(folder / "5_route.odb"))
        if run_logged(router + [str(reader)], folder / "read_def.log", environment) != 0:
            print(f"ERROR database case {name}: the DEF was not read, see {folder / 'read_def.log'}")
            results.append((name, False))
            continue
        status = run_logged(router + [arguments.final], folder / "6_final.log", environment)
        print(f"-- database case {name}: final stage exited {status}, log {folder / '6_final.log'}")
        failed = connectivity(arguments.level, folder / "reports" / CONNECTIVITY_REPORT)
        behaved = expected_status in (None, status) and sorted(set(failed)) == sorted(expected)
        results.append((name, behaved))
    return results


def self_test(work, arguments):
    work.mkdir(parents=True, exist_ok=True)
    results = text_self_test(work)
    if arguments.routed_def:
        try:
            results += database_self_test(work / "database", arguments)
        except (OSError, ValueError, StopIteration) as error:
            print(f"ERROR database cases: {error}")
            results.append(("database", False))
    for name, behaved in results:
        print(f"{'behaved' if behaved else 'MISBEHAVED':10s} {name}")
    print(f"self-test: {sum(behaved for _, behaved in results)} of {len(results)} cases behaved")
    return 0 if all(behaved for _, behaved in results) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--levels", nargs="+", default=["plc_lane", "plc_top"])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--routed-def", help="self-test: routed DEF to break")
    parser.add_argument("--level", default="plc_lane", help="self-test: level of the routed DEF")
    parser.add_argument("--lef", nargs="+", default=[], help="self-test: LEF files of the level")
    parser.add_argument("--router", help="self-test: command that runs a flow script")
    parser.add_argument("--final", default="flow/final.tcl", help="self-test: final stage script")
    args = parser.parse_args()

    if args.self_test:
        if args.routed_def and not (args.lef and args.router):
            parser.error("--routed-def needs --lef and --router")
        return self_test(Path(args.build) / "checks" / "flow_gate", args)

    failures = gate_build(Path(args.build), args.levels, read_pending(Path(args.pending)))
    print(f"flow gate: {failures} unlisted failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
