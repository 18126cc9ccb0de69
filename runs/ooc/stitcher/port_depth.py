#!/usr/bin/env python3
import argparse
import json
import sys

# Cells that pass a signal within the cycle, with the pins it enters and leaves by. A
# carry chain counts as one level however long it is, so CIN adds no level.
COMBINATIONAL = {
    "LUT4": (["A", "B", "C", "D"], ["Z"]),
    "CCU2C": (["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"], ["S0", "S1", "COUT"]),
    "PFUMX": (["ALUT", "BLUT", "C0"], ["Z"]),
    "L6MUX21": (["D0", "D1", "SD"], ["Z"]),
    "TRELLIS_DPR16X4": (["RAD[0]", "RAD[1]", "RAD[2]", "RAD[3]"], ["DO[0]", "DO[1]", "DO[2]", "DO[3]"]),
}
CARRY = {"CCU2C": ("CIN", ["S0", "S1", "COUT"])}


def fail(message):
    print(f"port_depth: {message}", file=sys.stderr)
    sys.exit(2)


def cell_type(kind):
    # Yosys names a parameterised library cell $paramod$<hash>\TYPE.
    return kind.rsplit("\\", 1)[-1]


def is_blackbox(module):
    value = str(module.get("attributes", {}).get("blackbox", "0"))
    return value.strip("0") != ""


def flatten(modules, top):
    """Inline every submodule that is not a library cell, kept hierarchy included."""
    counter = [10 ** 9]
    parent = {}
    cells = {}

    # Two ports of one submodule on one net join their nets in the parent.
    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    def expand(name, prefix, bitmap):
        for cell_name, cell in modules[name]["cells"].items():
            if cell["type"] == "$scopeinfo":
                continue
            connections = {}
            for pin, bits in cell["connections"].items():
                mapped = []
                for bit in bits:
                    if not isinstance(bit, str) and bit not in bitmap:
                        counter[0] += 1
                        bitmap[bit] = counter[0]
                    mapped.append(bit if isinstance(bit, str) else bitmap[bit])
                connections[pin] = mapped
            kind = cell["type"]
            if kind in modules and not is_blackbox(modules[kind]):
                inner = {}
                for port, info in modules[kind]["ports"].items():
                    for inner_bit, outer_bit in zip(info["bits"], connections.get(port, [])):
                        if isinstance(inner_bit, str) or isinstance(outer_bit, str):
                            continue
                        if inner_bit in inner:
                            union(inner[inner_bit], outer_bit)
                        else:
                            inner[inner_bit] = outer_bit
                expand(kind, prefix + cell_name + ".", inner)
            else:
                directions = cell.get("port_directions")
                if directions is None:
                    fail(f"cell {prefix}{cell_name} of type {kind} has no port directions")
                cells[prefix + cell_name] = {"type": cell_type(kind), "connections": connections,
                                             "directions": directions}

    ports = modules[top]["ports"]
    identity = {bit: bit for info in ports.values() for bit in info["bits"] if not isinstance(bit, str)}
    expand(top, "", identity)
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [b if isinstance(b, str) else find(b) for b in bits]
    ports = {name: (info["direction"], [find(b) for b in info["bits"] if not isinstance(b, str)])
             for name, info in ports.items()}
    return ports, cells


def pin_bits(cell, label):
    name, _, rest = label.partition("[")
    bits = cell["connections"].get(name, [])
    index = int(rest[:-1]) if rest else 0
    return [] if index >= len(bits) or isinstance(bits[index], str) else [bits[index]]


def main():
    parser = argparse.ArgumentParser(description="LUT levels at the ports of a synth_ecp5 netlist")
    parser.add_argument("netlist", help="Yosys JSON after synth_ecp5")
    parser.add_argument("top", help="top module")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    ports, cells = flatten(modules, args.top)
    if not any(cell["type"] == "LUT4" for cell in cells.values()):
        fail(f"{args.netlist} holds no LUT4, so it is not a mapped netlist")

    loads = {}
    sources = set()
    for name, cell in cells.items():
        outputs = COMBINATIONAL.get(cell["type"], ([], []))[1]
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                if cell["directions"].get(pin) == "output":
                    if label not in outputs and cell["type"] not in ("CCU2C", "PFUMX", "L6MUX21"):
                        sources.add(bit)
                else:
                    loads.setdefault(bit, []).append((name, label))

    # LEVELS
    # The most LUT levels from the start bits to every bit they reach in the cycle.
    def reach(starts):
        level = {bit: 0 for bit in starts}
        frontier = list(starts)
        while frontier:
            following = []
            for bit in frontier:
                for name, label in loads.get(bit, []):
                    cell = cells[name]
                    kind = cell["type"]
                    if kind in COMBINATIONAL and label in COMBINATIONAL[kind][0]:
                        step, outputs = 1, COMBINATIONAL[kind][1]
                    elif kind in CARRY and label == CARRY[kind][0]:
                        step, outputs = 0, CARRY[kind][1]
                    else:
                        continue
                    for output in outputs:
                        for target in pin_bits(cell, output):
                            if level[bit] + step > level.get(target, -1):
                                level[target] = level[bit] + step
                                following.append(target)
            frontier = following
        return level

    def into_registers(level):
        deepest = -1
        for bit, value in level.items():
            for name, label in loads.get(bit, []):
                kind = cells[name]["type"]
                passing = (kind in COMBINATIONAL and label in COMBINATIONAL[kind][0]) or \
                          (kind in CARRY and label == CARRY[kind][0])
                if not passing:
                    deepest = max(deepest, value)
        return deepest

    from_registers = reach(sorted(sources))
    output_of = {}
    for name, (direction, bits) in ports.items():
        if direction == "output":
            for bit in bits:
                output_of.setdefault(bit, []).append(name)

    # REPORT
    # -1 means that no path exists.
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "input":
            level = reach(bits)
            through = {}
            for bit, value in level.items():
                for port in output_of.get(bit, []):
                    through[port] = max(through.get(port, -1), value)
            text = ", ".join(f"{port} ({through[port]})" for port in sorted(through))
            print(f"in  {name:24s} to registers {into_registers(level):3d}   to outputs: {text}")
        else:
            depth = max([from_registers.get(bit, -1) for bit in bits] or [-1])
            print(f"out {name:24s} from registers {depth:3d}")


if __name__ == "__main__":
    main()
