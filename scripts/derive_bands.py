#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

BEL = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/")

# PIN ANCHORS
# Units with registers at their pins are centred at the pins instead, column and row of
# the middle of the bank (doc/floorplan.rst, Where the pins are). These choose first.
PIN_ANCHORS = {
    "link0": (2, 36), "link1": (124, 36), "link2": (2, 55), "link3": (124, 55),
    "transmitter": (2, 13), "sram0": (62, 2), "sram1": (108, 93),
}


def main():
    parser = argparse.ArgumentParser(description="Copy bands for the floorplan, centred where a placement "
                                                 "without the floorplan put each unit's protected registers.")
    parser.add_argument("placed", help="placed or routed JSON of a run without the floorplan")
    parser.add_argument("--netlist", help="synthesized netlist to size the bands from, if not the placed one")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="name of the run the placement comes from, for the file's record")
    args = parser.parse_args()

    with open(args.placed) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("derive_bands: no single top module")

    spots = collections.defaultdict(list)
    flops = collections.Counter()
    for name, cell in tops[0]["cells"].items():
        key = floorplan.protected_copy(name, cell.get("type"))
        if key is None:
            continue
        unit = floorplan.unit_of(name)
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if unit is None or not match:
            sys.exit(f"derive_bands: {name} has no unit or no placement")
        spots[unit].append((int(match.group("x")), int(match.group("y"))))
        flops[(unit, key[1])] += 1

    # A later netlist can size the bands while the placement still gives the centres.
    if args.netlist:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        modules = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
        if len(modules) != 1:
            sys.exit("derive_bands: no single top module in the netlist")
        # The copies are kept modules of their own, so the flip-flops are named by
        # walking the hierarchy, as nextpnr names them after flattening.
        definitions = netlist["modules"]
        flops = collections.Counter()

        def walk(module_name, prefix):
            for cell_name, cell in definitions[module_name].get("cells", {}).items():
                full = prefix + cell_name
                inner = definitions.get(cell["type"])
                if inner is not None and not inner.get("attributes", {}).get("blackbox"):
                    walk(cell["type"], full + ".")
                    continue
                key = floorplan.protected_copy(full, cell["type"])
                if key is None:
                    continue
                unit = floorplan.unit_of(full)
                if unit is None:
                    sys.exit(f"derive_bands: {full} has no unit")
                flops[(unit, key[1])] += 1

        top_name = next(name for name, module in definitions.items() if module.get("attributes", {}).get("top"))
        walk(top_name, "")
        if not flops:
            sys.exit("derive_bands: no protected flip-flop found in the netlist")

    # Units with the most protected flip-flops choose first. A band that would overlap
    # one already taken moves to the nearest free spot, searched outward in rows and
    # columns.
    taken = set()
    bands = {}
    order = sorted(floorplan.BOXES, key=lambda unit: (unit not in PIN_ANCHORS,
                                                      -sum(flops[(unit, part)] for part in range(3))))
    for unit in order:
        height = floorplan.STRIPE_ROWS[unit]
        largest = max(flops[(unit, part)] for part in range(3))
        width = math.ceil(largest / (floorplan.BAND_TARGET * floorplan.SLICE_SITES_PER_TILE * height))
        xs = sorted(x for x, _ in spots[unit])
        ys = sorted(y for _, y in spots[unit])
        centre_x, centre_y = PIN_ANCHORS.get(unit, (xs[len(xs) // 2], ys[len(ys) // 2]))
        rows = floorplan.slice_rows(*floorplan.DEVICE_Y)
        span = 3 * height + 2 * floorplan.BAND_GAP
        best = None
        for distance in range(0, 200):
            for dx in range(-distance, distance + 1):
                for dy in (-distance + abs(dx), distance - abs(dx)):
                    x0 = min(max(floorplan.DEVICE_X[0], centre_x - width // 2 + dx), floorplan.DEVICE_X[1] - width + 1)
                    index = min(max(0, rows.index(min(rows, key=lambda y: abs(y - centre_y))) - span // 2 + dy),
                                len(rows) - span)
                    tiles = {(x, rows[index + offset]) for x in range(x0, x0 + width) for offset in range(span)}
                    if not tiles & taken:
                        best = (x0, index)
                        break
                if best:
                    break
            if best:
                break
        if best is None:
            sys.exit(f"derive_bands: no room for the bands of {unit}")
        x0, index = best
        parts = []
        for part in range(3):
            top = index + part * (height + floorplan.BAND_GAP)
            parts.append([x0, rows[top], x0 + width - 1, rows[top + height - 1]])
        taken.update((x, rows[index + offset]) for x in range(x0, x0 + width) for offset in range(span))
        bands[unit] = parts

    with open(args.out, "w") as handle:
        json.dump({"generator": "scripts/derive_bands.py, from a placement without the floorplan",
                   "source": args.source or os.path.basename(args.placed), "bands": bands}, handle, indent=1)
    for unit in floorplan.BOXES:
        print(f"{unit:12} " + " ".join(f"({b[0]},{b[1]})-({b[2]},{b[3]})" for b in bands[unit]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
