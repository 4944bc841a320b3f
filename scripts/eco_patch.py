#!/usr/bin/env python3
"""Functional ECO on spare cells: find the changed logic, map it onto free spares and write the edits."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, Simulator, read_liberty, verilog_expression, parse_function  # noqa: E402
from eco_logic import Points, changed_points, compact, rebuild, rectify  # noqa: E402
from eco_logic import Cone, Encoder, differ, fanout_cells, points_reached  # noqa: E402

SPARE_KINDS = {
    "INVx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L",
    "AOI21x1_ASAP7_75t_L", "OAI21x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L",
    "XOR2x1_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L",
}
CONSTANTS = {"scan_en": 0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=False, help="routed layout, for places")
    parser.add_argument("--spares", required=False, help="the spare list of the base layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--map", required=False, help="command that maps the patch: MAP OUTPUT INPUT LIBLIST DONTUSE")
    parser.add_argument("--structure", required=False,
                        help="a patch written by hand on spare cells, with the base pins that it takes over")
    parser.add_argument("--moves", required=False,
                        help="table of the base pins that the patch takes over: CELL PIN NET a line")
    parser.add_argument("--reach", type=float, default=35.0, help="farthest load of a spare x1 gate, um")
    parser.add_argument("--buffer-reach", type=float, default=60.0, help="farthest load of a spare buffer, um")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=False, help="Tcl edits for the router")
    parser.add_argument("--words", type=int, default=48)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    def log(message):
        print(f"{time.time() - start:7.1f} s  {message}", flush=True)

    library = read_liberty(args.lib)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    base_simulator = Simulator(base, args.words, CONSTANTS)
    new_simulator = Simulator(new, args.words, CONSTANTS)
    base_points = Points(base_simulator)
    new_points = Points(new_simulator)
    log(f"base {len(base.cells)} cells, new {len(new.cells)} cells")

    # CHANGED LOGIC
    only_new = sorted(set(new_points.points) - set(base_points.points), key=repr)
    registers_new = [key for key in only_new if key[0] == "D"]
    if registers_new:
        raise SystemExit(f"FAIL: registers that the base lacks: {registers_new[:5]}")
    # The comparison is kept beside the work, keyed by both netlists' content.
    digest = hashlib.sha256(open(args.base, "rb").read() + open(args.new, "rb").read()).hexdigest()
    saved = os.path.join(args.work, "changed.json")
    if os.path.exists(saved) and json.load(open(saved))["digest"] == digest:
        record = json.load(open(saved))
        changed = [tuple(key) for key in record["changed"]]
        undecided = [tuple(key) for key in record["undecided"]]
        log(f"points: comparison of these netlists read from {saved}")
    else:
        changed, undecided = changed_points(base_simulator, new_simulator, base_points, new_points, CONSTANTS, log)
        with open(saved, "w") as handle:
            json.dump({"digest": digest, "changed": changed, "undecided": undecided}, handle)
    if undecided:
        raise SystemExit(f"FAIL: {len(undecided)} points undecided, e.g. {undecided[:3]}")
    if not changed:
        raise SystemExit("FAIL: the two netlists are equal; there is nothing to change")
    registers = sorted({key[1] for key in changed if key[0] == "D"})
    log(f"changed: {len(changed)} points, registers {compress(registers)}, "
        f"enables {[key[1] for key in changed if key[0] == 'ENA']}")
    if args.structure:
        directed(args, library, base, new, new_simulator, new_points, changed, registers, log)
        return

    # The fixes are kept beside the work too, keyed by the same digest.
    saved_fixes = os.path.join(args.work, "fixes.json")
    if os.path.exists(saved_fixes) and json.load(open(saved_fixes))["digest"] == digest:
        record = json.load(open(saved_fixes))
        fixes = [(f[0], f[1], f[2], {k: tuple(v) for k, v in f[3].items()}) for f in record["fixes"]]
        opened_gates = record["opened_gates"]
        log(f"fixes: {len(fixes)} read from {saved_fixes}")
        if not record.get("compacted"):
            rectifier = rebuild(base_simulator, new_simulator, base_points, new_points, CONSTANTS, changed, fixes, log)
            fixes = compact(rectifier, fixes, log)
            with open(saved_fixes, "w") as handle:
                json.dump({"digest": digest, "fixes": fixes, "opened_gates": opened_gates, "compacted": True}, handle)
    else:
        fixes, rectifier = rectify(base_simulator, new_simulator, base_points, new_points, CONSTANTS, changed, log)
        opened_gates = rectifier.opened_gates
        fixes = compact(rectifier, fixes, log)
        with open(saved_fixes, "w") as handle:
            json.dump({"digest": digest, "fixes": fixes, "opened_gates": opened_gates, "compacted": True}, handle)

    # PATCH MODULE
    patch_file = os.path.join(args.work, "patch.v")
    ports = write_patch(patch_file, new, library, fixes)
    mapped_file = os.path.join(args.work, "patch_mapped.v")
    lib_list = os.path.join(args.work, "libraries.txt")
    dont_use = os.path.join(args.work, "dont_use.txt")
    spare_libs = [path for path in args.lib if "_LVT_" in path and "SEQ" not in path]
    with open(lib_list, "w") as handle:
        handle.write("\n".join(spare_libs) + "\n")
    with open(dont_use, "w") as handle:
        names = sorted(set(read_liberty(spare_libs)) - SPARE_KINDS)
        handle.write("\n".join(names) + "\n")
    command = args.map.split() + [mapped_file, patch_file, lib_list, dont_use]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, "map.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: mapping the patch failed, see {args.work}/map.log")
    mapped = Netlist(mapped_file, library)
    kinds = {}
    for name, (master, pins) in mapped.cells.items():
        if master not in SPARE_KINDS:
            raise SystemExit(f"FAIL: the mapped patch uses {master}, which no spare module holds")
        kinds[master] = kinds.get(master, 0) + 1
    log(f"patch: {sum(len(fix[2]) for fix in fixes)} gates of the new netlist, mapped to "
        f"{len(mapped.cells)} spare gates {kinds}")

    # SPARES
    places, spares = read_places(args.def_file, args.spares, base, fixes, ports, opened_gates)
    used = assign(mapped, spares, places, base, ports, None, log)
    report = write_edits(args.edits, mapped, used, base, ports, fixes, spares, opened_gates, places)
    report["changed_points"] = len(changed)
    report["changed_registers"] = registers
    report["new_gates"] = sum(len(fix[2]) for fix in fixes)
    report["fixes"] = [{"net": fix[0], "loads": len(base.loads.get(fix[0], []))} for fix in fixes]
    with open(os.path.join(args.work, "eco.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"spares used {report['spares_used']} {report['spares_by_type']}, farthest "
        f"{report['farthest_um']:.1f} um from the logic it joins, {len(report['touched_nets'])} nets to route")


# PATCH WRITTEN BY HAND
# The patch names the spare cells that it uses and reads base nets by name; the
# moves table (--moves) lists the base cell pins that it takes over, one
# "CELL PIN NET" a line, with '#' comments and blank lines. The stage builds the
# patched netlist in memory and refuses it unless every point that it reaches
# is a changed point, every changed point is reached, and the solver proves
# each of them equal to the patched synthesis. Each spare must lie within
# reach of the cells that it drives and of the cells that drive it.

def read_moves(path):
    """The moves table: each data line is CELL PIN NET. Any other line fails."""
    if not path:
        raise SystemExit("FAIL: a patch written by hand needs its moves table (--moves)")
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: moves table {path} is missing")
    moves = []
    name = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
    for number, line in enumerate(open(path).read().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 3 or not all(name.match(field) for field in fields):
            raise SystemExit(f"FAIL: moves table {path} line {number}: cannot parse '{line}' (CELL PIN NET)")
        moves.append(tuple(fields))
    if not moves:
        raise SystemExit(f"FAIL: moves table {path} lists no move")
    return moves


def directed(args, library, base, new, new_simulator, new_points, changed, registers, log):
    patch = Netlist(args.structure, library)
    if re.search(r"^\s*//\s*reconnect\b", open(args.structure).read(), re.M):
        raise SystemExit(f"FAIL: {args.structure} carries reconnect comments; the moves belong in the table (--moves)")
    reconnects = read_moves(args.moves)
    spares = read_spares(args.spares)
    inputs = set(patch.inputs)
    internal = set()
    for name, (master, pins) in patch.cells.items():
        for pin in library[master]["outputs"]:
            if pins.get(pin, [None])[0]:
                internal.add(pins[pin][0])
    missing = sorted(net for net in inputs if net not in base.driver)
    if missing:
        raise SystemExit(f"FAIL: the patch reads nets that the base lacks: {missing}")

    def eco_net(net):
        if net is None or net.startswith("1'b"):
            return net
        if net in inputs:
            return net
        if net in internal:
            return f"eco_{net}"
        raise SystemExit(f"FAIL: patch net {net} is neither an input nor driven in the patch")

    # PATCHED NETLIST
    eco = Netlist.__new__(Netlist)
    eco.library = library
    eco.inputs = list(base.inputs)
    eco.outputs = list(base.outputs)
    eco.aliases = dict(base.aliases)
    eco.cells = dict(base.cells)
    for name, (master, pins) in patch.cells.items():
        spare = spares.get(name)
        if spare is None or spare["master"] != master:
            raise SystemExit(f"FAIL: {name} is not a spare {master} of the base layout")
        base_master, base_pins = base.cells[name]
        merged = {pin: list(nets) for pin, nets in base_pins.items()}
        for pin, nets in pins.items():
            if nets[0] == "1'b0":
                continue                    # stays on the module's TIELO net
            merged[pin] = [eco_net(nets[0])]
        eco.cells[name] = (master, merged)
    taken = set()
    for cell, pin, net in reconnects:
        if cell not in base.cells or pin not in base.cells[cell][1]:
            raise SystemExit(f"FAIL: reconnect {cell} {pin}: no such base pin")
        if cell in spares:
            raise SystemExit(f"FAIL: reconnect {cell} {pin}: spares are connected in the patch itself")
        if (cell, pin) in taken:
            raise SystemExit(f"FAIL: reconnect {cell} {pin} twice")
        taken.add((cell, pin))
        master, pins = eco.cells[cell]
        pins = {key: list(value) for key, value in pins.items()}
        pins[pin] = [eco_net(net)]
        eco.cells[cell] = (master, pins)
    eco.index()

    # PROOF
    eco_simulator = Simulator(eco, args.words, CONSTANTS)
    eco_points = Points(eco_simulator)
    touched = {f"eco_{net}" for net in internal}
    for cell, pin, net in reconnects:
        touched.update(output_nets(eco, library, cell))
    reached_nets = set(touched)
    for net in touched:
        cells = fanout_cells(eco_simulator, net, 100000)
        for cell in cells:
            reached_nets.update(output_nets(eco, library, cell))
    reached = set(points_reached(eco_points, reached_nets))
    changed_set = set(changed)
    outside = sorted(reached - changed_set, key=repr)
    if outside:
        raise SystemExit(f"FAIL: the patch reaches {len(outside)} points that the change leaves alone, "
                         f"e.g. {outside[:4]}")
    unreached = sorted(changed_set - reached, key=repr)
    if unreached:
        raise SystemExit(f"FAIL: {len(unreached)} changed points are not reached by the patch, e.g. {unreached[:4]}")
    encoder = Encoder()
    eco_cone = Cone(encoder, eco_simulator, CONSTANTS)
    new_cone = Cone(encoder, new_simulator, CONSTANTS)
    differing, undecided = [], []
    for key in sorted(reached, key=repr):
        miter = differ(encoder, eco_cone.point(eco_points, key), new_cone.point(new_points, key))
        encoder.solver.conf_budget(200000)
        result = encoder.solver.solve_limited(assumptions=[miter])
        if result is True:
            differing.append(key)
        elif result is None:
            undecided.append(key)
    if differing or undecided:
        raise SystemExit(f"FAIL: {len(differing)} points differ from the patched synthesis, {len(undecided)} "
                         f"undecided, e.g. {(differing + undecided)[:4]}")
    log(f"proof: the patch reaches {len(reached)} points, all of them changed points, and equals the patched "
        f"synthesis on each; {len(changed_set)} changed points, none left")

    # REACH
    wanted = set(patch.cells)
    for net in inputs:
        source = base.driver.get(net)
        if source and source[0] != "PORT":
            wanted.add(source[0])
    wanted.update(cell for cell, pin, net in reconnects)
    places = read_def_places(args.def_file, wanted)
    reach = {}
    too_far = []
    for name, (master, pins) in patch.cells.items():
        here = places[name]
        out = [pins[pin][0] for pin in library[master]["outputs"]][0]
        loads = [cell for cell, pin, net in reconnects if net == out]
        loads += [other for other, (m, p) in patch.cells.items()
                  if any(n[0] == out for key, n in p.items() if key not in library[m]["outputs"])]
        drivers = []
        for pin, nets in pins.items():
            if pin in library[master]["outputs"] or nets[0] is None or nets[0].startswith("1'b"):
                continue
            if nets[0] in inputs:
                source = base.driver[nets[0]]
                if source[0] != "PORT":
                    drivers.append(source[0])
        far_load = max((distance(here, places[cell]) for cell in loads), default=0.0)
        far_driver = max((distance(here, places[cell]) for cell in drivers), default=0.0)
        reach[name] = {"master": master, "module": spares[name]["module"], "load_um": round(far_load, 1),
                       "driver_um": round(far_driver, 1)}
        limit = args.buffer_reach if master.startswith("BUF") else args.reach
        if far_load > limit:
            too_far.append(f"{name} drives a cell {far_load:.1f} um away (limit {limit:.0f})")
        if far_driver > args.reach:
            too_far.append(f"{name} is driven from {far_driver:.1f} um away (limit {args.reach:.0f})")
    if too_far:
        raise SystemExit("FAIL: " + "; ".join(too_far))
    farthest = max(max(item["load_um"], item["driver_um"]) for item in reach.values())
    by_type, by_module = {}, {}
    for name, (master, pins) in patch.cells.items():
        by_type[master] = by_type.get(master, 0) + 1
        module = spares[name]["module"]
        by_module[module] = by_module.get(module, 0) + 1
    log(f"patch: {len(patch.cells)} spare gates {by_type}, modules {by_module}, {len(reconnects)} base pins "
        f"taken over, farthest cell {farthest:.1f} um from its spare")

    # EDITS
    lines = edit_header()
    modules_one = set()
    for name, (master, pins) in sorted(patch.cells.items()):
        module = spares[name]["module"]
        for pin, nets in sorted(pins.items()):
            net = nets[0]
            if net == "1'b0":
                continue
            if net == "1'b1":
                if module not in modules_one:
                    lines.append(f"eco_connect spare_{module}_tiehi_1 H eco_{module}_one")
                    modules_one.add(module)
                target = f"eco_{module}_one"
            else:
                target = eco_net(net)
            lines.append(f"eco_connect {name} {pin} {tcl_name(target)}")
    lines.append("")
    lines.append("# Base pins taken over by the patch")
    for cell, pin, net in reconnects:
        lines.append(f"eco_connect {tcl_name(cell)} {pin} {tcl_name(eco_net(net))}")
    lines.append("")
    lines.append("set ::eco_touched [lsort -unique $::eco_touched]")
    with open(args.edits, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from " + args.structure + " and " + args.moves + "\n")
        handle.write("\n".join(lines) + "\n")
    touched_spares = sorted(set(patch.cells) | {f"spare_{module}_tiehi_1" for module in modules_one})
    report = {"structure": args.structure, "moves": args.moves, "changed_points": len(changed), "changed_registers": registers,
              "points_proved": len(reached), "spares_used": len(patch.cells), "spares_by_type": by_type,
              "spares_by_module": by_module, "farthest_um": farthest, "reach": reach,
              "reconnects": [list(item) for item in reconnects], "touched_spares": touched_spares,
              "touched_nets": sorted(touched | inputs)}
    with open(os.path.join(args.work, "eco.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"edits written to {args.edits}")


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("name"):
                continue
            name, master, x, y, orient, module = line.split()
            spares[name] = {"master": master, "x": float(x), "y": float(y), "module": module}
    return spares


def read_def_places(def_file, wanted):
    places = {}
    units = 1000
    section = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                match = pattern.match(line)
                if match and match.group(1).replace("\\", "") in wanted:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                int(match.group(4)) / units)
    lost = sorted(wanted - set(places))
    if lost:
        raise SystemExit(f"FAIL: no place in {def_file} for {lost[:5]}")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def compress(names):
    groups = {}
    for name in names:
        stem = re.sub(r"\[\d+\]$", "", name)
        groups[stem] = groups.get(stem, 0) + 1
    return ", ".join(f"{stem} ({count})" for stem, count in sorted(groups.items()))


# PATCH MODULE
# Inputs are the base nets that the patch reads (one port for each group of
# equal nets), outputs replace the mended nets.

def write_patch(path, new, library, fixes):
    ports = {"inputs": {}, "outputs": {}, "constants": set()}
    wires = {}

    def wire(net):
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    lines = []
    gates = []
    for net, root, fix_gates, leaves in fixes:
        for gate in fix_gates:
            if gate not in gates:
                gates.append(gate)
    leaves_all = {}
    for fix in fixes:
        leaves_all.update(fix[3])
    names = {}
    for leaf, description in leaves_all.items():
        if description[0] == "const":
            names[leaf] = "1'b1" if description[1] else "1'b0"
        elif description[0] == "net":
            group = tuple(description[1])
            if group not in ports["inputs"]:
                ports["inputs"][group] = f"in{len(ports['inputs'])}"
            names[leaf] = ("~" if description[2] else "") + ports["inputs"][group]
    for gate in reversed(gates):
        master, pins = new.cells[gate]
        inputs = {}
        for pin in library[master]["inputs"]:
            net = pins.get(pin, [None])[0] or "1'b0"
            if net in names and net not in [n for g in gates for n in output_nets(new, library, g)]:
                inputs[pin] = names[net]
            elif net.startswith("1'b"):
                inputs[pin] = net
            else:
                inputs[pin] = wire(net)
        for pin, function in library[master]["outputs"].items():
            output = pins.get(pin, [None])[0]
            if output:
                lines.append(f"  assign {wire(output)} = {verilog_expression(parse_function(function), inputs)};")
    operators = {"and": "{x} & {s}", "andn": "{x} & ~{s}", "or": "{x} | {s}", "orn": "{x} | ~{s}", "xor": "{x} ^ {s}"}
    for index, (net, root, fix_gates, leaves) in enumerate(fixes):
        name = f"out{index}"
        ports["outputs"][net] = name
        if root.startswith("RESUB2:"):
            _, outer, inner, first, second = root.split(":", 4)
            if (net,) not in ports["inputs"]:
                ports["inputs"][(net,)] = f"in{len(ports['inputs'])}"
            sources = []
            for term_name in (first, second):
                kind, other = term_name.split("/", 1)
                if kind == "b":
                    if (other,) not in ports["inputs"]:
                        ports["inputs"][(other,)] = f"in{len(ports['inputs'])}"
                    sources.append(ports["inputs"][(other,)])
                else:
                    sources.append(wire(other) if other in wires else names.get(other, wire(other)))
            term = "(" + operators[inner].format(x=sources[0], s=sources[1]) + ")"
            lines.append(f"  assign {name} = " + operators[outer].format(x=ports["inputs"][(net,)], s=term) + ";")
            continue
        if root.startswith("RESUB:"):
            _, operation, other = root.split(":", 2)
            group = (net,)
            if group not in ports["inputs"]:
                ports["inputs"][group] = f"in{len(ports['inputs'])}"
            source = wire(other) if other in wires else names.get(other, wire(other))
            lines.append(f"  assign {name} = " + operators[operation].format(x=ports["inputs"][group], s=source) + ";")
            continue
        source = wire(root) if root in wires else names.get(root, wire(root))
        lines.append(f"  assign {name} = {source};")
    with open(path, "w") as handle:
        handle.write("module eco_patch (" + ", ".join(list(ports["inputs"].values()) + list(ports["outputs"].values()))
                     + ");\n")
        for name in ports["inputs"].values():
            handle.write(f"  input {name};\n")
        for name in ports["outputs"].values():
            handle.write(f"  output {name};\n")
        for name in wires.values():
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    ports["input_names"] = {name: list(group) for group, name in ports["inputs"].items()}
    return ports


def output_nets(netlist, library, gate):
    master, pins = netlist.cells[gate]
    return [pins[pin][0] for pin in library[master]["outputs"] if pins.get(pin, [None])[0]]


# PLACES

def read_places(def_file, spare_file, base, fixes, ports, opened_gates):
    wanted = set()
    for group in ports["input_names"].values():
        for net in group:
            source = base.driver.get(net)
            if source and source[0] != "PORT":
                wanted.add(source[0])
            for cell, pin in base.loads.get(net, []):
                wanted.add(cell)
    for fix in fixes:
        for cell, pin in base.loads.get(fix[0], []):
            wanted.add(cell)
    wanted.update(opened_gates)
    spares = {}
    with open(spare_file) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("name"):
                continue
            name, master, x, y, orient, module = line.split()
            spares[name] = {"master": master, "x": float(x), "y": float(y), "module": module}
    places = {}
    units = 1000
    section = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                match = pattern.match(line)
                if match and match.group(1).replace("\\", "") in wanted:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    for name in wanted:
        if name not in places and name in base.cells:
            raise SystemExit(f"FAIL: {name} has no place in {def_file}")
    return places, spares


# ASSIGNMENT
# Each mapped gate takes the nearest free spare of its kind to the cells that
# it joins, in order from the patch outputs back to its inputs.

def assign(mapped, spares, places, base, ports, rectifier, log):
    free = {}
    for name, spare in spares.items():
        if spare["master"] in SPARE_KINDS:
            free.setdefault(spare["master"], []).append(name)
    anchors = {}
    output_of = {}
    for name, (master, pins) in mapped.cells.items():
        for pin in mapped.library[master]["outputs"]:
            output_of[pins[pin][0]] = name
    fixed_net_of_output = {value: key for key, value in ports["outputs"].items()}
    position = {}
    order = list(reversed(topological(mapped)))
    used = {}
    for name in order:
        master, pins = mapped.cells[name]
        points = []
        for pin, nets in pins.items():
            net = nets[0]
            if net in fixed_net_of_output:
                points += [places[cell] for cell, _ in base.loads.get(fixed_net_of_output[net], []) if cell in places]
            if net in ports["input_names"]:
                group = ports["input_names"][net]
                source = base.driver.get(group[0])
                if source and source[0] in places:
                    points.append(places[source[0]])
            for other, (other_master, other_pins) in mapped.cells.items():
                if other in position and any(n[0] == net for n in other_pins.values()):
                    points.append(position[other])
        if not points:
            points = list(position.values()) or [(0.0, 0.0)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        candidates = free.get(master, [])
        if not candidates:
            raise SystemExit(f"FAIL: no free {master} spare left")
        best = min(candidates, key=lambda spare: (abs(spares[spare]["x"] - x) + abs(spares[spare]["y"] - y), spare))
        candidates.remove(best)
        used[name] = best
        position[name] = (spares[best]["x"], spares[best]["y"])
        anchors[name] = (x, y)
    return {"spares": used, "anchors": anchors}


def topological(mapped):
    drivers = {}
    for name, (master, pins) in mapped.cells.items():
        for pin in mapped.library[master]["outputs"]:
            drivers[pins[pin][0]] = name
    order = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        master, pins = mapped.cells[name]
        for pin in mapped.library[master]["inputs"]:
            net = pins.get(pin, [None])[0]
            if net in drivers:
                visit(drivers[net])
        order.append(name)

    for name in sorted(mapped.cells):
        visit(name)
    return order


# EDITS

def edit_header():
    """The edit procedures that both kinds of patch use."""
    return ["set block [ord::get_db_block]", "",
             "proc eco_net {name} {",
             "    set net [$::block findNet $name]",
             "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $::block $name] }",
             "    return $net",
             "}", "",
             "# Spares and their tie nets are under dont_touch: it is lifted for the edit",
             "# and set again after it.",
             "proc eco_connect {instance pin net} {",
             "    set inst [$::block findInst $instance]",
             "    set kept [$inst isDoNotTouch]",
             "    $inst setDoNotTouch 0",
             "    set term [$inst findITerm $pin]",
             "    set old [$term getNet]",
             "    if {$old ne \"NULL\"} {",
             "        set old_kept [$old isDoNotTouch]",
             "        $old setDoNotTouch 0",
             "        lappend ::eco_touched [$old getName]",
             "        $term disconnect",
             "        $old setDoNotTouch $old_kept",
             "    }",
             "    set target [eco_net $net]",
             "    set target_kept [$target isDoNotTouch]",
             "    $target setDoNotTouch 0",
             "    $term connect $target",
             "    $target setDoNotTouch $target_kept",
             "    $inst setDoNotTouch $kept",
             "    lappend ::eco_touched $net",
             "}", "", "set ::eco_touched {}", ""]


def write_edits(path, mapped, used, base, ports, fixes, spares, opened_gates, places):
    spare_of = used["spares"]
    touched = set()
    lines = edit_header()
    internal = {}
    input_choice = {}
    farthest = 0.0
    for name, (master, pins) in sorted(mapped.cells.items()):
        spare = spare_of[name]
        anchor = used["anchors"][name]
        farthest = max(farthest, abs(spares[spare]["x"] - anchor[0]) + abs(spares[spare]["y"] - anchor[1]))
        for pin, nets in pins.items():
            net = nets[0]
            if net in ports["input_names"]:
                group = ports["input_names"][net]
                target = nearest_net(group, base, spares[spare])
                input_choice[net] = target
            elif net in [value for value in ports["outputs"].values()]:
                target = f"eco_{net}"
            elif net and net.startswith("1'b"):
                module = spares[spare]["module"]
                target = f"spare_{module}_tielo" if net == "1'b0" else f"eco_{module}_one"
                if net == "1'b1":
                    lines.append(f"eco_connect spare_{module}_tiehi_1 H eco_{module}_one")
            else:
                target = internal.setdefault(net, f"eco_n{len(internal)}")
            lines.append(f"eco_connect {spare} {pin} {tcl_name(target)}")
    lines.append("")
    lines.append("# Loads of each mended net move to the patch output")
    for net, output in ports["outputs"].items():
        for cell, pin in sorted(base.loads.get(net, [])):
            lines.append(f"eco_connect {tcl_name(cell)} {pin} eco_{output}")
    lines.append("")
    lines.append("# Clock gates whose registers now load every cycle")
    for gate in opened_gates:
        x, y = places[gate]
        module = min({spare["module"]: spare for spare in spares.values()}.items(),
                     key=lambda item: abs(item[1]["x"] - x) + abs(item[1]["y"] - y))[0]
        lines.append(f"eco_connect spare_{module}_tiehi_1 H eco_{module}_one")
        lines.append(f"eco_connect {tcl_name(gate)} ENA eco_{module}_one")
    lines.append("")
    lines.append("set ::eco_touched [lsort -unique $::eco_touched]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    by_type = {}
    for name, spare in spare_of.items():
        master = spares[spare]["master"]
        by_type[master] = by_type.get(master, 0) + 1
    touched = sorted(set(internal.values()) | {f"eco_{o}" for o in ports["outputs"].values()}
                     | set(input_choice.values()) | set(ports["outputs"]))
    touched_spares = sorted(set(spare_of.values()) | set(re.findall(r"^eco_connect (spare_\S+) ", "\n".join(lines), re.M)))
    return {"spares_used": len(spare_of), "spares_by_type": by_type, "farthest_um": farthest,
            "touched_spares": touched_spares,
            "spare_cells": spare_of, "touched_nets": touched}


def nearest_net(group, base, spare):
    return group[0] if len(group) == 1 else sorted(group)[0]


def tcl_name(name):
    return "{" + name + "}"


if __name__ == "__main__":
    main()
