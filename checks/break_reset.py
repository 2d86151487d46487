#!/usr/bin/env python3
# ============================================================================
# break_reset.py : RTL copy with one register's reset removed
# ============================================================================
"""A copy of one RTL file with one register's reset removed."""

import argparse
import re
import sys
from pathlib import Path

RESET_BRANCH = re.compile(r"^\s*if\s*\(\s*(!\s*\w*reset_n|!\s*\w*rst_n|\w*rst)\s*\)\s*begin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", required=True, help="RTL file that holds the register")
    parser.add_argument("--register", required=True, help="register whose reset goes")
    parser.add_argument("--out", required=True, help="folder of the copy")
    arguments = parser.parse_args()

    lines = Path(arguments.file).read_text().split("\n")
    assignment = re.compile(r"^\s*" + re.escape(arguments.register) + r"\s*<=\s*[^;]+;\s*$")
    removed = []
    inside = False
    for number, line in enumerate(lines):
        if RESET_BRANCH.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            removed.append(number)
    if len(removed) != 1:
        print(f"break_reset: {len(removed)} reset assignments of {arguments.register} in "
              f"{arguments.file}; exactly one is needed", file=sys.stderr)
        return 1

    out = Path(arguments.out) / Path(arguments.file).name
    out.parent.mkdir(parents=True, exist_ok=True)
    text = lines[removed[0]].strip()
    del lines[removed[0]]
    out.write_text("\n".join(lines))
    print(f"break_reset: {out}: '{text}' removed from line {removed[0] + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
