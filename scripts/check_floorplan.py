#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan, scan and spare targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS
CORE_UM = {"prbx": (326.484, 204.120), "prbx96": (336.906, 208.440)}    # fixed outline of each design
MARGIN_UM = 2.160
MAX_UTILIZATION = 0.58      # cells of the scan netlist and macros over the core
ASPECT = 1.6                # core width over height
ASPECT_TOLERANCE = 0.05
HALO_UM = 2.0               # no cell this close to a macro
CHANNEL_UM = 16.0           # between the two halves of a layer
CHANNEL_TOLERANCE_UM = 1.0
CHAINS = 16
TOP_LAYER = 7               # signals and pins end on M7
WEST = ("fh_", "rsp_")
EAST = ("iq_", "bw_")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
SPARE_REACH_UM = 30.0       # every logic cell this close to a spare module
SPARE_SHARE = 0.01          # spare cells, ties left out, against the other standard cells
SPARE = re.compile(r"^spare_(m\d+)_")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# DEF ORIENTATIONS
# half 0 of each layer has its pins on its east edge, half 1 on its west edge
PINS_EAST = {"S", "FN"}     # R180, MY
PINS_WEST = {"N", "FS"}     # R0, MX


class Layout:
    def __init__(self, path, sizes):
        self.units = 1000
        self.die = None
        self.components = {}     # name: master, x, y, orient (um)
        self.status = {}         # name: PLACED, FIXED, ...
        self.pins = {}           # name: x, y, layer
        self.nets = {}           # name: [(instance or PIN, pin)]
        self.special_layers = set()
        self.sizes = sizes
        self.read(path)

    def read(self, path):
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: {path} does not exist")
        section = None
        statement = []
        for line in open(path):
            line = line.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    self.die = [n / self.units for n in numbers[:4]]
                elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\b", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "SPECIALNETS":
                self.special_layers.update(re.findall(r"\b(M\d+)\b", line))
                continue
            statement.append(line)
            if not line.endswith(";"):
                continue
            getattr(self, "read_" + section.lower())(" ".join(statement))
            statement = []
        if self.die is None or not self.components:
            raise SystemExit(f"FAIL: {path} has no die or no components")

    def read_components(self, text):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            self.status[name] = status
        else:
            name, master = text.split()[1:3]
            self.components[name] = (master, None, None, None)

    def read_pins(self, text):
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if "+ SPECIAL" in text:
            self.special_layers.update(re.findall(r"\+ LAYER (\S+)", text))
            return
        if not layer or not place:
            raise SystemExit(f"FAIL: pin {name} is not placed")
        self.pins[name] = (int(place.group(1)) / self.units, int(place.group(2)) / self.units, layer.group(1))

    def read_nets(self, text):
        name = text.split()[1]
        # the routed wires follow the first option
        self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x, y, x + width, y + height


def read_sizes(platform):
    sizes = {}
    folder = os.path.join(platform, "lef")
    for file in os.listdir(folder):
        if not file.endswith(".lef"):
            continue
        master = None
        for line in open(os.path.join(folder, file)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_directions(platform):
    """Signal pins of every standard cell master with their direction."""
    pins = defaultdict(dict)
    folder = os.path.join(platform, "lef")
    for file in os.listdir(folder):
        if not file.endswith(".lef"):
            continue
        master = pin = None
        for line in open(os.path.join(folder, file)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[master].pop(pin, None)
                pin = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return pins


def setting(flow, name, design):
    """A setting of floorplan.tcl, from the design's own branch of its switch where it has one."""
    text = open(os.path.join(flow, "floorplan.tcl")).read()
    branch = re.search(r"^switch \$design \{\n.*?^    " + design + r" \{\n(.*?)^    \}$", text, re.M | re.S)
    match = branch and re.search(r"^\s+set " + name + r" (\S+)$", branch.group(1), re.M)
    match = match or re.search(r"^set " + name + r" (\S+)$", text, re.M)
    if not match:
        raise SystemExit(f"FAIL: flow/floorplan.tcl sets no {name} for {design}")
    return float(match.group(1))


def core_box(layout):
    rows = [layout.box(name) for name, (master, *_rest) in layout.components.items()
            if master.startswith("TAPCELL")]
    if not rows:
        raise SystemExit("FAIL: no tap cells, so no core outline")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))


def macros(layout):
    return {name: item for name, item in layout.components.items()
            if item[0].startswith("fake")}


def check_outline(layout, floorplan, flow, design, faults):
    core_um = CORE_UM[design]
    for name, target in (("core_width", core_um[0]), ("core_height", core_um[1]), ("margin", MARGIN_UM),
                         ("max_utilization", MAX_UTILIZATION), ("halo", HALO_UM), ("channel", CHANNEL_UM)):
        value = setting(flow, name, design)
        if abs(value - target) > 1e-6:
            faults.append(f"flow setting {name} is {value}, the target {target}")
    lx, ly, ux, uy = core_box(floorplan)
    area = (ux - lx) * (uy - ly)
    used = sum(w * h for master, *_rest in floorplan.components.values()
               if not master.startswith("TAPCELL")
               for w, h in [floorplan.sizes[master]])
    # Spares are added after global placement, so they come from the placed layout.
    spares = sum(w * h for name, (master, *_rest) in layout.components.items()
                 if SPARE.match(name) and name not in floorplan.components
                 for w, h in [layout.sizes[master]])
    utilization = (used + spares) / area
    aspect = (ux - lx) / (uy - ly)
    print(f"core {ux - lx:.2f} x {uy - ly:.2f} um, utilization {utilization:.3f} with {spares:.1f} um2 of spares, "
          f"aspect {aspect:.3f}")
    if utilization > MAX_UTILIZATION:
        faults.append(f"floorplan utilization {utilization:.3f}, at most {MAX_UTILIZATION}")
    if abs(ux - lx - core_um[0]) > 1e-3 or abs(uy - ly - core_um[1]) > 1e-3:
        faults.append(f"core {ux - lx:.3f} x {uy - ly:.3f} um, fixed at {core_um[0]} x {core_um[1]}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"core aspect {aspect:.3f}, target {ASPECT}")
    return lx, ly, ux, uy


def check_keepouts(layout, faults):
    blocks = [layout.box(name) for name in macros(layout)]
    near = 0
    for name, (master, x, *_rest) in layout.components.items():
        if master.startswith("fake") or x is None:
            continue
        cx0, cy0, cx1, cy1 = layout.box(name)
        for mx0, my0, mx1, my1 in blocks:
            if (cx0 < mx1 + HALO_UM - 1e-3 and cx1 > mx0 - HALO_UM + 1e-3 and
                    cy0 < my1 + HALO_UM - 1e-3 and cy1 > my0 - HALO_UM + 1e-3):
                near += 1
                if near <= 5:
                    faults.append(f"cell {name} lies inside a macro keep-out")
    if near > 5:
        faults.append(f"{near} cells lie inside macro keep-outs in all")


def check_macros(layout, core, faults):
    lx, ly, ux, uy = core
    found = macros(layout)
    halves = defaultdict(dict)
    for name, (master, x, y, orient) in found.items():
        match = re.search(r"g_layer\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]", name)
        if match:
            halves[int(match.group(1))][int(match.group(2))] = name
    if sorted(halves) != [0, 1, 2, 3] or any(sorted(h) != [0, 1] for h in halves.values()):
        faults.append("the eight layer buffers were not all found")
        return
    for layer, pair in sorted(halves.items()):
        left, right = layout.box(pair[0]), layout.box(pair[1])
        orients = (found[pair[0]][3], found[pair[1]][3])
        if orients[0] not in PINS_EAST or orients[1] not in PINS_WEST or left[0] > right[0]:
            faults.append(f"layer {layer} halves do not face each other ({orients[0]}, {orients[1]})")
        channel = right[0] - left[2]
        if abs(channel - CHANNEL_UM) > CHANNEL_TOLERANCE_UM:
            faults.append(f"layer {layer} channel is {channel:.2f} um")
        north = layer < 2
        for box in (left, right):
            if north and abs(box[3] - uy) > 1e-3:
                faults.append(f"layer {layer} is not flush with the north core edge")
            if not north and abs(box[1] - ly) > 1e-3:
                faults.append(f"layer {layer} is not flush with the south core edge")
    weights = [name for name in found if "u_weights" in name]
    if len(weights) != 1 or abs(layout.box(weights[0])[3] - uy) > 1e-3:
        faults.append("the weight table does not stand in the north row")


def check_pins(layout, faults):
    dx0, dy0, dx1, dy1 = layout.die
    south_pairs = sorted(layout.box(name) for name in macros(layout)
                         if re.search(r"g_layer\\?\[[23]\\?\]", name))
    gap = (south_pairs[1][2], south_pairs[2][0]) if len(south_pairs) == 4 else (dx0, dx1)
    for name, (x, y, layer) in layout.pins.items():
        if name.startswith(WEST):
            side = abs(x - dx0) < 1.0
        elif name.startswith(EAST):
            side = abs(x - dx1) < 1.0
        else:
            side = abs(y - dy0) < 1.0
        if not side:
            faults.append(f"pin {name} is on the wrong side ({x:.2f}, {y:.2f})")
        if name in ("core_clk", "scan_clk") and not gap[0] < x < gap[1]:
            faults.append(f"pin {name} is not between the south pairs")
        if name == "bf_clk" and x < south_pairs[-1][2]:
            faults.append("pin bf_clk is not at the south-east corner")
        if int(layer.lstrip("M")) > TOP_LAYER:
            faults.append(f"pin {name} is on {layer}")


def check_layers(layout, flow, faults):
    for layer in layout.special_layers:
        if int(layer.lstrip("M")) > TOP_LAYER:
            faults.append(f"supply wires on {layer}")
    for file in sorted(os.listdir(flow)):
        if not file.endswith(".tcl"):
            continue
        for low, high in re.findall(r"set_routing_layers -signal M(\d)-M(\d)", open(os.path.join(flow, file)).read()):
            if int(high) > TOP_LAYER or int(low) < 1:
                faults.append(f"{file} routes signals on M{low} to M{high}")


def scan_readers(layout, readers, net_of, net):
    """Scan inputs and scan output ports that a net reaches through buffers."""
    flops, ends, nets, visited = [], [], [net], set()
    while nets:
        net = nets.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in readers[net]:
            if instance == "PIN" and pin.replace("\\", "").startswith("scan_out"):
                ends.append(pin)
            elif pin == "SI":
                flops.append(instance)
            elif pin != "Y" and BUFFERS.match(layout.components.get(instance, ("",))[0]):
                following = net_of.get((instance, "Y"))
                if following:
                    nets.append(following)
    return flops, ends


def check_chains(layout, chains_file, faults):
    if not os.path.exists(chains_file):
        raise SystemExit(f"FAIL: {chains_file} does not exist")
    listed = defaultdict(list)
    clocks = {}
    first_stages = set()
    for number, line in enumerate(open(chains_file)):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            continue
        if len(fields) != 5:
            raise SystemExit(f"FAIL: {chains_file}:{number + 1} is not chain, position, clock, first stage, instance")
        chain, _position, clock, first, instance = fields
        instance = instance.replace("\\", "")
        listed[int(chain)].append(instance)
        clocks[instance] = clock
        if first == "1":
            first_stages.add(instance)
    drivers = {}
    readers = defaultdict(list)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            master = layout.components.get(instance, ("",))[0]
            if instance != "PIN" and (pin in ("QN", "Y", "Q")):
                drivers[net] = (instance, master)
            readers[net].append((instance, pin))
    net_of = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            net_of[pin] = net
    scan_flops = {name for name, (master, *_rest) in layout.components.items()
                  if master.startswith("SDFH") and not SPARE.match(name)}
    on_chains = set()
    lengths = defaultdict(list)
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]")) or net_of.get(("PIN", f"scan_in\\[{chain}\\]"))
        order = []
        seen = set()
        while net is not None:
            flops, ends = scan_readers(layout, readers, net_of, net)
            flops = [name for name in flops if name not in seen]
            if ends:
                if ends[0].replace("\\", "") != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {ends[0]}")
                break
            if len(flops) != 1:
                faults.append(f"chain {chain} breaks after {len(order)} flops")
                break
            order.append(flops[0])
            seen.add(flops[0])
            net = net_of.get((flops[0], "QN"))
        if not order:
            faults.append(f"chain {chain} has no flops")
            continue
        names = [re.sub(r"\\", "", name) for name in order]
        if names != [re.sub(r"\\", "", name) for name in listed[chain]]:
            faults.append(f"chain {chain} in the layout differs from its list")
        domains = {clocks.get(name) for name in names}
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {chain} holds flops of {sorted(map(str, domains))}")
        if names[-1] in first_stages:
            faults.append(f"chain {chain} ends on a synchronizer's first stage")
        lengths[domains.pop()].append(len(order))
        on_chains.update(order)

    # The controllers' own clock gates keep their test enable tied low, since
    # scan_en must never open them.
    for name, (master, *_rest) in layout.components.items():
        if not re.match(r"^u_\w+_occ\.", name.replace("\\", "")) or not master.startswith("ICG"):
            continue
        net = net_of.get((name, "SE"))
        ties = [instance for instance, pin in layout.nets.get(net, [])
                if pin == "L" and layout.components.get(instance, ("",))[0].startswith("TIELO")]
        if not ties:
            faults.append(f"controller gate {name} has its test enable on {net}, not tied low")
    missed = scan_flops - on_chains
    if missed:
        faults.append(f"{len(missed)} scan flops are on no chain, such as {sorted(missed)[0]}")
    for clock, counts in sorted(lengths.items(), key=lambda item: str(item[0])):
        print(f"chains on {clock}: {len(counts)}, {min(counts)} to {max(counts)} flops")
        if max(counts) - min(counts) > 1:
            faults.append(f"chains on {clock} are not balanced ({min(counts)} to {max(counts)})")


def spare_modules(layout):
    modules = defaultdict(list)
    for name, (master, x, y, _orient) in layout.components.items():
        match = SPARE.match(name)
        if match and x is not None:
            modules[match.group(1)].append((x, y))
    return modules


def check_spare_reach(layout, faults):
    """Every logic cell within reach of a spare module, from its origin to the nearest spare's."""
    modules = spare_modules(layout)
    logic = [(name, x, y) for name, (master, x, y, _orient) in layout.components.items()
             if x is not None and not master.startswith(PHYSICAL + ("fake",)) and not SPARE.match(name)]
    spares = sum(len(origins) for origins in modules.values())
    ties = sum(1 for name, (master, *_rest) in layout.components.items()
               if SPARE.match(name) and master.startswith(("TIELO", "TIEHI")))
    print(f"spares: {len(modules)} modules, {spares} cells, {len(logic)} other standard cells")
    if not modules:
        faults.append("the layout holds no spare module")
        return
    if spares - ties < SPARE_SHARE * len(logic):
        faults.append(f"{spares - ties} spare cells, fewer than {100 * SPARE_SHARE:.0f}% of {len(logic)} standard cells")

    # Modules by square of the reach, with their bounding boxes.
    boxes = {}
    buckets = defaultdict(list)
    for module, origins in modules.items():
        xs = [x for x, _ in origins]
        ys = [y for _, y in origins]
        boxes[module] = (min(xs), min(ys), max(xs), max(ys))
        for column in range(int(min(xs) // SPARE_REACH_UM), int(max(xs) // SPARE_REACH_UM) + 1):
            for row in range(int(min(ys) // SPARE_REACH_UM), int(max(ys) // SPARE_REACH_UM) + 1):
                buckets[column, row].append(module)

    def nearest(x, y, candidates, bound):
        best = None
        for module in candidates:
            lx, ly, ux, uy = boxes[module]
            if max(lx - x, 0, x - ux) + max(ly - y, 0, y - uy) > (bound if best is None else min(best, bound)):
                continue
            for sx, sy in modules[module]:
                distance = abs(sx - x) + abs(sy - y)
                if best is None or distance < best:
                    best = distance
        return best

    far = []
    worst = (0.0, None)
    for name, x, y in logic:
        column, row = int(x // SPARE_REACH_UM), int(y // SPARE_REACH_UM)
        candidates = {module for dx in (-1, 0, 1) for dy in (-1, 0, 1) for module in buckets.get((column + dx, row + dy), [])}
        distance = nearest(x, y, candidates, SPARE_REACH_UM)
        if distance is None or distance > SPARE_REACH_UM:
            distance = min(abs(sx - x) + abs(sy - y) for origins in modules.values() for sx, sy in origins)
            far.append((distance, name))
        elif distance > worst[0]:
            worst = (distance, name)
    for distance, name in sorted(far, reverse=True)[:5]:
        faults.append(f"cell {name} lies {distance:.1f} um from the nearest spare module, beyond {SPARE_REACH_UM:.0f} um")
    if len(far) > 5:
        faults.append(f"{len(far)} cells lie beyond {SPARE_REACH_UM:.0f} um of every spare module in all")
    if not far and worst[1]:
        print(f"farthest logic cell from a spare: {worst[1]}, {worst[0]:.1f} um")


def read_spare_list(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: {path} does not exist")
    spares = {}
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != ["name", "master", "x", "y", "orientation", "module"]:
                raise SystemExit(f"FAIL: {path}:{number} is not the header name, master, x, y, orientation, module")
            continue
        if len(fields) != len(header):
            raise SystemExit(f"FAIL: {path}:{number} has {len(fields)} fields")
        name, master, x, y, orient, module = fields
        spares[name] = (master, float(x), float(y), orient, module)
    if not spares:
        raise SystemExit(f"FAIL: {path} lists no spare")
    return spares


def check_spares(layout, spares_file, platform, faults, used=()):
    """Spares where the list puts them, inputs on their module's tie net and outputs open.

    Spares that an ECO connected keep their place and master, and their pins are not judged."""
    listed = read_spare_list(spares_file)
    directions = read_pin_directions(platform)
    net_of = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            net_of[pin] = net
    ties = {}
    for name, (master, _x, _y, _orient, module) in listed.items():
        if master.startswith("TIELO"):
            ties[module] = net_of.get((name, "L"))

    for name, (master, x, y, orient, module) in sorted(listed.items()):
        if name not in layout.components:
            faults.append(f"spare {name} is missing")
            continue
        found, fx, fy, forient = layout.components[name]
        if found != master:
            faults.append(f"spare {name} is {found}, listed as {master}")
        if fx is None or abs(fx - x) > 1e-3 or abs(fy - y) > 1e-3 or forient != orient:
            where = f"({fx:.3f}, {fy:.3f}) {forient}" if fx is not None else "unplaced"
            faults.append(f"spare {name} stands at {where}, listed at ({x:.3f}, {y:.3f}) {orient}")
        elif layout.status.get(name) != "FIXED":
            faults.append(f"spare {name} is {layout.status.get(name)}, not fixed")
        tie = ties.get(module)
        if tie is None:
            faults.append(f"spare {name}: module {module} has no tie net")
            continue
        if name in used:
            continue
        for pin, direction in sorted(directions.get(found, {}).items()):
            net = net_of.get((name, pin))
            if direction == "INPUT" and net != tie:
                faults.append(f"spare {name} input {pin} is on {net or 'no net'}, not the tie net {tie}")
            elif direction == "OUTPUT" and net is not None and not (found.startswith("TIELO") and net == tie):
                faults.append(f"spare {name} output {pin} drives {net}")

    own = {(name, pin) for name, (_m, _x, _y, _o, _module) in listed.items()
           for pin in directions.get(listed[name][0], {})}
    for module, tie in sorted(ties.items()):
        strangers = [f"{instance}/{pin}" for instance, pin in layout.nets.get(tie, [])
                     if (instance, pin) not in own and instance not in used]
        if tie is not None and strangers:
            faults.append(f"tie net {tie} of module {module} also reaches {strangers[0]}")
    unlisted = sorted(name for name in layout.components if SPARE.match(name) and name not in listed)
    if unlisted:
        faults.append(f"{len(unlisted)} spares are not in {spares_file}, such as {unlisted[0]}")
    print(f"spare list: {len(listed)} cells in {len(ties)} modules")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed or routed layout")
    parser.add_argument("--spares", required=True, help="spare list of the spares stage")
    parser.add_argument("--spares-only", action="store_true", help="check the spares alone, as on the routed layout")
    parser.add_argument("--floorplan", help="layout after the scan swap, before repair")
    parser.add_argument("--chains", help="chain list of the stitching stage")
    parser.add_argument("--flow", help="folder of the layout scripts")
    parser.add_argument("--used", help="the ECO's report, whose spares may be connected")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--design", choices=sorted(CORE_UM), default="prbx")
    options = parser.parse_args()
    if not options.spares_only and not (options.floorplan and options.chains and options.flow):
        parser.error("--floorplan, --chains and --flow are needed unless --spares-only is given")

    sizes = read_sizes(options.platform)
    layout = Layout(options.placed, sizes)
    faults = []
    if not options.spares_only:
        floorplan = Layout(options.floorplan, sizes)
        core = check_outline(layout, floorplan, options.flow, options.design, faults)
        check_keepouts(layout, faults)
        check_macros(layout, core, faults)
        check_pins(layout, faults)
        check_layers(layout, options.flow, faults)
        check_chains(layout, options.chains, faults)
    check_spare_reach(layout, faults)
    used = set()
    if options.used:
        import json
        used = set(json.load(open(options.used))["touched_spares"])
        print(f"spares connected by the ECO: {len(used)}")
    check_spares(layout, options.spares, options.platform, faults, used)
    for fault in faults:
        print("FAIL:", fault)
    if faults:
        sys.exit(1)
    print("spare targets met" if options.spares_only else "floorplan, scan and spare targets met")


if __name__ == "__main__":
    main()
