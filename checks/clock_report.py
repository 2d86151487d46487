#!/usr/bin/env python3
# ============================================================================
# clock_report.py : insertion delay and skew on flat timing
# ============================================================================
"""Insertion delay and skew from the flat slow-corner table."""

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from results import Results  # noqa: E402
from flat_timing import TableError, read_table  # noqa: E402

# ----------------------------------------------------------------------------
# Limits (requirements, clock tree targets)
# ----------------------------------------------------------------------------

INSERTION_PS = 650.0
DIVIDED_INSERTION_PS = 765.0
SKEW_PS = 120.0
CORE_CLOCK = "clk"
DIVIDED_CLOCK = "axil_clk"
REGISTER_FILES = "fakeregfile_"

# Register file groups of a lane, by instance path inside it
MACRO_GROUPS = (
    ("tile_state_bank_0", re.compile(r"^u_state\.g_bank\[0\]\.")),
    ("tile_state_bank_1", re.compile(r"^u_state\.g_bank\[1\]\.")),
    ("word_queue", re.compile(r"^u_word_queue\.")),
)


def spread(arrivals):
    return min(arrivals), max(arrivals), statistics.fmean(arrivals)


def insertion_item(results, item, arrivals, limit):
    if not arrivals:
        results.error(f"{item}: no sinks found")
        return
    low, high, mean = spread(arrivals)
    results.check(item, high <= limit,
                  f"max {high:.1f} ps, min {low:.1f}, mean {mean:.1f} over {len(arrivals)} sinks",
                  f"max <= {limit:.0f} ps")


def skew_item(results, item, arrivals):
    if not arrivals:
        results.error(f"{item}: no sinks found")
        return
    low, high, _ = spread(arrivals)
    results.check(item, high - low <= SKEW_PS, f"{high - low:.1f} ps ({low:.1f} to {high:.1f})",
                  f"<= {SKEW_PS:.0f} ps")


def sink_kind(owner, master, pin):
    """flops, a lane's register file group, or None for a register file of no group."""
    if not master.startswith(REGISTER_FILES):
        return "flops"
    inside = pin[len(owner) + 1:] if owner != "top" else pin
    for group, pattern in MACRO_GROUPS:
        if pattern.match(inside):
            return group
    return None


def judge(results, rows, lanes):
    groups = {}
    strays = []
    for clocks, master, pin, arrival in rows.get("sink", []):
        owner = next((lane for lane in lanes if pin.startswith(lane + "/")), "top")
        kind = sink_kind(owner, master, pin)
        if kind is None:
            strays.append(pin)
            continue
        for clock in clocks.split(","):
            groups.setdefault((clock, owner, kind), []).append(float(arrival))
    if strays:
        results.error(f"{len(strays)} register file clock pins belong to no group, first {strays[0]}")

    # Insertion delay by lane, by sink group, and for the top
    kinds = ["flops"] + [group for group, _ in MACRO_GROUPS]
    core_sinks = []
    for owner in lanes + ["top"]:
        lane_sinks = []
        for kind in kinds if owner != "top" else ["flops"]:
            arrivals = groups.get((CORE_CLOCK, owner, kind), [])
            insertion_item(results, f"insertion/{owner}/{kind}", arrivals, INSERTION_PS)
            lane_sinks += arrivals
        if owner != "top":
            skew_item(results, f"skew/{owner}", lane_sinks)
        core_sinks += lane_sinks
    top_files = [key for key in groups if key[1] == "top" and key[2] != "flops"]
    if top_files:
        results.error(f"register files found in the top: {top_files}")

    divided = [arrival for (clock, _, _), arrivals in groups.items() if clock == DIVIDED_CLOCK
               for arrival in arrivals]
    insertion_item(results, f"insertion/{DIVIDED_CLOCK}", divided, DIVIDED_INSERTION_PS)
    skew_item(results, f"skew/{DIVIDED_CLOCK}", divided)
    skew_item(results, f"skew/{CORE_CLOCK}/all_lanes_and_top", core_sinks)

    # Skew at the lane ports: capture clock arrival less launch clock arrival
    ports = {}
    for lane, port, direction, launch, launch_time, capture, capture_time in rows.get("pair", []):
        key = (lane, port.split("[")[0], direction)
        if launch_time == "-" or capture_time == "-":
            ports.setdefault(key, {"skews": [], "broken": []})["broken"].append(f"{launch} -> {capture}")
            continue
        ports.setdefault(key, {"skews": [], "broken": []})["skews"].append(
            (float(capture_time) - float(launch_time), launch, capture))
    for lane in lanes:
        names = sorted(key for key in ports if key[0] == lane)
        if not names:
            results.error(f"port_skew/{lane}: no register pairs found on its ports")
        for key in names:
            item = f"port_skew/{lane}/{key[1]}"
            entry = ports[key]
            if entry["broken"]:
                results.error(f"{item}: {len(entry['broken'])} pairs without a clocked register, "
                              f"first {entry['broken'][0]}")
                continue
            worst = max(entry["skews"], key=lambda pair: abs(pair[0]))
            low = min(pair[0] for pair in entry["skews"])
            high = max(pair[0] for pair in entry["skews"])
            passed = abs(worst[0]) <= SKEW_PS
            results.check(item, passed,
                          f"{abs(worst[0]):.1f} ps ({key[2]}, {len(entry['skews'])} pairs, "
                          f"{low:.1f} to {high:.1f})", f"<= {SKEW_PS:.0f} ps",
                          detail=None if passed else [f"worst pair {worst[1]} -> {worst[2]}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="flat table of mode func at the slow corner")
    parser.add_argument("--lanes", nargs="+", required=True, help="lane instance names")
    arguments = parser.parse_args()

    results = Results("clock_report")
    try:
        rows = read_table(arguments.table, "func", "SS")
        if rows["meta"][0][2] != "1":
            raise TableError("the table was timed with ideal clocks; the clock report needs "
                             "the built clock tree")
        if "sink" not in rows or "pair" not in rows:
            raise TableError("the table holds no clock arrivals")
        judge(results, rows, arguments.lanes)
    except (TableError, ValueError, IndexError, KeyError) as error:
        results.error(str(error))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
