#!/usr/bin/env python3
"""Clock controller pulses in a gate-level netlist: functional, shift and capture."""
import argparse
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, NetlistError, escaped, kit_models, write_variant_models  # noqa: E402
from simulation import run_simulation, SimulationError  # noqa: E402
from check_scan_shift import read_chains  # noqa: E402

SCAN_HALF_PS = 5000
CAPTURE_LOW_PS = 16000     # the protocol's minimum is 15 ns
SETTLE_PS = 5000
RELOAD_CYCLES = 2
CONTROL_FLOPS = 5
SELECT_DELAY_CELLS = 3
FUNCTIONAL_TOGGLES = 264
LEAVES = 3
PASS_THROUGH = re.compile(r"^(BUF|HB)")
CELL_MODULE = re.compile(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", re.S)
TIMING_CHECK = re.compile(r"timing check (\$\w+) failed in (\S+) at tick (\d+) \(events at (\d+) and (\d+), limit (-?\d+)\)")
SDF_CHECKS = ("SETUP", "HOLD", "SETUPHOLD")
TESTBENCH_SCOPE = "occ_pulses_tb.dut."


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class Controller:
    """One clock controller found in the flat netlist by its instance prefix.

    Three structures are known. Release 1.0 and 1.1 clock the control flops
    through the NAND mux u_control_mux, whose first synchronizer stage samples
    scan_en's fall. The later ones gate the source with u_source_gate, gate
    scan_clk with u_scan_gate and merge the two legs in u_control_merge; the
    select is sampled by the latch u_source_sync where there is one, else by
    the source gate's own latch at its enable.
    """

    def __init__(self, prefix, netlist, drivers):
        self.prefix = prefix
        cells = {name[len(prefix) + 1:]: (master, pins) for master, name, pins in netlist.instances
                 if name.startswith(prefix + ".")}
        for part in ("u_output_mux.u_output", "u_output_mux.u_pass0", "u_pulse_gate.u_cell", "u_control_select"):
            if part not in cells:
                raise NetlistError(f"{prefix} has no cell {part}")
        self.output = f"{prefix}.u_output_mux.u_output"

        # The source clock passes the pulse gate in every mode, and the gate
        # feeds the output mux.
        self.source = trace_to_port(cells["u_pulse_gate.u_cell"][1].get("CLK"), drivers)
        if self.source is None:
            raise NetlistError(f"{prefix}: the pulse gate's clock does not come from a port")
        gate = trace_to_driver(cells["u_output_mux.u_pass0"][1].get("B"), drivers)
        if gate != f"{prefix}.u_pulse_gate.u_cell":
            raise NetlistError(f"{prefix}: the output mux takes {gate or 'a port'}, not the pulse gate")
        self.flops = sorted(f"{prefix}.{name}" for name, (master, _) in cells.items()
                            if master.startswith(("DFF", "SDF")))
        self.scan_flops = {f"{prefix}.{name}" for name, (master, _) in cells.items() if master.startswith("SDF")}
        select = cells["u_control_select"][1]
        self.select_delay = [count_delay_cells(select.get(pin), drivers) for pin in ("A", "B")]
        self.select = f"{prefix}.u_control_select"
        self.root = cells["u_output_mux.u_output"][1].get("Y")
        self.leaves = []

        # CONTROL CLOCK STRUCTURE
        old = "u_control_mux.u_output" in cells
        new = "u_source_sync" in cells or "u_control_merge" in cells
        if old == new:
            raise NetlistError(f"{prefix} has {'both' if old else 'neither'} u_control_mux and gated legs")
        self.sampled_pin = "D"
        if old:
            self.structure = "control mux"
            self.clock_cell = f"{prefix}.u_control_mux.u_output"
            stages = [name for name in cells if name.startswith("u_capture_sync.stage1")
                      and cells[name][0].startswith(("DFF", "SDF"))]
            if len(stages) != 1:
                raise NetlistError(f"{prefix}: {len(stages)} first synchronizer stages")
            self.sampler = f"{prefix}.{stages[0]}"
            self.sampler_master = cells[stages[0]][0]
            switch = [(name, pin) for name in ("u_control_mux.u_pass0", "u_control_mux.u_pass1") if name in cells
                      for pin, net in cells[name][1].items() if pin in ("A", "B")
                      and trace_to_port(net, drivers) == self.source]
            if len(switch) != 1:
                raise NetlistError(f"{prefix}: the source reaches {len(switch)} inputs of the control mux, not one")
            self.switch_pin = f"{prefix}.{switch[0][0]}", switch[0][1]
        else:
            for part in ("u_source_gate.u_cell", "u_scan_gate.u_cell", "u_control_merge"):
                if part not in cells:
                    raise NetlistError(f"{prefix} has gated legs but no cell {part}")
            self.clock_cell = f"{prefix}.u_control_merge"
            sampler = "u_source_sync" if "u_source_sync" in cells else "u_source_gate.u_cell"
            self.structure = "source latch and gated legs" if sampler == "u_source_sync" else "gated legs"
            self.sampled_pin = "D" if sampler == "u_source_sync" else "ENA"
            self.sampler = f"{prefix}.{sampler}"
            self.sampler_master = cells[sampler][0]
            if trace_to_port(cells[sampler][1].get("CLK"), drivers) != self.source:
                raise NetlistError(f"{prefix}: {sampler} is not clocked by {self.source}")
            self.switch_pin = self.sampler, "CLK"
        self.unclocked = [flop for flop in self.flops
                          if trace_to_driver(cells[flop[len(prefix) + 1:]][1].get("CLK"), drivers) != self.clock_cell]


def find_leaves(controller, netlist, count):
    """A few flops on the controller's tree: the first, one halfway and the last found, breadth first.

    A netlist whose controller drives no flop, such as the check's own failing
    case, has none, and only the root is measured.
    """
    loads = {}
    for master, name, pins in netlist.instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins))
    found = []
    queue = [controller.root]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        for master, name, pin, pins in loads.get(net, []):
            if master.startswith(("DFF", "SDF")) and pin == "CLK":
                found.append(name)
            elif PASS_THROUGH.match(master) and pin == "A" and pins.get("Y") not in seen:
                seen.add(pins["Y"])
                queue.append(pins["Y"])
    if not found:
        return []
    picks = sorted({0, len(found) // 2, len(found) - 1})
    return [found[index] for index in picks][:count]


def model_texts(files):
    texts = {}
    for model in files:
        for match in CELL_MODULE.finditer(open(model).read()):
            texts[match.group(1)] = match.group(0)
    return texts


def base_model(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def write_timed_variants(masters, texts, path):
    """Copies of the kit's RVT cell models under each L and SL name, with their timing blocks.

    SDF annotates a cell by its type, so every threshold needs a model of its
    own name with its own specify block. Returns the cells that have no model.
    """
    missing = []
    with open(path, "w") as out:
        for master in sorted(set(masters)):
            if master in texts:
                continue
            if base_model(master) not in texts:
                missing.append(master)
                continue
            body = re.sub(r"^module\s+\w+", f"module {master}", texts[base_model(master)])
            out.write(f"`timescale 1ns/10ps\n`celldefine\n{body}\n`endcelldefine\n\n")
    return missing


def data_checks(text, pin="D"):
    """Number of setup and hold pairs on a data pin in a cell model's specify block."""
    return len(re.findall(r"\$setuphold\s*\([^,]+,\s*(?:(?:posedge|negedge)\s+)?" + pin + r"\b", text))


def sdf_group(line):
    """A one-line SDF timing check as nested lists."""
    tokens = re.findall(r"\(|\)|[^\s()]+", line)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise NetlistError(f"unbalanced SDF line: {line}")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise NetlistError(f"an SDF timing check spans more than one line: {line}")
    return stack[0][0]


def sdf_port(spec):
    """Edge and port of an SDF port spec, as 'posedge D' or 'D'."""
    while isinstance(spec, list) and spec[0] == "COND":
        spec = spec[-1]
    return " ".join(spec) if isinstance(spec, list) else spec


def sdf_limit(value):
    """The largest of an SDF value triple, in ps."""
    fields = [field for field in value[0].split(":") if field] if value else []
    return float(fields[-1]) if fields else None


def without_sampling_checks(sdf, path, samplers, prefixes):
    """Copies an SDF without the setup and hold checks on the data pin of each controller's sampling element.

    That element takes the select, which is asynchronous to the source clock,
    so its D pin may change inside the setup and hold window by design. The
    simulator would turn such a violation into an unknown, so the copy leaves
    the element to take the value at the edge, which stands for either
    resolution. Every other check of the element stays, its widths included.
    Returns the entries removed for each element, by kind, and the pins of
    every check kept at the controllers by kind and limit, which name the pin
    of a failed check.
    """
    removed = {name: {kind: 0 for kind in SDF_CHECKS} for name in samplers}
    pins = {}
    current = None
    with open(sdf) as source, open(path, "w") as out:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                name = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
                current = name if name.startswith(tuple(prefix + "." for prefix in prefixes)) else None
            elif stripped.startswith("(CELL"):
                current = None
            elif current and re.match(r"\((SETUP|HOLD|SETUPHOLD|WIDTH|PERIOD|RECOVERY|REMOVAL|RECREM) ", stripped):
                entry = sdf_group(stripped)
                port = sdf_port(entry[1])
                if current in removed and entry[0] in SDF_CHECKS and port.split()[-1] == samplers[current]:
                    removed[current][entry[0]] += 1
                    continue
                kinds = {"SETUPHOLD": ("SETUP", "HOLD"), "RECREM": ("RECOVERY", "REMOVAL")}.get(entry[0], (entry[0],))
                values = [group for group in entry[2:] if isinstance(group, list)
                          and (not group or group[0] not in ("posedge", "negedge", "COND"))]
                for kind, value in zip(kinds, values[-len(kinds):]):
                    pins.setdefault((current, kind), []).append((sdf_limit(value), port))
            out.write(line)
    return removed, pins


def failed_pin(pins, instance, kind, limit_ps):
    """The pins of a controller cell whose check of this kind has this limit, as 'posedge SE'."""
    kind = kind.lstrip("$").upper()
    found = set()
    for kind in {"SETUPHOLD": ("SETUP", "HOLD"), "RECREM": ("RECOVERY", "REMOVAL")}.get(kind, (kind,)):
        for limit, port in pins.get((instance, kind), []):
            if limit is not None and (abs(limit - limit_ps) < 0.006 or (limit_ps == 0 and limit < 0)):
                found.add(port)
    return " or ".join(sorted(found))


def trace_to_port(net, drivers):
    while net is not None:
        if net not in drivers:
            return net
        master, _, pins = drivers[net]
        if not PASS_THROUGH.match(master):
            return None
        net = pins.get("A")
    return None


def trace_to_driver(net, drivers):
    """Name of the first cell ahead of a net that is not a buffer, or None at a port."""
    while net in drivers:
        master, name, pins = drivers[net]
        if not PASS_THROUGH.match(master):
            return name
        net = pins.get("A")
    return None


def count_delay_cells(net, drivers):
    count = 0
    while net in drivers:
        master, _, pins = drivers[net]
        if not PASS_THROUGH.match(master):
            break
        count += master.startswith("HB")
        net = pins.get("A")
    return count


def output_drivers(netlist, models):
    drivers = {}
    for master, name, pins in netlist.instances:
        outputs = {port for port, direction in models.get(base_model(master), []) if direction == "output"}
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (master, name, pins)
    return drivers


def shift_pattern(chains, controllers):
    """Scan-in bits a chain that load 0 into every control flop and random bits elsewhere."""
    wanted = {flop for controller in controllers for flop in controller.flops}
    places = {}
    for chain, members in chains.items():
        for position, name in enumerate(members):
            if name in wanted:
                places.setdefault(chain, []).append(position)
    missing = wanted - {chains[chain][position] for chain, positions in places.items() for position in positions}
    if missing:
        raise NetlistError(f"control flops on no chain: {', '.join(sorted(missing))}")
    length = max(max(positions) for positions in places.values()) + 1
    draw = random.Random(1)
    patterns = {}
    for chain, positions in places.items():
        state = [draw.randint(0, 1) for _ in range(length)]
        for position in positions:
            state[position] = 0
        # Each link inverts, so position p holds the bit shifted in p cycles
        # before the end, inverted p times.
        patterns[chain] = [state[length - 1 - cycle] ^ ((length - 1 - cycle) & 1) for cycle in range(length)]
    return length, patterns


def width_monitor(name, signal):
    """Verilog that records the high phases of a clock point and its low phases between two capture pulses."""
    return [
        f"  wire {name} = {signal};",
        f"  realtime {name}_rise = -1;",
        f"  realtime {name}_fall = -1;",
        f"  int {name}_fall_capture = -1;",
        f"  realtime {name}_high_min = 1e9;",
        f"  realtime {name}_high_max = 0;",
        f"  realtime {name}_low_min = 1e9;",
        f"  always @(posedge {name}) begin",
        f"    if (phase == 2 && {name}_fall_capture == capture && $realtime - {name}_fall < {name}_low_min)",
        f"      {name}_low_min = $realtime - {name}_fall;",
        f"    {name}_rise = $realtime;",
        "  end",
        f"  always @(negedge {name}) begin",
        f"    if (phase == 2 && {name}_rise >= 0) begin",
        f"      if ($realtime - {name}_rise < {name}_high_min) {name}_high_min = $realtime - {name}_rise;",
        f"      if ($realtime - {name}_rise > {name}_high_max) {name}_high_max = $realtime - {name}_rise;",
        f"      {name}_fall = $realtime;",
        f"      {name}_fall_capture = capture;",
        "    end",
        "  end",
    ]


def end_state(flop):
    """QN of a control flop after a whole capture: both stages and capture_seen hold 1, the enables 0."""
    return "1'b1" if ".pulse_enable" in flop else "1'b0"


def fault(capture, prefix, kind, text, arguments=""):
    """A $display of one finding, with the capture, phase and tick that it belongs to."""
    return (f"begin errors++; $display(\"OCC FAULT %0d %0d %0t {prefix} {kind} {text}\", {capture}, phase, $realtime"
            f"{', ' + arguments if arguments else ''}); end")


def write_testbench(path, netlist, controllers, periods, shift_length, patterns, captures, tolerance, sdf, reload):
    lines = ["`timescale 1ps/1fs", "", "module occ_pulses_tb;", ""]
    for port, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'wire' if direction == 'output' else 'reg'} {vector}{port};")
    lines += ["", "  // DESIGN", f"  {escaped(netlist.top)} dut ("]
    lines.append(",\n".join(f"    .{escaped(port)}({port})" for port in sorted(netlist.ports)))
    lines += ["  );", ""]
    if sdf:
        lines += ["  // ROUTED DELAYS", f"  initial $sdf_annotate(\"{os.path.abspath(sdf)}\", dut);", ""]
    lines += ["  int errors = 0;", "  int capture = -1;",
              "  int phase = 0;            // 0 functional, 1 shift, 2 capture, 3 mode change", ""]

    # CLOCKS AND MONITORS
    points = []
    for index, controller in enumerate(controllers):
        half = periods[controller.source] / 2
        source = controller.source
        name = f"domain{index}"
        prefix = controller.prefix
        lines += [
            f"  // {prefix} on {source}",
            f"  always #({half:.4f}) {source} = ~{source};",
            f"  realtime source{index}_rise = -1;",
            f"  always @(posedge {source}) source{index}_rise = $realtime;",
            f"  realtime phase{index}_fall = -1;     // after the source's rising edge at the pin",
            f"  realtime phase{index}_rise = -1;",
            f"  wire {name} = dut.{escaped(controller.output)}.Y;",
            f"  int {name}_edges = 0;",
            f"  realtime {name}_rise = -1;",
            f"  realtime {name}_first = -1;",
            f"  realtime {name}_second = -1;",
            f"  always @(posedge {name}) begin",
            f"    if (phase == 2 && {name}_edges == 0) {name}_first = $realtime;",
            f"    if (phase == 2 && {name}_edges == 1) {name}_second = $realtime;",
            f"    {name}_edges++;",
            f"    {name}_rise = $realtime;",
            "  end",
            f"  always @(negedge {name}) begin",
            f"    if ({name}_rise >= 0 && phase != 3) begin",
            f"      if (phase == 1 && (($realtime - {name}_rise) < {SCAN_HALF_PS - tolerance} || ($realtime - {name}_rise) > {SCAN_HALF_PS + tolerance})) begin",
            "        " + fault("capture", prefix, "domain-width", f"{prefix} shift pulse of %0.3f ps", f"$realtime - {name}_rise"),
            "      end",
            f"      if (phase != 1 && (($realtime - {name}_rise) < {half - tolerance:.4f} || ($realtime - {name}_rise) > {half + tolerance:.4f})) begin",
            "        " + fault("capture", prefix, "domain-width", f"{prefix} pulse of %0.3f ps in phase %0d",
                               f"$realtime - {name}_rise, phase"),
            "      end",
            "    end",
            "  end",
            "",
        ]
        points.append((f"{name}_root", f"dut.{escaped(controller.output)}.Y", f"{prefix} root"))
        for number, leaf in enumerate(controller.leaves):
            points.append((f"{name}_leaf{number}", f"dut.{escaped(leaf)}.CLK", leaf))

    # PULSE WIDTHS
    for name, signal, _ in points:
        lines += width_monitor(name, signal)
    lines.append("")

    # CONTROL CLOCK PULSES
    # Every high phase at a control flop is a whole scan or source high phase.
    # Anything else is a runt or two pulses merged. The whole phases are
    # measured at each pin first, in steady functional running and in a few
    # shift cycles, because the rise and fall delays of the control clock path
    # alone can move them by more than the tolerance.
    lines += ["  int calibration = 0;         // 1 source phases, 2 scan phases, 3 settling", ""]
    for index, controller in enumerate(controllers):
        for number, flop in enumerate(controller.flops):
            name = f"control{index}_{number}_clock"
            lines += [
                f"  realtime {name}_rise = -1;",
                f"  always @(posedge dut.{escaped(flop)}.CLK) {name}_rise = $realtime;",
                f"  realtime {name}_high = 0;",
                f"  realtime {name}_source_min = 1e9;",
                f"  realtime {name}_source_max = -1;",
                f"  realtime {name}_scan_min = 1e9;",
                f"  realtime {name}_scan_max = -1;",
                f"  realtime {name}_source_whole = {periods[controller.source] / 2:.4f};",
                f"  realtime {name}_scan_whole = {SCAN_HALF_PS};",
                f"  always @(negedge dut.{escaped(flop)}.CLK) if ({name}_rise >= 0) begin",
                f"    {name}_high = $realtime - {name}_rise;",
                "    if (calibration == 1) begin",
                f"      if ({name}_high < {name}_source_min) {name}_source_min = {name}_high;",
                f"      if ({name}_high > {name}_source_max) {name}_source_max = {name}_high;",
                "    end",
                "    else if (calibration == 2) begin",
                f"      if ({name}_high < {name}_scan_min) {name}_scan_min = {name}_high;",
                f"      if ({name}_high > {name}_scan_max) {name}_scan_max = {name}_high;",
                "    end",
                f"    else if (calibration == 0 && "
                f"({name}_high < {name}_source_whole - {tolerance} || {name}_high > {name}_source_whole + {tolerance}) && "
                f"({name}_high < {name}_scan_whole - {tolerance} || {name}_high > {name}_scan_whole + {tolerance}))",
                "      " + fault("capture", controller.prefix, "clock-width", f"{flop} high for %0.3f ps",
                                 f"{name}_high"),
                "  end",
            ]
    lines.append("  task automatic report_references();")
    for index, controller in enumerate(controllers):
        for number, flop in enumerate(controller.flops):
            name = f"control{index}_{number}_clock"
            lines += [f"    $display(\"OCC REFERENCE {flop} source %0.3f %0.3f scan %0.3f %0.3f\", "
                      f"{name}_source_min, {name}_source_max, {name}_scan_min, {name}_scan_max);",
                      f"    if ({name}_source_max > 0) {name}_source_whole = {name}_source_max;",
                      f"    if ({name}_scan_max > 0) {name}_scan_whole = {name}_scan_max;"]
    lines += ["  endtask", ""]

    # SWITCH TO THE SOURCE CLOCK
    # The first edge at each control flop after scan_en falls, and the fall of
    # its scan enable, both counted from scan_en's fall.
    lines += ["  realtime scan_en_fall = 0;", "  always @(negedge scan_en) scan_en_fall = $realtime;",
              "  realtime scan_en_rise = 0;", "  always @(posedge scan_en) scan_en_rise = $realtime;"]
    for index, controller in enumerate(controllers):
        for number, flop in enumerate(controller.flops):
            name = f"control{index}_{number}"
            cell = f"dut.{escaped(flop)}"
            lines += [
                f"  realtime {name}_edge = -1;",
                f"  realtime {name}_enable = -1;",
                f"  always @(posedge {cell}.CLK) if (phase == 2 && {name}_edge < 0) {name}_edge = $realtime - scan_en_fall;",
            ]
            if flop in controller.scan_flops:
                lines.append(f"  always @(negedge {cell}.SE) if (phase == 2) {name}_enable = $realtime - scan_en_fall;")
    lines.append("  task automatic report_switch();")
    for index, controller in enumerate(controllers):
        for number, flop in enumerate(controller.flops):
            name = f"control{index}_{number}"
            lines += [
                f"    $display(\"OCC SWITCH %0d {flop} edge %0.1f enable %0.1f\", capture, {name}_edge, {name}_enable);",
                f"    {name}_edge = -1;",
                f"    {name}_enable = -1;",
            ]
    lines += ["  endtask", ""]

    # SELECT AGAINST THE SOURCE AT THE SWITCH
    # Where the control select lands in the source clock at the element that
    # switches on it (the control mux input or the source latch).
    for index, controller in enumerate(controllers):
        cell, pin = controller.switch_pin
        name = f"switch{index}"
        lines += [
            f"  wire {name}_source = dut.{escaped(cell)}.{pin};",
            f"  realtime {name}_edge = -1;",
            f"  always @({name}_source) {name}_edge = $realtime;",
            f"  always @(dut.{escaped(controller.select)}.Y) if (phase == 2)",
            f"    $display(\"OCC SELECT %0d {controller.prefix} %s %0.1f after scan_en, source %b for %0.1f ps\","
            f" capture, dut.{escaped(controller.select)}.Y ? \"rise\" : \"fall\","
            f" $realtime - (dut.{escaped(controller.select)}.Y ? scan_en_rise : scan_en_fall),"
            f" {name}_source, $realtime - {name}_edge);",
        ]
    lines.append("")

    # IDLE STATE
    lines.append("  task automatic check_idle();")
    for controller in controllers:
        for flop in controller.flops:
            lines += [
                f"    if (dut.{escaped(flop)}.QN !== 1'b1) begin",
                "      " + fault("capture", controller.prefix, "state", f"{flop} holds %b after the load",
                                 f"~dut.{escaped(flop)}.QN"),
                "    end",
            ]
    lines += ["  endtask", ""]

    # STATE AFTER A CAPTURE
    lines.append("  task automatic check_done();")
    for controller in controllers:
        for flop in controller.flops:
            lines += [
                f"    if (dut.{escaped(flop)}.QN !== {end_state(flop)}) begin",
                "      " + fault("capture", controller.prefix, "state", f"{flop} holds %b after the capture",
                                 f"~dut.{escaped(flop)}.QN"),
                "    end",
            ]
    lines += ["  endtask", ""]

    # SHIFT LOAD
    lines.append("  task automatic load();")
    lines.append(f"    for (int cycle = 0; cycle < {shift_length}; cycle++) begin")
    for chain, bits in sorted(patterns.items()):
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"      scan_in[{chain}] = {len(bits)}'b{text} >> cycle;")
    lines += [
        f"      #({SCAN_HALF_PS}) scan_clk = 1'b1;",
        f"      #({SCAN_HALF_PS}) scan_clk = 1'b0;",
        "    end",
        "  endtask",
        "",
    ]

    # QUICK RELOAD
    # The control flops' scan inputs are forced to 0 inside each cell for two
    # shift cycles, which loads the idle state without shifting the whole
    # chains. The first capture of a run loads through the chains instead.
    scan_flops = [flop for controller in controllers for flop in controller.flops]
    lines.append("  task automatic reload();")
    if reload:
        lines += [f"    force dut.{escaped(flop)}.SI = 1'b0;" for flop in scan_flops]
        lines += [
            f"    repeat ({RELOAD_CYCLES}) begin",
            f"      #({SCAN_HALF_PS}) scan_clk = 1'b1;",
            f"      #({SCAN_HALF_PS}) scan_clk = 1'b0;",
            "    end",
        ]
        lines += [f"    release dut.{escaped(flop)}.SI;" for flop in scan_flops]
    else:
        lines.append("    load();")
    lines += ["  endtask", ""]

    # SEQUENCE
    lines.append("  initial begin")
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input":
            value = "'1" if port in ("core_rst_n", "bf_rst_n") else "'0"
            lines.append(f"    {port} = {value};")
    lines += ["    $display(\"OCC TICKS %0t\", 1.0);", "    $display(\"OCC MARK functional -1 %0t\", $realtime);"]
    lines += ["", "    // functional mode: every source edge passes"]
    lines += ["    #(100000);", "    calibration = 1;", "    #(100000);", "    calibration = 0;"]
    for window in ("", " with scan_en toggling"):
        for index, controller in enumerate(controllers):
            lines.append(f"    domain{index}_edges = 0;")
        if window:
            # scan_en toggles at spacings that walk across both source
            # periods while scan_clk runs, and test_mode low must keep every
            # scan_clk edge out of the domains.
            lines += [
                "    fork",
                f"      repeat (40) begin #({SCAN_HALF_PS}) scan_clk = 1'b1; #({SCAN_HALF_PS}) scan_clk = 1'b0; end",
                f"      for (int toggle = 0; toggle < {FUNCTIONAL_TOGGLES}; toggle++) #(1 + (toggle * 613) % 2999) scan_en = ~scan_en;",
                "    join",
                "    scan_en = 1'b0;",
            ]
        else:
            lines.append("    #(400000);")
        for index, controller in enumerate(controllers):
            count = int(400000 // periods[controller.source])
            lines += [
                f"    if (domain{index}_edges < {count} || domain{index}_edges > {count + 1}) begin",
                "      " + fault("capture", controller.prefix, "domain-edges",
                                 f"{controller.prefix} passed %0d edges in 400 ns of functional mode{window}",
                                 f"domain{index}_edges"),
                "    end",
            ]
        lines.append(f"    $display(\"OCC FUNCTIONAL{window} {' '.join(f'{c.prefix} %0d' for c in controllers)}\", "
                     f"{', '.join(f'domain{index}_edges' for index in range(len(controllers)))});")
    lines += [
        "",
        "    // test mode, entered in shift; the mode select is static",
        "    scan_en = 1'b1;",
        "    #(1000);",
        "    phase = 3;",
        "    test_mode = 1'b1;",
        "    $display(\"OCC MARK mode -1 %0t\", $realtime);",
        "    #(20000);",
        "    calibration = 3;",
        "    repeat (2) begin",
        f"      #({SCAN_HALF_PS}) scan_clk = 1'b1;",
        f"      #({SCAN_HALF_PS}) scan_clk = 1'b0;",
        "    end",
        "    calibration = 2;",
        "    repeat (4) begin",
        f"      #({SCAN_HALF_PS}) scan_clk = 1'b1;",
        f"      #({SCAN_HALF_PS}) scan_clk = 1'b0;",
        "    end",
        "    calibration = 0;",
        "    report_references();",
        "    phase = 1;",
    ]
    source_of = {controller.prefix: controller.source for controller in controllers}
    for number, (anchor, offset) in enumerate(captures):
        shift = shift_length if number == 0 or not reload else RELOAD_CYCLES
        lines += [f"    // capture {number}", f"    capture = {number};",
                  "    $display(\"OCC MARK load %0d %0t\", capture, $realtime);"]
        for index in range(len(controllers)):
            lines.append(f"    domain{index}_edges = 0;")
        lines += ["    load();" if number == 0 else "    reload();", f"    #({SCAN_HALF_PS});"]
        for index, controller in enumerate(controllers):
            lines += [
                f"    if (domain{index}_edges != {shift}) begin",
                "      " + fault("capture", controller.prefix, "shift-edges",
                                 f"{controller.prefix} gave %0d edges for {shift} shift cycles", f"domain{index}_edges"),
                "    end",
                f"    domain{index}_edges = 0;",
            ]
        lines += ["    check_idle();", "    $display(\"OCC MARK capture %0d %0t\", capture, $realtime);", "    phase = 2;"]
        if anchor is not None:
            lines.append(f"    @(posedge {source_of[anchor]});")
        lines += [f"    #({offset});", "    scan_en = 1'b0;"]
        for index in range(len(controllers)):
            lines.append(f"    phase{index}_fall = $realtime - source{index}_rise;")
        lines.append(f"    #({CAPTURE_LOW_PS});")
        if anchor is not None:
            lines += [f"    @(posedge {source_of[anchor]});", f"    #({offset});"]
        lines += ["    check_done();", "    report_switch();", "    scan_en = 1'b1;"]
        for index in range(len(controllers)):
            lines.append(f"    phase{index}_rise = $realtime - source{index}_rise;")
        lines.append(f"    #({SETTLE_PS});")
        for index, controller in enumerate(controllers):
            period = periods[controller.source]
            lines += [
                f"    $display(\"OCC PHASE %0d {controller.prefix} fall %0.3f rise %0.3f at %0t %0t\", capture,"
                f" phase{index}_fall, phase{index}_rise, scan_en_fall, scan_en_rise);",
                f"    if (domain{index}_edges != 2 || domain{index}_second - domain{index}_first < {period - tolerance:.4f}"
                f" || domain{index}_second - domain{index}_first > {period + tolerance:.4f}) begin",
                "      " + fault("capture", controller.prefix, "pulses",
                                 f"{controller.prefix} capture %0d: %0d pulses, the first two %0.3f ps apart",
                                 f"capture, domain{index}_edges, domain{index}_second < 0 ? 0.0 : domain{index}_second - domain{index}_first"),
                "    end",
                f"    domain{index}_first = -1;",
                f"    domain{index}_second = -1;",
            ]
        lines.append(f"    $display(\"OCC CAPTURE {number} {' '.join(f'{c.prefix} %0d' for c in controllers)}\", "
                     f"{', '.join(f'domain{index}_edges' for index in range(len(controllers)))});")
        lines.append("    phase = 1;")
    for name, _, label in points:
        lines.append(f"    $display(\"OCC WIDTH {name} high %0.3f %0.3f low %0.3f {label}\", "
                     f"{name}_high_min, {name}_high_max, {name}_low_min);")
    lines += [
        "    $display(\"OCC MARK end -1 %0t\", $realtime);",
        f"    $display(\"OCC RESULT captures {len(captures)} errors %0d\", errors);",
        "    $finish;",
        "  end",
        "",
    ]
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


class Capture:
    """One capture: where scan_en fell and rose, and what failed at each controller in it."""

    def __init__(self, number, anchor, offset):
        self.number = number
        self.anchor = anchor
        self.offset = offset
        self.phases = {}
        self.times = None
        self.causes = {}

    def add(self, prefix, cause, detail, tick, where):
        """A finding: its class, its text without the flop, and the flop or other detail."""
        if where == "capture" and self.times:
            where = "after the fall" if tick < self.times[1] else "after the rise"
        self.causes.setdefault(prefix, []).append((cause, detail, tick, where))

    def groups(self, prefix):
        grouped = {}
        for cause, detail, _, where in self.causes.get(prefix, []):
            grouped.setdefault((cause, where), []).append(detail)
        return grouped


def read_log(log, controllers, captures):
    """Sorts every line of the simulation log, or raises NetlistError for one that it cannot place."""
    prefixes = [controller.prefix for controller in controllers]
    marks = []
    faults = []
    checks = []
    unknown = []
    for line in log.splitlines():
        words = line.split()
        if line.startswith("OCC MARK"):
            marks.append((int(words[4]), words[2], int(words[3])))
        elif line.startswith("OCC FAULT"):
            faults.append((int(words[4]), int(words[2]), int(words[3]), words[5], words[6], " ".join(words[7:])))
        elif line.startswith("OCC PHASE"):
            captures[int(words[2])].phases[words[3]] = (float(words[5]), float(words[7]))
            captures[int(words[2])].times = (int(words[9]), int(words[10]))
        elif line.startswith("OCC "):
            continue
        elif "timing check" in line:
            match = TIMING_CHECK.search(line)
            if not match or not match.group(2).startswith(TESTBENCH_SCOPE):
                unknown.append(line)
                continue
            checks.append((int(match.group(3)), match.group(1), match.group(2)[len(TESTBENCH_SCOPE):],
                           int(match.group(6))))
        elif line.strip():
            unknown.append(line)
    if unknown:
        raise NetlistError(f"{len(unknown)} lines of the simulation log are not understood, the first: {unknown[0]}")

    # SECTIONS
    ticks = [line.split()[2] for line in log.splitlines() if line.startswith("OCC TICKS")]
    if len(ticks) != 1:
        raise NetlistError("the simulation printed no tick size")
    ticks_per_ps = int(ticks[0])
    expected = [("functional", -1), ("mode", -1)]
    for capture in captures:
        expected += [("load", capture.number), ("capture", capture.number)]
    expected.append(("end", -1))
    found = [(kind, number) for _, kind, number in sorted(marks, key=lambda mark: mark[0])]
    if found != expected:
        missing = [mark for mark in expected if mark not in found]
        raise NetlistError(f"the simulation log lacks sections {missing[:4]}{' and more' if len(missing) > 4 else ''}")
    for capture in captures:
        if set(capture.phases) != set(prefixes):
            raise NetlistError(f"the simulation log lacks the phases of capture {capture.number}")
    marks.sort(key=lambda mark: mark[0])
    end = marks[-1][0]

    def section(tick):
        if tick > end or tick < 0:
            raise NetlistError(f"a timing check at tick {tick} lies outside the simulation (0 to {end})")
        place = max(index for index, mark in enumerate(marks) if mark[0] <= tick)
        return marks[place][1], marks[place][2]

    placed = [(tick, kind, instance, limit, *section(tick)) for tick, kind, instance, limit in checks]
    for tick, *_ in faults:
        section(tick)
    return ticks_per_ps, faults, placed


def short(name, prefix):
    """A controller cell's name without its prefix and synthesis suffix."""
    return re.sub(r"\$_\w+$", "", name[len(prefix) + 1:] if name.startswith(prefix + ".") else name)


def rank(group):
    """Pulse counts first, then states, timing checks and clock widths."""
    (cause, where), _ = group
    order = ("pulses", "domain clock", "state", "$", "control clock")
    return next((index for index, key in enumerate(order) if key in cause), len(order)), cause, where


def phase_ranges(offsets, step):
    """Sorted offsets as runs, such as 0-35, 120 (ps)."""
    runs = []
    for offset in sorted(offsets):
        if runs and offset - runs[-1][1] <= step * 1.01:
            runs[-1][1] = offset
        else:
            runs.append([offset, offset])
    return ", ".join(f"{start:g}" if start == end else f"{start:g}-{end:g}" for start, end in runs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain report of a stitched netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command line; {files} {top} {work} are filled in")
    parser.add_argument("--captures", type=int, default=6)
    parser.add_argument("--step-ps", type=float, default=0,
                        help="sweep scan_en's fall and rise over each source period in steps of this many ps "
                             "instead of --captures")
    parser.add_argument("--sdf", help="routed delays; the cell models then keep their timing blocks")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps that a pulse phase may differ by")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    if not os.path.isfile(options.design):
        fail(f"{options.design} does not exist")
    periods = {clock["port"]: clock["period_ns"] * 1000 for clock in json.load(open(options.design))["clocks"]}
    problems = []
    try:
        netlist = Netlist(options.netlist)
        files, models = kit_models()
        drivers = output_drivers(netlist, models)
        prefixes = sorted({re.match(r"^(u_\w+_occ)\.", name).group(1) for _, name, _ in netlist.instances
                           if re.match(r"^u_\w+_occ\.", name)})
        if not prefixes:
            fail(f"{options.netlist} has no clock controller")
        controllers = [Controller(prefix, netlist, drivers) for prefix in prefixes]
        for controller in controllers:
            if controller.source not in periods:
                fail(f"{controller.prefix}: source {controller.source} has no period in {options.design}")
            if len(controller.flops) != CONTROL_FLOPS:
                problems.append(f"{controller.prefix} has {len(controller.flops)} control flops, not {CONTROL_FLOPS}")
            for flop in controller.unclocked:
                problems.append(f"{flop} is not clocked by {controller.clock_cell}")
            delay = max(controller.select_delay)
            print(f"{controller.prefix}: {controller.structure}, source {controller.source} "
                  f"({periods[controller.source]:.3f} ps), {len(controller.flops)} control flops, "
                  f"{delay} delay cells on the control select")
            if delay < SELECT_DELAY_CELLS:
                problems.append(f"{controller.prefix}: the control select falls through {delay} delay cells, "
                                f"not {SELECT_DELAY_CELLS}, so the source clock can reach the control flops "
                                f"before their scan enable falls")

        # LOAD BY SHIFTING
        if options.chains:
            shift_length, patterns = shift_pattern(read_chains(options.chains), controllers)
            unscanned = [flop for controller in controllers for flop in controller.flops
                         if flop not in controller.scan_flops]
            if unscanned:
                fail(f"control flops without a scan input: {', '.join(unscanned)}")
        else:
            # Without chains the control flops load their idle state through
            # their own logic, which holds them at 0 while scan_en is 1.
            shift_length, patterns = 8, {}

        # Falls of scan_en spread over both source periods, or swept in steps
        # after a rising edge of each source in turn. With a sweep, the rise
        # follows at least 16 ns later, at the same offset after an edge.
        if options.step_ps:
            captures = [Capture(0, controller.prefix, round(step * options.step_ps, 3))
                        for controller in controllers
                        for step in range(math.ceil(periods[controller.source] / options.step_ps))]
        else:
            span = max(periods[controller.source] for controller in controllers)
            captures = [Capture(0, None, round(span * index / options.captures + 37.5 * index, 3))
                        for index in range(options.captures)]
        for number, capture in enumerate(captures):
            capture.number = number
        for controller in controllers:
            controller.leaves = find_leaves(controller, netlist, LEAVES)

        os.makedirs(options.work, exist_ok=True)
        variants = os.path.join(options.work, "cell_variants.v")
        masters = [master for master, _, _ in netlist.instances]
        texts = model_texts(files)
        if options.sdf:
            if not os.path.isfile(options.sdf):
                fail(f"{options.sdf} does not exist")
            missing = write_timed_variants(masters, texts, variants)
        else:
            missing = write_variant_models(masters, models, variants)
        missing = [master for master in missing if not any(master in open(model).read() for model in options.models)]
        if missing:
            fail(f"no model for {', '.join(missing)}")

        # ASYNCHRONOUS SAMPLING POINTS
        sdf = None
        check_pins = {}
        if options.sdf:
            sdf = os.path.join(options.work, "routed.sdf")
            removed, check_pins = without_sampling_checks(options.sdf, sdf,
                                                          {c.sampler: c.sampled_pin for c in controllers},
                                                          [c.prefix for c in controllers])
            for controller in controllers:
                pairs = data_checks(texts.get(base_model(controller.sampler_master), ""), controller.sampled_pin)
                counts = removed[controller.sampler]
                split = counts["SETUP"] == counts["HOLD"] == pairs and counts["SETUPHOLD"] == 0
                joined = counts["SETUPHOLD"] == pairs and counts["SETUP"] == counts["HOLD"] == 0
                if not pairs or not (split or joined):
                    fail(f"{controller.sampler}: {counts['SETUP']} setup, {counts['HOLD']} hold and "
                         f"{counts['SETUPHOLD']} setuphold entries on {controller.sampled_pin} removed from "
                         f"{options.sdf}, where its model has {pairs} setup and hold pairs on it")
                print(f"not checked: setup and hold on the {controller.sampled_pin} pin of {controller.sampler}, "
                      f"{sum(counts.values())} SDF entries (asynchronous sampling point of the select); "
                      f"its width and every other check stay")
        else:
            print("not checked: timing checks, since the run has no routed delays")
        if options.chains and len(captures) > 1:
            print(f"load: capture 0 shifts the idle state through the chains ({shift_length} cycles); captures 1 to "
                  f"{len(captures) - 1} force each control flop's SI to 0 inside its cell for {RELOAD_CYCLES} "
                  f"scan_clk cycles with scan_en high, then check the idle state")
        bench = os.path.join(options.work, "occ_pulses_tb.sv")
        write_testbench(bench, netlist, controllers, periods, shift_length, patterns,
                        [(capture.anchor, capture.offset) for capture in captures], options.tolerance, sdf,
                        bool(options.chains))
        sources = files + [variants] + options.models + [options.netlist, bench]
        log = run_simulation(options.simulate, sources, "occ_pulses_tb", options.work, options.timeout)
        ticks_per_ps, faults, checks = read_log(log, controllers, captures)
    except (NetlistError, SimulationError) as error:
        fail(str(error))

    # FINDINGS BY CAPTURE
    # Findings with test_mode low are listed but do not fail: the pulse gate
    # is then open, the control flops reach no domain clock, and every
    # capture loads them anew.
    general = []
    functional = {}
    others = {}
    owner = {controller.prefix: controller for controller in controllers}
    for tick, capture_number, phase, prefix, kind, text in faults:
        time = tick / ticks_per_ps
        if phase == 0 and kind == "clock-width":
            functional["clock high phases"] = functional.get("clock high phases", 0) + 1
        elif capture_number < 0 or phase not in (1, 2):
            general.append(f"{text} at {time:.1f} ps")
        else:
            capture = captures[capture_number]
            where = "load" if phase == 1 else "capture"
            words = text.split()
            if kind == "clock-width":
                capture.add(prefix, f"control clock high {float(words[-2]):.1f} ps", short(words[0], prefix), tick, where)
            elif kind == "state":
                value = words[2]
                cause = "unknown state" if re.search(r"[xXzZ]", value) else "wrong state"
                capture.add(prefix, f"{cause} {value} {' '.join(words[3:])}", short(words[0], prefix), tick, "")
            elif kind == "pulses":
                capture.add(prefix, f"{words[3]} pulses", "", tick, "in the capture")
            elif kind == "domain-width":
                high = float(words[words.index("of") + 1])
                capture.add(prefix, f"domain clock high {high:.1f} ps", "root", tick, where)
            else:
                capture.add(prefix, text, "", tick, where)
    for tick, kind, instance, limit, section, number in checks:
        prefix = instance.split(".")[0]
        time = tick / ticks_per_ps
        if prefix not in owner:
            others[kind] = others.get(kind, 0) + 1
        elif section == "functional":
            functional[kind] = functional.get(kind, 0) + 1
        elif number < 0:
            general.append(f"{kind} at {instance} at tick {tick} ({time:.1f} ps, {section})")
        else:
            pin = failed_pin(check_pins, instance, kind, limit / ticks_per_ps)
            captures[number].add(prefix, kind, f"{short(instance, prefix)}{f' ({pin})' if pin else ''}", tick, section)

    # FINDINGS IN FULL
    findings = os.path.join(options.work, "findings.txt")
    with open(findings, "w") as out:
        for capture in captures:
            for prefix, causes in sorted(capture.causes.items()):
                for cause, detail, tick, where in causes:
                    out.write(f"capture {capture.number} {prefix} fall {capture.phases[prefix][0]:.1f} "
                              f"rise {capture.phases[prefix][1]:.1f}: {cause} {detail} {where} tick {tick}\n")

    for line in log.splitlines():
        if line.startswith("OCC FUNCTIONAL"):
            print(line)

    # WHOLE PHASES AT THE CONTROL FLOPS
    references = {line.split()[2]: [float(word) for word in line.split()[4:6] + line.split()[7:9]]
                  for line in log.splitlines() if line.startswith("OCC REFERENCE")}
    for controller in controllers:
        measured = [references.get(flop) for flop in controller.flops]
        if None in measured:
            fail(f"the simulation printed no whole clock phases for the control flops of {controller.prefix}")
        for flop, (source_min, source_max, scan_min, scan_max) in zip(controller.flops, measured):
            if source_max < 0 or scan_max < 0 or source_max - source_min > 1 or scan_max - scan_min > 1:
                fail(f"{flop}: no steady whole phase measured (source {source_min:.1f} to {source_max:.1f} ps, "
                     f"scan {scan_min:.1f} to {scan_max:.1f} ps)")
        half = periods[controller.source] / 2
        print(f"{controller.prefix} control flop clocks: whole source high phase "
              f"{min(m[1] for m in measured):.1f} to {max(m[1] for m in measured):.1f} ps (half period {half:.1f}), "
              f"whole scan high phase {min(m[3] for m in measured):.1f} to {max(m[3] for m in measured):.1f} ps; "
              f"a high phase more than {options.tolerance:g} ps from both fails")
    if functional:
        print(f"not checked: {', '.join(f'{count} {kind}' for kind, count in sorted(functional.items()))} "
              f"at controller cells with test_mode low (the pulse gate is open, the control flops reach no "
              f"domain clock, and every capture loads them anew)")
    if others:
        print(f"not checked: {', '.join(f'{count} {kind}' for kind, count in sorted(others.items()))} "
              f"at cells outside the controllers (the domains capture random scan data)")

    # SCAN ENABLES AGAINST THE FIRST CONTROL EDGE
    # A control flop whose first source edge comes before its scan enable is
    # low, or within the flop's setup time after it, shifts at speed.
    closest = {}
    switches = 0
    for words in (line.split() for line in log.splitlines() if line.startswith("OCC SWITCH")):
        switches += 1
        edge, enable = float(words[5]), float(words[7])
        if enable >= 0 and edge >= 0 and (words[3] not in closest or edge - enable < closest[words[3]][0]):
            closest[words[3]] = (edge - enable, words[2], edge, enable)
    if switches != len(captures) * sum(len(controller.flops) for controller in controllers):
        fail(f"the simulation printed {switches} switch lines for {len(captures)} captures")
    for flop, (gap, capture, edge, enable) in sorted(closest.items()):
        print(f"{flop}: first source edge {gap:.1f} ps after its scan enable fell at the closest, "
              f"in capture {capture} ({edge:.1f} and {enable:.1f} ps after scan_en)")
    selected = {}
    for words in (line.split() for line in log.splitlines() if line.startswith("OCC SELECT")):
        selected.setdefault((int(words[2]), words[3]), []).append(" ".join(words[4:]))

    # PULSE WIDTHS
    # Both phases of every capture pulse at the root and the leaves, against
    # half the source period.
    widths = [line.split() for line in log.splitlines() if line.startswith("OCC WIDTH")]
    expected = sum(1 + len(controller.leaves) for controller in controllers)
    if len(widths) != expected:
        fail(f"the simulation printed {len(widths)} pulse widths, not {expected}")
    print(f"{'clock point':60} {'half':>8} {'high min':>9} {'high max':>9} {'low min':>9}")
    for words in widths:
        controller = next(c for c in controllers if words[2].startswith(f"domain{controllers.index(c)}_"))
        half = periods[controller.source] / 2
        high_min, high_max, low_min = float(words[4]), float(words[5]), float(words[7])
        print(f"{' '.join(words[8:]):60} {half:8.1f} {high_min:9.1f} {high_max:9.1f} {low_min:9.1f}")
        if high_min > 1e8 or low_min > 1e8:
            problems.append(f"{' '.join(words[8:])}: no capture pulse pair seen")
        elif high_min < half - options.tolerance or high_max > half + options.tolerance:
            problems.append(f"{' '.join(words[8:])}: capture pulse high for {high_min:.1f} to {high_max:.1f} ps")
        elif low_min < half - options.tolerance:
            problems.append(f"{' '.join(words[8:])}: capture pulses low for {low_min:.1f} ps between them")
    result = [line for line in log.splitlines() if line.startswith("OCC RESULT")]
    if len(result) != 1:
        fail("the simulation printed no result line")
    if int(result[0].split()[5]) != len(faults):
        fail(f"the simulation counted {result[0].split()[5]} findings and printed {len(faults)}")

    # SUMMARY
    # Phases are in ps after the rising edge of the controller's own source
    # at its pin, for scan_en's fall and its rise.
    failed = bool(problems or general)
    for controller in controllers:
        prefix = controller.prefix
        swept = [capture for capture in captures if capture.anchor == prefix]
        failing = [capture for capture in captures if prefix in capture.causes]
        failed |= bool(failing)
        print(f"{prefix}: {len(captures)} captures, {len(swept)} of them swept on {controller.source}"
              f"{f' every {options.step_ps:g} ps' if swept else ''}, {len(failing)} failing "
              f"({sum(prefix in capture.causes for capture in swept)} swept)")
        classes = {}
        for capture in swept:
            for cause, where in capture.groups(prefix):
                kind = re.sub(r"^(control|domain) clock high .*", r"\1 clock high phase off", cause)
                kind = re.sub(r"^\d+ pulses", "pulse count", kind)
                kind = re.sub(r"^(unknown|wrong) state .*", r"\1 state", kind)
                classes.setdefault(f"{kind} {where}".strip(), []).append(capture.offset)
        for kind, offsets in sorted(classes.items()):
            print(f"  swept phases with {kind}: {phase_ranges(offsets, options.step_ps)} ({len(offsets)})")
        for capture in failing:
            fall, rise = capture.phases[prefix]
            causes = []
            for (cause, where), details in sorted(capture.groups(prefix).items(), key=rank):
                named = sorted({detail for detail in details if detail})
                causes.append(f"{cause}{' at ' + ', '.join(named) if named else ''} {where}".strip())
            selects = "; ".join(f"select {select}" for select in selected.get((capture.number, prefix), []))
            print(f"FAIL {prefix} capture {capture.number}{'' if capture.anchor == prefix else ' (not swept)'}: "
                  f"fall {fall:.1f} ps, rise {rise:.1f} ps: {'; '.join(causes)} [{selects}]")
    print(f"every finding: {findings}")
    for problem in general + problems:
        print(f"FAIL: {problem}")
    if failed:
        print(f"FAIL: {sum(bool(capture.causes) for capture in captures)} of {len(captures)} captures")
        sys.exit(1)
    print(f"PASS: {len(controllers)} controllers, {len(captures)} captures of two pulses each, "
          f"each phase within {options.tolerance:g} ps of half the source period")


if __name__ == "__main__":
    main()
