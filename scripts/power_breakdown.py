#!/usr/bin/env python3
"""Splits the sign-off power run's instance table into macros, registers, clock tree and logic."""
import argparse
import collections
import csv
import re
import sys

OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
MACRO_CLOCKS = {"clk", "rclk", "wclk"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    """Returns cells by instance and the loads and driver of each net."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    connections = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.strip().lstrip("\\")
        cells[name] = cell
        for pin, net in connection.findall(body):
            net = net.strip().lstrip("\\")
            if pin in OUTPUTS or (cell.startswith("fake") and pin.startswith(("rd_out", "rdata_out"))):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
                connections.append((name, pin, net))
    if not cells:
        fail(f"no cell read from {path}")
    return cells, loads, drivers, connections


def read_pin_caps(paths):
    """Input pin capacitance of every cell in the given Liberty files, in pF."""
    import gzip
    caps = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit:
            fail(f"no capacitive_load_unit in {path}")
        scale = float(unit.group(1)) * {"ff": 1e-3, "pf": 1.0}[unit.group(2).lower()]
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)", cell.group(2), re.S):
                caps[(cell.group(1), pin.group(1))] = float(pin.group(2)) * scale
    return caps


def read_wire_caps(path):
    """Wire capacitance of every net in a SPEF file, in its C_UNIT."""
    names = {}
    caps = {}
    in_map = False
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            _, key, cap = line.split()
            caps[names.get(key, key)] = float(cap)
    if not caps:
        fail(f"no net read from {path}")
    return caps


def clock_network(cells, loads, roots):
    """Walks from the clock ports to every clock pin. Returns the tree's cells, and for each
    register and macro whether a clock gate other than a controller's pulse gate stands ahead of it."""
    tree = set()
    sinks = {}
    frontier = [(net, False) for net in roots]
    seen = set()
    while frontier:
        net, gated = frontier.pop()
        if (net, gated) in seen:
            continue
        seen.add((net, gated))
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if cell.startswith(("SDF", "DFF")):
                if pin == "CLK":
                    sinks[name] = gated
                continue
            if cell.startswith("fake"):
                if pin in MACRO_CLOCKS:
                    sinks[name] = gated
                continue
            if cell.startswith("ICG"):
                if pin != "CLK":
                    continue
                tree.add(name)
                output = f"{name}/GCLK"
                frontier.append((output, gated or "u_pulse_gate" not in name))
                continue
            tree.add(name)
            frontier.append((f"{name}/Y", gated))
    return tree, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="layout/final.v of the same run")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="assumed power added to each macro")
    parser.add_argument("--groups", type=int, default=15)
    parser.add_argument("--spef", help="parasitics of the same run, for the clock nets' capacitance")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for the clock nets' pin capacitance")
    args = parser.parse_args()

    cells, loads, drivers, connections = read_netlist(args.netlist)
    # Output nets are named by their driver pin, so that the walk can follow them.
    renamed = collections.defaultdict(list)
    for net, pins in loads.items():
        driver = drivers.get(net)
        key = f"{driver[0]}/{driver[1]}" if driver else net
        renamed[key].extend(pins)
    roots = [port for port in ("core_clk", "bf_clk", "scan_clk") if port in renamed]
    if len(roots) != 3:
        fail(f"clock ports found: {roots}")
    tree, sinks = clock_network(cells, renamed, roots)
    # Spare flops keep their clock pin on a tie cell until an ECO uses them.
    registers = {name for name, cell in cells.items() if cell.startswith(("SDF", "DFF")) and not name.startswith("spare_")}
    unclocked = registers - sinks.keys()
    if unclocked:
        fail(f"{len(unclocked)} registers reached by no clock, such as {sorted(unclocked)[0]}")

    power = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power row, such as {missing[0]}")

    groups = collections.Counter()
    counts = collections.Counter()
    register_groups = collections.defaultdict(lambda: [0, 0.0, False])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith("fake"):
            group = "macros"
            total += args.macro_mw * 1e-3
        elif name.startswith("spare_"):
            group = "spares"
        elif name in registers:
            group = "registers, gated" if sinks[name] else "registers, free"
            base = re.sub(r"(\[\d+\])*(\$_\w+)?$", "", name)
            base = re.sub(r"\[\d+\]", "[]", base)
            entry = register_groups[base]
            entry[0] += 1
            entry[1] += total
            entry[2] = entry[2] or sinks[name]
        elif name in tree:
            group = "clock tree"
        elif name.startswith("hold") or cell.startswith("HB"):
            group = "hold buffers"
        elif cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        else:
            group = "logic"
        groups[group] += total
        counts[group] += 1

    total = sum(groups.values())
    print(f"{'group':<20} {'cells':>7} {'mW':>8}")
    for group in ("macros", "registers, free", "registers, gated", "clock tree", "hold buffers", "logic", "spares"):
        print(f"{group:<20} {counts[group]:>7} {groups[group] * 1e3:>8.2f}")
    print(f"{'total':<20} {sum(counts.values()):>7} {total * 1e3:>8.2f}")
    gated = sum(1 for name in registers if sinks[name])
    print(f"registers behind a clock gate: {gated} of {len(registers)} ({100.0 * gated / len(registers):.1f}%)")
    buffers = [name for name in tree if not cells[name].startswith("ICG")]
    gates = [name for name in tree if cells[name].startswith("ICG")]
    print(f"clock tree: {len(buffers)} buffers and controller cells, {len(gates)} clock gates")

    if args.spef:
        wires = read_wire_caps(args.spef)
        pin_caps = read_pin_caps(args.liberty)
        clock_nets = set(roots) | {net for net, driver in drivers.items() if driver[0] in tree}
        dangling = sorted(net for net in clock_nets if not loads.get(net))
        if dangling:
            print(f"clock nets without a load: {len(dangling)}, such as {dangling[0]}")
        clock_nets -= set(dangling)
        missing = [net for net in clock_nets if net not in wires]
        if missing:
            fail(f"{len(missing)} clock nets have no parasitics, such as {missing[0]}")
        wire = sum(wires[net] for net in clock_nets)
        pins = 0.0
        unknown = set()
        for name, pin, net in connections:
            if net in clock_nets:
                cap = pin_caps.get((cells[name], pin))
                if cap is None:
                    unknown.add(cells[name])
                else:
                    pins += cap
        if unknown:
            fail(f"no pin capacitance for {sorted(unknown)[:3]}")
        print(f"clock nets: {len(clock_nets)}, wire {wire:.2f} pF, pins {pins:.2f} pF, total {wire + pins:.2f} pF")

    print(f"\nfree-running register groups by power (top {args.groups}):")
    print(f"{'bits':>6} {'mW':>7} {'uW/bit':>7}  group")
    free = [(base, entry) for base, entry in register_groups.items() if not entry[2]]
    for base, (bits, watts, _) in sorted(free, key=lambda item: -item[1][1])[:args.groups]:
        print(f"{bits:>6} {watts * 1e3:>7.3f} {watts * 1e6 / bits:>7.2f}  {base}")

    if args.activity:
        rates = {}
        pattern = re.compile(r'::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        for line in open(args.activity):
            match = pattern.search(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
        clock = rates.get("core_clk")
        if not clock:
            fail("no activity for core_clk")
        print("\nmacro clock pins, rising edges per core_clk edge:")
        for name in sorted(name for name, cell in cells.items() if cell.startswith("fake")):
            for pin in sorted(MACRO_CLOCKS):
                rate = rates.get(f"{name}.{pin}")
                if rate is not None:
                    print(f"  {name}.{pin:<5} {rate / clock:6.3f}")


if __name__ == "__main__":
    main()
