#!/usr/bin/env python3
# ============================================================================
# metal_only.py : M1 of a metal-only ECO against its start
# ============================================================================
"""Compare the M1 wires and patches of every net and supply net in two DEF
files, and list the V1 vias (VIA12) that moved. A metal-only ECO may lay V1
vias onto the pins that it reconnects, but no M1 shape of its own, and only
on the nets that its plan changes."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from results import Results  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        raise SystemExit(f"metal_only: no {name} section")
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def statements(body):
    for match in re.finditer(r"\n\s*-\s+(\S+)\s(.*?);", body, re.S):
        yield match.group(1).replace("\\", ""), match.group(2)


def elements(route):
    """Split a net's routing into (layer, kind, geometry) tuples."""
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", route)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        rest = re.sub(r"\+\s*(?:SHAPE|STYLE)\s+\S+", "", rest).strip()
        rest = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", rest)[0].strip()
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).split()
        via = [word for word in tail if not re.fullmatch(r"-?\d+", word) and word not in ("RECT", "MASK")]
        if via:
            kind = "via " + via[-1]
        elif "RECT" in rest:
            kind = "patch"
        else:
            kind = "wire"
        yield layer, kind, rest


def net_shapes(text, layer):
    shapes = {}
    vias = {}
    for name in ("SPECIALNETS", "NETS"):
        for net, body in statements(section(text, name)):
            key = f"{name.lower()}:{net}"
            for element_layer, kind, geometry in elements(body):
                if element_layer != layer:
                    continue
                target = vias if kind.startswith("via") else shapes
                target.setdefault(key, set()).add((kind, geometry))
    return shapes, vias


def plan_nets(path):
    nets = set()
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) != 4:
            continue
        nets.update(word for word in words[2:] if word != "-")
    return nets


def compare(start, final, nets, results, layer="M1"):
    start_shapes, start_vias = net_shapes(start, layer)
    final_shapes, final_vias = net_shapes(final, layer)

    changed = sorted(key for key in set(start_shapes) | set(final_shapes)
                     if start_shapes.get(key, set()) != final_shapes.get(key, set()))
    detail = [f"{key}: {len(final_shapes.get(key, set()) - start_shapes.get(key, set()))} new, "
              f"{len(start_shapes.get(key, set()) - final_shapes.get(key, set()))} gone" for key in changed]
    count = sum(len(items) for items in final_shapes.values())
    results.check(f"{layer} wires and patches unchanged", not changed,
                  f"{len(changed)} nets changed of {len(final_shapes)} with {layer} shapes ({count} shapes)", "0",
                  detail[:20])

    moved = sorted(key for key in set(start_vias) | set(final_vias)
                   if start_vias.get(key, set()) != final_vias.get(key, set()))
    outside = [key for key in moved if key.split(":", 1)[1] not in nets]
    results.check(f"{layer} vias changed only on the plan's nets", not outside,
                  f"{len(moved)} nets with vias changed, {len(outside)} outside the plan", "0 outside",
                  [f"{key}: {len(final_vias.get(key, set()) - start_vias.get(key, set()))} new, "
                   f"{len(start_vias.get(key, set()) - final_vias.get(key, set()))} gone" for key in moved][:20])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF of the start release")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--plan", required=True, help="the ECO's plan of pin changes")
    parser.add_argument("--self-test", action="store_true",
                        help="add one M1 wire and one via to the ECO's DEF, which must fail")
    args = parser.parse_args()

    results = Results("metal_only")
    start = Path(args.start).read_text()
    final = Path(args.final).read_text()
    nets = plan_nets(args.plan)
    if not nets:
        results.error(f"{args.plan} names no net")
        return results.finish()

    if args.self_test:
        compare(start, final, nets, results)
        if results.failed or results.errors:
            print("self-test: the ECO's own DEF misses already, so the self-test proves nothing")
            return 1
        results = Results("metal_only")

        # An M1 jog on a net outside the plan, as an unplanned patch would lay
        match = re.search(r"(\n\s*-\s+(\S+)\s[^;]*?\+ ROUTED M2 \( (\d+) (\d+) \))", section(final, "NETS"))
        if not match or match.group(2).replace("\\", "") in nets:
            results.error("self-test found no routed net outside the plan")
            return results.finish()
        x, y = int(match.group(3)), int(match.group(4))
        patched = match.group(1) + f"\n      NEW M1 ( {x} {y} ) ( {x + 144} * )\n      NEW M1 ( {x} {y} ) VIA12"
        final = final.replace(match.group(1), patched, 1)
        print(f"self-test: M1 wire and VIA12 added to {match.group(2)} at ({x}, {y})")
        compare(start, final, nets, results)
        status = results.finish()
        if status == 0:
            print("self-test: the check passed a DEF with an added M1 wire")
            return 1
        print("self-test: the check failed as it must")
        return 0

    compare(start, final, nets, results)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
