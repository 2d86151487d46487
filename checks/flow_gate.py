#!/usr/bin/env python3
# =============================================================================
# flow_gate.py : CI gate on the flow's final reports
# =============================================================================

import argparse
import re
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


def gate(level, summary_path, pending):
    if not summary_path.exists():
        print(f"FAIL  {level:9s} summary missing: {summary_path}")
        return 1

    values = read_summary(summary_path)

    # The router's own check of the final database, one entry a violation
    drc_path = summary_path.parent / "final_drc.rpt"
    if drc_path.exists():
        lines = [line for line in drc_path.read_text().splitlines() if line.strip()]
        entries = [line for line in lines if line.strip().lower().startswith("violation type")]
        if lines and not entries:
            print(f"FAIL  {level:9s} {drc_path} holds lines but no violation entry it can read")
            return 1
        values.setdefault("router violations", float(len(entries)))
    failures = 0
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


def self_test(work):
    work.mkdir(parents=True, exist_ok=True)
    clean = work / "clean.txt"
    clean.write_text("\n".join(f"{name} {bound}" for name, _, bound, _ in ITEMS) + "\n")
    broken = work / "broken.txt"
    broken.write_text(clean.read_text().replace("router violations 0", "router violations 3"))
    short = work / "short.txt"
    short.write_text("setup WNS SS 5.0\n")

    results = [
        gate("selftest", clean, set()) == 0,
        gate("selftest", broken, set()) != 0,
        gate("selftest", broken, {"selftest_flow_drc"}) == 0,
        gate("selftest", short, set()) != 0,
        gate("selftest", work / "missing.txt", set()) != 0,
    ]
    print(f"self-test: {sum(results)} of {len(results)} cases behaved")
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--levels", nargs="+", default=["plc_lane", "plc_top"])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test(Path(args.build) / "checks" / "flow_gate")

    pending = read_pending(Path(args.pending))
    failures = 0
    for level in args.levels:
        failures += gate(level, Path(args.build) / level / "reports" / "6_final_summary.txt", pending)
    print(f"flow gate: {failures} unlisted failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
