#!/usr/bin/env python3
# =============================================================================
# scan_record.py : top chain record after the ECO's stitch
# =============================================================================
"""Write the top's chain record with the ECO's new flops inserted where the
ECO stage stitched them, from the 1.0 record and the ECO stage's report."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="chain record of the 1.0 top")
    parser.add_argument("report", help="report of the ECO stage")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    link = None
    order = []
    for line in open(args.report):
        match = re.match(r"scan: (\d+) flops between (\S+) and (\S+)$", line.strip())
        if match:
            link = (match.group(2), match.group(3))
        elif line.startswith("scan order "):
            order.append(line.split(None, 2)[2].strip())
    if link is None or not order:
        sys.exit(f"scan_record: no scan link in {args.report}")

    lines = open(args.record).read().splitlines()
    names = [line.strip() for line in lines]
    if names.count(link[0]) != 1:
        sys.exit(f"scan_record: {link[0]} is not once in {args.record}")
    position = names.index(link[0])
    if position + 1 >= len(names) or names[position + 1] != link[1]:
        sys.exit(f"scan_record: {link[0]} is not followed by {link[1]} in {args.record}")
    header = max(index for index in range(position) if lines[index].startswith("chain "))
    words = lines[header].split()
    words[2] = str(int(words[2]) + len(order))
    lines[header] = " ".join(words)
    lines[position + 1:position + 1] = [f"  {name}" for name in order]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_record: chain {words[1]} now {words[2]} flops, written to {args.output}")


if __name__ == "__main__":
    main()
