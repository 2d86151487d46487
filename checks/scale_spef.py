#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : parasitics with every capacitance scaled
# ============================================================================
"""A copy of a SPEF file with every capacitance scaled."""

import argparse
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    arguments = parser.parse_args()

    section = None
    nets = 0
    capacitances = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    words[2] = f"{float(words[2]) * arguments.factor:g}"
                    line = " ".join(words) + "\n"
                    nets += 1
            elif section == "*CAP" and words and re.fullmatch(NUMBER, words[-1]):
                words[-1] = f"{float(words[-1]) * arguments.factor:g}"
                line = " ".join(words) + "\n"
                capacitances += 1
            target.write(line)
    if nets == 0 or capacitances == 0:
        print(f"scale_spef: {arguments.source} holds no nets or capacitances", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets and {capacitances} capacitances scaled by "
          f"{arguments.factor:g} in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
