#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

FIRST_STAGE = re.compile(r"^(?P<instance>.*)\.sync_stage_TRELLIS_FF_Q(_\d+)?$")
DATA_PINS = ("DI", "M")
COMB_INPUTS = ("A", "B", "C", "D")
SDF_VALUE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"


def fail_input(message):
    print(f"check_cdc: {message}", file=sys.stderr)
    sys.exit(2)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail_input(f"cannot read {path}: {error}")


def worst(triples):
    """Largest maximum of the SDF triples, in ns."""
    values = [float(triple[2]) for triple in triples if triple[2] != ""]
    return max(values) / 1000.0 if values else None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SDF
def load_sdf(path):
    interconnect = {}
    iopath = collections.defaultdict(dict)
    setup = collections.defaultdict(dict)
    instance = None
    try:
        handle = open(path)
    except OSError as error:
        fail_input(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
            elif text.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT (\S+) (\S+) (.*)\)$", text)
                if not match:
                    fail_input(f"unparsed SDF line: {text}")
                source = unescape(match.group(1)).rsplit("/", 1)
                sink = unescape(match.group(2)).rsplit("/", 1)
                interconnect[(source[0], source[1], sink[0], sink[1])] = worst(re.findall(SDF_VALUE, match.group(3)))
            elif text.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH (\S+) (\S+) (.*)\)$", text)
                if not match:
                    fail_input(f"unparsed SDF line: {text}")
                iopath[instance][(match.group(1), match.group(2))] = worst(re.findall(SDF_VALUE, match.group(3)))
            elif text.startswith("(SETUPHOLD"):
                match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) (.*)\)$", text)
                if not match:
                    fail_input(f"unparsed SDF line: {text}")
                # nextpnr writes the setup requirement into the hold field, so take the larger.
                values = re.findall(SDF_VALUE, match.group(3))
                setup[instance][match.group(1)] = max(setup[instance].get(match.group(1), 0.0), worst(values) or 0.0)
    if not interconnect:
        fail_input(f"{path} holds no routed interconnect delays")
    return interconnect, iopath, setup


# NETLIST
class Netlist:
    def __init__(self, design):
        modules = design.get("modules", {})
        tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail_input("placed JSON has no single top module")
        self.cells = tops[0]["cells"]
        self.net_names = {}
        for name, net in tops[0]["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_names or not net.get("hide_name")):
                    self.net_names[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

    def input_bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None


def arrival(netlist, sdf, cell_name, port, depth=0):
    """Worst arrival at a cell input from a launching flip-flop or pin, with the launch clocks and LUT levels."""
    interconnect, iopath, _ = sdf
    bit = netlist.input_bit(cell_name, port)
    if bit is None or bit not in netlist.driver:
        return 0.0, {"constant"}, 0
    source, source_port = netlist.driver[bit]
    wire = interconnect.get((source, source_port, cell_name, port))
    if wire is None:
        raise KeyError(f"no routed delay from {source}/{source_port} to {cell_name}/{port}")
    kind = netlist.cells[source]["type"]
    if kind == "TRELLIS_FF":
        clock = netlist.net_names.get(netlist.input_bit(source, "CLK"), "?")
        return wire + (iopath[source].get(("CLK", "Q")) or 0.0), {clock}, 0
    if kind == "TRELLIS_COMB" and depth < 16:
        best = (0.0, set(), 0)
        clocks = set()
        for pin in COMB_INPUTS:
            if netlist.input_bit(source, pin) is None:
                continue
            time, launch, levels = arrival(netlist, sdf, source, pin, depth + 1)
            clocks |= launch
            time += iopath[source].get((pin, source_port)) or 0.0
            if time > best[0]:
                best = (time, launch, levels + 1)
        return wire + best[0], clocks or {"constant"}, best[2]
    return wire, {f"{kind} {source}"}, 0


def clock_periods(report):
    periods = {}
    for name, entry in report.get("fmax", {}).items():
        periods[name] = 1000.0 / entry["constraint"]
    return periods


def base_clock(net):
    return re.sub(r"^\$glbnet\$|\$glb_clk$", "", net)


def main():
    parser = argparse.ArgumentParser(description="Routed delay into the first stage of every synchronizer.")
    parser.add_argument("placed", help="routed JSON written by nextpnr --write")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("report", help="JSON report written by nextpnr --report")
    parser.add_argument("--out", help="table of every first stage")
    args = parser.parse_args()

    netlist = Netlist(load_json(args.placed))
    sdf = load_sdf(args.sdf)
    periods = {base_clock(name): value for name, value in clock_periods(load_json(args.report)).items()}

    rows = []
    problems = []
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF" or not FIRST_STAGE.match(name):
            continue
        data_port = next((port for port in DATA_PINS if netlist.input_bit(name, port) is not None), None)
        if data_port is None:
            problems.append(f"{name}: synchronizer stage has no data input")
            continue
        bit = netlist.input_bit(name, data_port)
        source = netlist.driver.get(bit, ("", ""))[0]
        if FIRST_STAGE.match(source) and FIRST_STAGE.match(source).group("instance") == FIRST_STAGE.match(name).group("instance"):
            continue
        clock = base_clock(netlist.net_names.get(netlist.input_bit(name, "CLK"), "?"))
        try:
            delay, launch, levels = arrival(netlist, sdf, name, data_port)
        except KeyError as error:
            problems.append(f"{name}: {error}")
            continue
        setup = sdf[2][name].get(data_port, 0.0)
        if clock not in periods:
            problems.append(f"{name}: destination clock {clock} has no constraint")
            continue
        # A Gray-coded bundle may change once per source cycle, so the skew between its
        # bits must stay inside the shorter of the two periods, not only the destination's.
        launch_periods = [periods[base_clock(c)] for c in launch if base_clock(c) in periods]
        limit = min([periods[clock]] + launch_periods) - setup
        status = "ok" if delay <= limit else "FAIL"
        if status == "FAIL":
            problems.append(f"{name}: {delay:.3f} ns into the first stage exceeds {limit:.3f} ns, the shorter"
                            f" of the {clock} and launch periods less setup")
        rows.append((status, name, ",".join(sorted(base_clock(c) for c in launch)), clock, levels, delay, limit))

    if not rows:
        problems.append("no synchronizer first stage found")
    rows.sort(key=lambda row: row[5] - row[6], reverse=True)
    lines = [f"{'status':6} {'delay ns':>8} {'limit ns':>8} {'LUTs':>4} {'from':24} {'to':12} first stage"]
    for status, name, source, clock, levels, delay, limit in rows:
        lines.append(f"{status:6} {delay:8.3f} {limit:8.3f} {levels:4} {source[:24]:24} {clock:12} {name}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines[:11]:
        print(line)
    by_clock = collections.defaultdict(list)
    for row in rows:
        by_clock[row[3]].append(row)
    for clock, stages in sorted(by_clock.items()):
        tightest = min(stages, key=lambda row: row[6] - row[5])
        print(f"{clock}: {len(stages)} first stages, least margin {tightest[6] - tightest[5]:.3f} ns"
              f" ({tightest[5]:.3f} ns of {tightest[6]:.3f} ns from {tightest[2]}),"
              f" worst delay {max(row[5] for row in stages):.3f} ns")
    print(f"{len(rows)} synchronizer first stages")
    if problems:
        for problem in problems[:40]:
            print(f"FAIL {problem}")
        return 1
    print("PASS every synchronizer first stage is reached within the shorter of its source and destination"
          " periods, less its setup time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
