#!/usr/bin/env python3
# =============================================================================
# reset_paths.py : judges the paths from the reset ports
# =============================================================================

import argparse
import re
import sys

PORTS = ("rst_n", "axil_rst_n")


def read_report(path):
    counts = {}
    bounded = []
    masked = []
    unconstrained = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "port" and fields[1] in PORTS:
                counts[fields[1]] = int(fields[2])
            elif len(fields) == 4 and fields[0] == "bounded" and fields[1] in PORTS:
                bounded.append((fields[1], fields[2], float(fields[3])))
            elif len(fields) == 3 and fields[0] == "masked" and fields[1] in PORTS:
                masked.append((fields[1], fields[2]))
            elif len(fields) == 3 and fields[0] == "unconstrained" and fields[1] in PORTS:
                unconstrained.append((fields[1], fields[2]))
            else:
                sys.exit(f"reset_paths: {path}:{number}: line not understood: {line.rstrip()}")
    missing = [port for port in PORTS if port not in counts]
    if missing:
        sys.exit(f"reset_paths: {path} has no paths section for {', '.join(missing)}")
    for port in PORTS:
        found = sum(1 for entry in bounded + masked + unconstrained if entry[0] == port)
        if found != counts[port] or found == 0:
            sys.exit(f"reset_paths: {path}: {port} lists {found} paths of {counts[port]}")
    return bounded, masked, unconstrained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--expect-unconstrained", metavar="PATTERN", action="append", default=[],
                        help="self-test: pass only if unconstrained endpoints match every pattern")
    args = parser.parse_args()

    bounded, masked, unconstrained = read_report(args.report)
    worst = min(slack for _, _, slack in bounded) if bounded else None
    for port, pin in unconstrained[:20]:
        print(f"unconstrained path from {port} to {pin}")
    bound = f"{len(bounded)} bounded (worst slack {worst:.1f} ps)" if worst is not None else "none bounded"
    print(f"reset paths: {bound}, {len(masked)} to masked outputs, {len(unconstrained)} unconstrained")

    if args.expect_unconstrained:
        for pattern in args.expect_unconstrained:
            if not any(re.search(pattern, pin) for _, pin in unconstrained):
                sys.exit(f"self-test FAILED: no unconstrained path ends at {pattern}")
        print("self-test passed: the check fails on the design whose reset stages reach the core through logic")
        return

    if unconstrained:
        sys.exit("reset paths FAILED: a path from a reset port ends at a pin that no synchroniser or "
                 "masked output explains")
    if worst < 0:
        sys.exit("reset paths FAILED: a synchroniser input misses its bound")
    print("reset paths passed")


if __name__ == "__main__":
    main()
