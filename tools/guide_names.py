#!/usr/bin/env python3
"""Point the equivalence guide's register table at the candidate netlist.

usage: guide_names.py LADDER NETLIST

gatesyn's --stages folder holds ladder.txt, whose register table gives for
each RTL register the instance that holds it in the synthesized netlist, as
"source<TAB>kept<TAB>instance<TAB>pin<TAB>polarity<TAB>detail". eqcheck reads
the folder as a guide only (nothing in it is believed). An ECO netlist keeps
the 1.0 synthesis's instance names, and two of its registers carry another
cell-mapping suffix than the patched RTL's synthesis gave them
(u_counters.prim_q$_DFF_P_ against $_SDFF_PP0_). A guide that names an
instance which the candidate lacks left eqcheck without an answer, so this
script renames each such instance to the one candidate instance with the
same register name (the name without its "$_..._" suffix).

LADDER is rewritten in place. The script fails when a kept register has no
instance in the candidate, or more than one with its register name, when a
table line does not parse, or when the netlist holds no instance at all.
"""

import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def register_name(instance):
    return SUFFIX.sub("", instance)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    ladder_path, netlist_path = sys.argv[1:]

    with open(netlist_path) as netlist:
        names = {m.group(1).lstrip("\\") for m in INSTANCE.finditer(netlist.read())}
    if not names:
        sys.exit(f"guide_names: no instance found in {netlist_path}")
    by_register = {}
    for name in names:
        if SUFFIX.search(name):
            by_register.setdefault(register_name(name), []).append(name)

    with open(ladder_path) as ladder:
        lines = ladder.read().split("\n")

    renamed, kept, errors = [], 0, []
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#") or line.startswith("stage\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            errors.append(f"line {number}: {len(fields)} fields, expected 6: {line}")
            continue
        source, fate, instance = fields[:3]
        if fate == "removed":
            continue
        if fate != "kept":
            errors.append(f"line {number}: unknown fate '{fate}'")
            continue
        kept += 1
        if instance in names:
            continue
        matches = by_register.get(register_name(instance), [])
        if len(matches) != 1:
            errors.append(f"line {number}: {source}: {instance} not in the candidate, "
                          f"{len(matches)} instances with its register name")
            continue
        fields[2] = matches[0]
        lines[number - 1] = "\t".join(fields)
        renamed.append(f"{instance} -> {matches[0]}")

    for error in errors:
        print(f"guide_names: {error}")
    if errors:
        sys.exit(f"guide_names: {len(errors)} register(s) not matched in {netlist_path}")
    if kept == 0:
        sys.exit(f"guide_names: no kept register in {ladder_path}")

    with open(ladder_path, "w") as ladder:
        ladder.write("\n".join(lines))
    for line in renamed:
        print(f"guide_names: renamed {line}")
    print(f"guide_names: {kept} kept registers, {len(renamed)} renamed to the candidate's instances")


if __name__ == "__main__":
    main()
