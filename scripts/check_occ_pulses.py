#!/usr/bin/env python3
"""Clock controller pulses in a gate-level netlist: functional, shift and capture."""
import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, NetlistError, escaped, kit_models, write_variant_models  # noqa: E402
from simulation import run_simulation, SimulationError  # noqa: E402
from check_scan_shift import read_chains  # noqa: E402

SCAN_HALF_PS = 5000
CONTROL_FLOPS = 5
SELECT_DELAY_CELLS = 3
FUNCTIONAL_TOGGLES = 264
LEAVES = 3
PASS_THROUGH = re.compile(r"^(BUF|HB)")
CELL_MODULE = re.compile(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", re.S)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class Controller:
    """One clock controller found in the flat netlist by its instance prefix."""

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
        self.root = cells["u_output_mux.u_output"][1].get("Y")
        self.leaves = []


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


def write_timed_variants(masters, files, path):
    """Copies of the kit's RVT cell models under each L and SL name, with their timing blocks.

    SDF annotates a cell by its type, so every threshold needs a model of its
    own name with its own specify block. Returns the cells that have no model.
    """
    texts = {}
    for model in files:
        for match in CELL_MODULE.finditer(open(model).read()):
            texts[match.group(1)] = match.group(0)
    missing = []
    with open(path, "w") as out:
        for master in sorted(set(masters)):
            if master in texts:
                continue
            base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
            if base not in texts:
                missing.append(master)
                continue
            body = re.sub(r"^module\s+\w+", f"module {master}", texts[base])
            out.write(f"`timescale 1ns/10ps\n`celldefine\n{body}\n`endcelldefine\n\n")
    return missing


def without_first_stage_checks(sdf, path):
    """Copies an SDF without the timing checks of the controllers' first synchronizer stages.

    That stage samples the asynchronous fall of scan_en and may see the runt
    of the control mux, so it can go metastable by design. The simulator would
    turn its violation into an unknown that the second stage never resolves,
    so the copy leaves the stage to take the value at the edge, which stands
    for either resolution. Returns the number of stages changed.
    """
    first_stage = re.compile(r"\(INSTANCE u_\w+_occ\\\.u_capture_sync\\\.stage1\b")
    changed = 0
    inside = False
    depth = 0
    with open(sdf) as source, open(path, "w") as out:
        for line in source:
            if line.startswith(" (CELL"):
                inside = False
            elif first_stage.search(line):
                inside = True
                changed += 1
            if depth or (inside and line.strip().startswith("(TIMINGCHECK")):
                depth += line.count("(") - line.count(")")
                continue
            out.write(line)
    return changed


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
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        outputs = {port for port, direction in models.get(base, []) if direction == "output"}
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


def write_testbench(path, netlist, controllers, periods, shift_length, patterns, captures, tolerance, sdf):
    lines = ["`timescale 1ps/1fs", "", "module occ_pulses_tb;", ""]
    for port, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'wire' if direction == 'output' else 'reg'} {vector}{port};")
    lines += ["", "  // DESIGN", f"  {escaped(netlist.top)} dut ("]
    lines.append(",\n".join(f"    .{escaped(port)}({port})" for port in sorted(netlist.ports)))
    lines += ["  );", ""]
    if sdf:
        lines += ["  // ROUTED DELAYS", f"  initial $sdf_annotate(\"{os.path.abspath(sdf)}\", dut);", ""]
    lines += ["  int errors = 0;", "  int capture = 0;",
              "  int phase = 0;            // 0 functional, 1 shift, 2 capture, 3 mode change", ""]

    # CLOCKS AND MONITORS
    points = []
    for index, controller in enumerate(controllers):
        half = periods[controller.source] / 2
        source = controller.source
        name = f"domain{index}"
        lines += [
            f"  // {controller.prefix} on {source}",
            f"  always #({half:.4f}) {source} = ~{source};",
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
            "        errors++;",
            f"        $display(\"OCC ERROR {controller.prefix} shift pulse of %0.3f ps\", $realtime - {name}_rise);",
            "      end",
            f"      if (phase != 1 && (($realtime - {name}_rise) < {half - tolerance:.4f} || ($realtime - {name}_rise) > {half + tolerance:.4f})) begin",
            "        errors++;",
            f"        $display(\"OCC ERROR {controller.prefix} pulse of %0.3f ps in phase %0d\", $realtime - {name}_rise, phase);",
            "      end",
            "    end",
            "  end",
            "",
        ]
        points.append((f"{name}_root", f"dut.{escaped(controller.output)}.Y", f"{controller.prefix} root"))
        for number, leaf in enumerate(controller.leaves):
            points.append((f"{name}_leaf{number}", f"dut.{escaped(leaf)}.CLK", leaf))

    # PULSE WIDTHS
    for name, signal, _ in points:
        lines += width_monitor(name, signal)
    lines.append("")

    # SWITCH TO THE SOURCE CLOCK
    # The first edge at each control flop after scan_en falls, and the fall of
    # its scan enable, both counted from scan_en's fall.
    lines += ["  realtime scan_en_fall = 0;", "  always @(negedge scan_en) scan_en_fall = $realtime;"]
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

    # IDLE STATE
    lines.append("  task automatic check_idle();")
    for controller in controllers:
        for flop in controller.flops:
            lines += [
                f"    if (dut.{escaped(flop)}.QN !== 1'b1) begin",
                "      errors++;",
                f"      $display(\"OCC ERROR {flop} holds %b after the load\", ~dut.{escaped(flop)}.QN);",
                "    end",
            ]
    lines += ["  endtask", ""]

    # STATE AFTER A CAPTURE
    lines.append("  task automatic check_done();")
    for controller in controllers:
        for flop in controller.flops:
            lines += [
                f"    if (dut.{escaped(flop)}.QN !== {end_state(flop)}) begin",
                "      errors++;",
                f"      $display(\"OCC ERROR {flop} holds %b after capture %0d\", ~dut.{escaped(flop)}.QN, capture);",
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

    # SEQUENCE
    lines.append("  initial begin")
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input":
            value = "'1" if port in ("core_rst_n", "bf_rst_n") else "'0"
            lines.append(f"    {port} = {value};")
    lines += ["", "    // functional mode: every source edge passes"]
    lines.append("    #(200000);")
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
                "      errors++;",
                f"      $display(\"OCC ERROR {controller.prefix} passed %0d edges in 400 ns of functional mode{window}\", domain{index}_edges);",
                "    end",
            ]
        lines.append(f"    $display(\"OCC FUNCTIONAL{window} {' '.join(f'{c.prefix} %0d' for c in controllers)}\", "
                     f"{', '.join(f'domain{index}_edges' for index in range(len(controllers)))});")
    lines += [
        "",
        "    // test mode, entered in shift; the mode select is static",
        "    phase = 3;",
        "    scan_en = 1'b1;",
        "    #(1000) test_mode = 1'b1;",
        "    #(20000);",
        "    phase = 1;",
    ]
    for number, (anchor, offset) in enumerate(captures):
        lines += [f"    // capture {number}", f"    capture = {number};"]
        for index in range(len(controllers)):
            lines.append(f"    domain{index}_edges = 0;")
        lines += ["    load();", f"    #({SCAN_HALF_PS});"]
        for index, controller in enumerate(controllers):
            lines += [
                f"    if (domain{index}_edges != {shift_length}) begin",
                "      errors++;",
                f"      $display(\"OCC ERROR {controller.prefix} gave %0d edges for {shift_length} shift cycles\", domain{index}_edges);",
                "    end",
                f"    domain{index}_edges = 0;",
            ]
        lines.append("    check_idle();")
        if anchor is not None:
            lines.append(f"    @(posedge {anchor});")
        lines += [f"    #({offset});", "    phase = 2;", "    scan_en = 1'b0;", "    #(40000);", "    check_done();", "    report_switch();",
                  "    scan_en = 1'b1;", "    phase = 1;", f"    #({SCAN_HALF_PS});"]
        for index, controller in enumerate(controllers):
            period = periods[controller.source]
            lines += [
                f"    if (domain{index}_edges != 2 || domain{index}_second - domain{index}_first < {period - tolerance:.4f}"
                f" || domain{index}_second - domain{index}_first > {period + tolerance:.4f}) begin",
                "      errors++;",
                f"      $display(\"OCC ERROR {controller.prefix} capture {number}: %0d pulses, the first two %0.3f ps apart\","
                f" domain{index}_edges, domain{index}_second < 0 ? 0.0 : domain{index}_second - domain{index}_first);",
                "    end",
                f"    domain{index}_first = -1;",
                f"    domain{index}_second = -1;",
            ]
        lines.append(f"    $display(\"OCC CAPTURE {number} {' '.join(f'{c.prefix} %0d' for c in controllers)}\", "
                     f"{', '.join(f'domain{index}_edges' for index in range(len(controllers)))});")
    for name, _, label in points:
        lines.append(f"    $display(\"OCC WIDTH {name} high %0.3f %0.3f low %0.3f {label}\", "
                     f"{name}_high_min, {name}_high_max, {name}_low_min);")
    lines += [
        f"    $display(\"OCC RESULT captures {len(captures)} errors %0d\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain report of a stitched netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command line; {files} {top} {work} are filled in")
    parser.add_argument("--captures", type=int, default=6)
    parser.add_argument("--phases", type=int, default=0,
                        help="captures at this many phases of each source period instead of --captures")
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
            delay = max(controller.select_delay)
            print(f"{controller.prefix}: source {controller.source} ({periods[controller.source]:.3f} ps), "
                  f"{len(controller.flops)} control flops, {delay} delay cells on the control select")
            if delay < SELECT_DELAY_CELLS:
                problems.append(f"{controller.prefix}: the control select falls through {delay} delay cells, "
                                f"not {SELECT_DELAY_CELLS}, so the source clock can reach the control flops "
                                f"before their scan enable falls")

        # LOAD BY SHIFTING
        if options.chains:
            shift_length, patterns = shift_pattern(read_chains(options.chains), controllers)
        else:
            # Without chains the control flops load their idle state through
            # their own logic, which holds them at 0 while scan_en is 1.
            shift_length, patterns = 8, {}

        # Falls of scan_en spread over both source periods, or set at even
        # phases after a rising edge of each source in turn.
        if options.phases:
            captures = [(controller.source, round(periods[controller.source] * index / options.phases, 3))
                        for controller in controllers for index in range(options.phases)]
        else:
            span = max(periods[controller.source] for controller in controllers)
            captures = [(None, round(span * index / options.captures + 37.5 * index, 3))
                        for index in range(options.captures)]
        for controller in controllers:
            controller.leaves = find_leaves(controller, netlist, LEAVES)

        os.makedirs(options.work, exist_ok=True)
        variants = os.path.join(options.work, "cell_variants.v")
        masters = [master for master, _, _ in netlist.instances]
        if options.sdf:
            if not os.path.isfile(options.sdf):
                fail(f"{options.sdf} does not exist")
            missing = write_timed_variants(masters, files, variants)
        else:
            missing = write_variant_models(masters, models, variants)
        missing = [master for master in missing if not any(master in open(model).read() for model in options.models)]
        if missing:
            fail(f"no model for {', '.join(missing)}")
        sdf = None
        if options.sdf:
            sdf = os.path.join(options.work, "routed.sdf")
            stages = without_first_stage_checks(options.sdf, sdf)
            if stages != len(controllers):
                fail(f"{options.sdf} holds {stages} first synchronizer stages, not {len(controllers)}")
        bench = os.path.join(options.work, "occ_pulses_tb.sv")
        write_testbench(bench, netlist, controllers, periods, shift_length, patterns, captures, options.tolerance,
                        sdf)
        sources = files + [variants] + options.models + [options.netlist, bench]
        log = run_simulation(options.simulate, sources, "occ_pulses_tb", options.work, options.timeout)
    except (NetlistError, SimulationError) as error:
        fail(str(error))

    # RESULT
    for line in log.splitlines():
        if line.startswith("OCC CAPTURE"):
            anchor, offset = captures[int(line.split()[2])]
            line += f" (scan_en falls {offset} ps after {'a rising edge of ' + anchor if anchor else 'the load'})"
        if line.startswith(("OCC ERROR", "OCC FUNCTIONAL", "OCC CAPTURE")):
            print(line)

    # SCAN ENABLES AGAINST THE FIRST CONTROL EDGE
    # A control flop whose first source edge comes before its scan enable is
    # low, or within the flop's setup time after it, shifts at speed.
    closest = {}
    for words in (line.split() for line in log.splitlines() if line.startswith("OCC SWITCH")):
        edge, enable = float(words[5]), float(words[7])
        if enable >= 0 and edge >= 0 and (words[3] not in closest or edge - enable < closest[words[3]][0]):
            closest[words[3]] = (edge - enable, words[2], edge, enable)
    for flop, (gap, capture, edge, enable) in sorted(closest.items()):
        print(f"{flop}: first source edge {gap:.1f} ps after its scan enable fell at the closest, "
              f"in capture {capture} ({edge:.1f} and {enable:.1f} ps after scan_en)")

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
    words = result[0].split()
    if int(words[5]):
        problems.append(f"{words[5]} errors in the simulation")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: {len(controllers)} controllers, {len(captures)} captures of two pulses each, "
          f"each phase within {options.tolerance:g} ps of half the source period")


if __name__ == "__main__":
    main()
