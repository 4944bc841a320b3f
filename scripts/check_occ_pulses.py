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
PASS_THROUGH = re.compile(r"^(BUF|HB)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class Controller:
    """One clock controller found in the flat netlist by its instance prefix."""

    def __init__(self, prefix, netlist, drivers):
        self.prefix = prefix
        cells = {name[len(prefix) + 1:]: (master, pins) for master, name, pins in netlist.instances
                 if name.startswith(prefix + ".")}
        for part in ("u_output_mux.u_output", "u_output_mux.u_pass0", "u_control_select"):
            if part not in cells:
                raise NetlistError(f"{prefix} has no cell {part}")
        self.output = f"{prefix}.u_output_mux.u_output"
        self.source = trace_to_port(cells["u_output_mux.u_pass0"][1].get("B"), drivers)
        if self.source is None:
            raise NetlistError(f"{prefix}: the source clock does not come from a port")
        self.flops = sorted(f"{prefix}.{name}" for name, (master, _) in cells.items()
                            if master.startswith(("DFF", "SDF")))
        select = cells["u_control_select"][1]
        self.select_delay = [count_delay_cells(select.get(pin), drivers) for pin in ("A", "B")]


def trace_to_port(net, drivers):
    while net is not None:
        if net not in drivers:
            return net
        master, _, pins = drivers[net]
        if not PASS_THROUGH.match(master):
            return None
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


def write_testbench(path, netlist, controllers, periods, shift_length, patterns, captures):
    lines = ["`timescale 1ps/1fs", "", "module occ_pulses_tb;", ""]
    for port, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'wire' if direction == 'output' else 'reg'} {vector}{port};")
    lines += ["", "  // DESIGN", f"  {escaped(netlist.top)} dut ("]
    lines.append(",\n".join(f"    .{escaped(port)}({port})" for port in sorted(netlist.ports)))
    lines += ["  );", "", "  int errors = 0;", "  int phase = 0;            // 0 functional, 1 shift, 2 capture, 3 mode change", ""]

    # CLOCKS AND MONITORS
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
            f"      if (phase == 1 && (($realtime - {name}_rise) < {SCAN_HALF_PS - 1} || ($realtime - {name}_rise) > {SCAN_HALF_PS + 1})) begin",
            f"        errors++;",
            f"        $display(\"OCC ERROR {controller.prefix} shift pulse of %0.3f ps\", $realtime - {name}_rise);",
            "      end",
            f"      if (phase != 1 && (($realtime - {name}_rise) < {half - 1:.4f} || ($realtime - {name}_rise) > {half + 1:.4f})) begin",
            f"        errors++;",
            f"        $display(\"OCC ERROR {controller.prefix} pulse of %0.3f ps in phase %0d\", $realtime - {name}_rise, phase);",
            "      end",
            "    end",
            "  end",
            "",
        ]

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
    for index, controller in enumerate(controllers):
        lines.append(f"    domain{index}_edges = 0;")
    lines.append("    #(400000);")
    for index, controller in enumerate(controllers):
        count = int(400000 // periods[controller.source])
        lines += [
            f"    if (domain{index}_edges < {count} || domain{index}_edges > {count + 1}) begin",
            "      errors++;",
            f"      $display(\"OCC ERROR {controller.prefix} passed %0d edges in 400 ns of functional mode\", domain{index}_edges);",
            "    end",
        ]
    lines += [
        f"    $display(\"OCC FUNCTIONAL {' '.join(f'{c.prefix} %0d' for c in controllers)}\", "
        f"{', '.join(f'domain{index}_edges' for index in range(len(controllers)))});",
        "",
        "    // test mode, entered in shift; the mode select is static",
        "    phase = 3;",
        "    scan_en = 1'b1;",
        "    #(1000) test_mode = 1'b1;",
        "    #(20000);",
        "    phase = 1;",
    ]
    for capture, offset in enumerate(captures):
        lines += [
            f"    // capture {capture}",
        ]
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
        lines += ["    check_idle();", f"    #({offset});", "    phase = 2;", "    scan_en = 1'b0;", "    #(40000);",
                  "    scan_en = 1'b1;", "    phase = 1;", f"    #({SCAN_HALF_PS});"]
        for index, controller in enumerate(controllers):
            period = periods[controller.source]
            lines += [
                f"    if (domain{index}_edges != 2 || domain{index}_second - domain{index}_first < {period - 1:.4f}"
                f" || domain{index}_second - domain{index}_first > {period + 1:.4f}) begin",
                "      errors++;",
                f"      $display(\"OCC ERROR {controller.prefix} capture {capture}: %0d pulses, the first two %0.3f ps apart\","
                f" domain{index}_edges, domain{index}_second < 0 ? 0.0 : domain{index}_second - domain{index}_first);",
                "    end",
                f"    domain{index}_first = -1;",
                f"    domain{index}_second = -1;",
            ]
        lines.append(f"    $display(\"OCC CAPTURE {capture} {' '.join(f'{c.prefix} %0d' for c in controllers)}\", "
                     f"{', '.join(f'domain{index}_edges' for index in range(len(controllers)))});")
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

        # Falls of scan_en spread over both source periods.
        span = max(periods[controller.source] for controller in controllers)
        captures = [round(span * index / options.captures + 37.5 * index, 3) for index in range(options.captures)]

        os.makedirs(options.work, exist_ok=True)
        variants = os.path.join(options.work, "cell_variants.v")
        missing = write_variant_models([master for master, _, _ in netlist.instances], models, variants)
        missing = [master for master in missing if not any(master in open(model).read() for model in options.models)]
        if missing:
            fail(f"no model for {', '.join(missing)}")
        bench = os.path.join(options.work, "occ_pulses_tb.sv")
        write_testbench(bench, netlist, controllers, periods, shift_length, patterns, captures)
        sources = files + [variants] + options.models + [options.netlist, bench]
        log = run_simulation(options.simulate, sources, "occ_pulses_tb", options.work, options.timeout)
    except (NetlistError, SimulationError) as error:
        fail(str(error))

    # RESULT
    for line in log.splitlines():
        if line.startswith(("OCC ERROR", "OCC FUNCTIONAL", "OCC CAPTURE")):
            print(line)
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
    print(f"PASS: {len(controllers)} controllers, {len(captures)} captures of two pulses each")


if __name__ == "__main__":
    main()
