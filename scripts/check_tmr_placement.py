#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

BEL = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/")


def fail_input(message):
    print(f"check_tmr_placement: {message}", file=sys.stderr)
    sys.exit(2)


def load_cells(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail_input(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        tops = list(modules.values()) if len(modules) == 1 else []
    if not tops:
        fail_input(f"{path} has no single top module")
    return tops[0].get("cells", {})


def main():
    parser = argparse.ArgumentParser(description="Check that the three copies of every protected register "
                                                 "sit in their own bands of the floorplan.")
    parser.add_argument("placed", help="placed or routed JSON written by nextpnr --write")
    args = parser.parse_args()

    cells = load_cells(args.placed)
    problems = []
    unplaced = 0
    groups = collections.defaultdict(lambda: [[], [], []])
    for name, cell in cells.items():
        key = floorplan.protected_copy(name, cell.get("type"))
        if key is None:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if not match:
            unplaced += 1
            continue
        groups[key[0]][key[1]].append((name, int(match.group("x")), int(match.group("y"))))

    if unplaced:
        problems.append(f"{unplaced} protected flip-flops have no NEXTPNR_BEL, so the netlist is not placed")
    if not groups:
        problems.append("no protected flip-flop found")

    rows = []
    for group in sorted(groups):
        copies = groups[group]
        sample = next(name for copy in copies for name, _, _ in copy)
        unit = floorplan.unit_of(sample)
        if unit is None:
            problems.append(f"{group}: no unit box for {sample}")
            continue
        boxes = floorplan.bind_boxes(unit)
        stray = 0
        for part, copy in enumerate(copies):
            if not copy:
                problems.append(f"{group}: copy {part} has no flip-flop")
            for name, x, y in copy:
                if not floorplan.inside(boxes[part], x, y):
                    stray += 1
                    if stray <= 3:
                        problems.append(f"{group}: copy {part} flip-flop {name} at ({x},{y}) is outside "
                                        f"band {boxes[part]} of {unit}")
        if stray > 3:
            problems.append(f"{group}: {stray - 3} more flip-flops outside their bands")
        rows.append((unit, group, [len(copy) for copy in copies], stray))

    per_unit = collections.defaultdict(lambda: [0, 0, 0])
    for unit, _, counts, stray in rows:
        per_unit[unit][0] += 1
        per_unit[unit][1] += sum(counts)
        per_unit[unit][2] += stray
    print(f"{'unit':12} {'registers':>9} {'flip-flops':>10} {'misplaced':>9}")
    for unit in floorplan.BOXES:
        if unit in per_unit:
            count, flops, stray = per_unit[unit]
            print(f"{unit:12} {count:9} {flops:10} {stray:9}")
    print(f"{len(groups)} protected registers in {args.placed}")
    if problems:
        for problem in problems[:30]:
            print(f"FAIL {problem}")
        if len(problems) > 30:
            print(f"FAIL {len(problems) - 30} more problems")
        return 1
    print("PASS every copy of every protected register sits in its own band")
    return 0


if __name__ == "__main__":
    sys.exit(main())
