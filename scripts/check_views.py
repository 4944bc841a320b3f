#!/usr/bin/env python3
"""Reads the block's views back: abstract against the DEF, constraints on the netlist, models against the block."""
import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "check_views.tcl")

# PORTS BY SIDE AND CLASS
SAMPLES = [
    ("west", "fronthaul", ["fh_tdata[0]", "fh_tdata[127]", "fh_tkeep[15]", "fh_tvalid", "fh_tlast"]),
    ("west", "responses", ["rsp_tready", "rsp_tdata[0]", "rsp_tdata[63]", "rsp_tvalid"]),
    ("east", "IQ and weights", ["iq_tdata[0]", "iq_tdata[383]", "iq_tuser[2]", "iq_tvalid", "iq_tlast",
                                "bw_tdata[0]", "bw_tdata[255]", "bw_tvalid"]),
    ("east", "ready", ["iq_tready", "bw_tready"]),
    ("south", "strobe", ["sym_strobe"]),
]
FUNCTIONAL_CLOCKS = {"west": "core_clk", "east": "bf_clk", "south": "bf_clk"}
MODE_CLOCKS = {"func": FUNCTIONAL_CLOCKS, "capture": FUNCTIONAL_CLOCKS,
               "shift": {"west": "scan_clk", "east": "scan_clk", "south": "scan_clk"}}

EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_disable_timing", "set_disable_inferred_clock_gating", "set_logic_zero",
              "set_logic_one", "set_sense", "set_clock_sense")
SDC_COMMANDS = EXCEPTIONS + (
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_driving_cell", "set_input_transition", "set_load", "set_timing_derate",
    "set_input_delay", "set_output_delay", "set_max_transition", "set_max_capacitance", "set_max_fanout")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ABSTRACT AGAINST DEF
def read_def_pins(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    units = die = None
    pins = {}
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement += words
            if statement and statement[-1] == ";":
                add_def_pin(statement, pins)
                statement = []
    if units is None or die is None or not pins:
        stop(f"{path}: no units, die area or pins")
    scale = 1.0 / units
    return (die[0] * scale, die[1] * scale), {
        name: (direction, sorted((layer, tuple(round(value * scale, 4) for value in box)) for layer, box in shapes))
        for name, (direction, shapes) in pins.items()}


def add_def_pin(words, pins):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    shapes = []
    layers = []
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            numbers = [int(word) for word in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", word)]
            layers.append((words[index + 1], numbers[:4]))
        elif words[index] in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient != "N":
                stop(f"pin {name} has orientation {orient}, which this check does not turn")
            for layer, (x0, y0, x1, y1) in layers:
                shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
            layers = []
        index += 1
    # A special net's pin carries its shapes without a placement.
    for layer, box in layers:
        shapes.append((layer, tuple(box)))
    pins[name] = (direction, shapes)


def read_lef(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    size = None
    pins = {}
    obstructions = set()
    pin = layer = None
    block = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                block = "pin"
                pins[pin] = [None, []]
            elif words[0] == "OBS":
                block = "obs"
            elif words[0] == "DIRECTION" and block == "pin":
                pins[pin][0] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if block == "obs":
                    obstructions.add(layer)
            elif words[0] == "RECT" and block == "pin":
                pins[pin][1].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                block = None
            elif words[0] == "END" and block == "obs" and len(words) == 1:
                block = None
    if size is None or not pins:
        stop(f"{path}: no SIZE or no pins")
    return size, {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}, obstructions


def check_abstract(lef_path, def_path):
    die, def_pins = read_def_pins(def_path)
    size, lef_pins, obstructions = read_lef(lef_path)
    if abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
        fail(f"LEF size {size[0]} x {size[1]} differs from the die {die[0]} x {die[1]}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        fail(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail(f"pin {name} of the LEF is not in the DEF")
    moved = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if def_direction != lef_direction:
            fail(f"pin {name} is {lef_direction} in the LEF and {def_direction} in the DEF")
        if def_shapes != lef_shapes:
            moved += 1
            fail(f"pin {name} moved: LEF {lef_shapes[:2]} against DEF {def_shapes[:2]}")
    for net, use in (("VDD", "power"), ("VSS", "ground")):
        layers = {layer for layer, _ in lef_pins.get(net, (None, []))[1]}
        if layers != {"M7"}:
            fail(f"{use} pin {net} is on {sorted(layers) or 'no layer'}, not on M7 alone")
    missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in obstructions]
    if missing:
        fail(f"the LEF has no obstruction on {' '.join(missing)}")
    print(f"abstract: {size[0]} x {size[1]} um, {len(lef_pins)} pins, obstructions on "
          f"{' '.join(sorted(layer for layer in obstructions if re.fullmatch(r'M[0-9]', layer)))}, "
          f"{len(def_pins) - moved} of {len(def_pins)} pins as in the DEF")


# TIMER SESSIONS
def run_timer(args, name, env):
    log = os.path.join(args.work, f"{name}.log")
    command = shlex.split(args.timer) + [SCRIPT]
    full_env = dict(os.environ, DESIGN=args.design, THREADS=str(args.threads), VIEWS_DIR=args.views or ".",
                    FLOW_DIR=os.path.dirname(args.def_file) or ".", **env)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=full_env,
                                    timeout=args.time_limit).returncode
    except subprocess.TimeoutExpired:
        stop(f"{name}: the timer took longer than {args.time_limit} s")
    except OSError as error:
        stop(f"{name}: the timer cannot start: {error}")
    text = open(log).read()
    if status != 0:
        stop(f"{name}: the timer ended with {status}, see {log}")
    return text


def check_standalone(mode, sdc):
    """Only constraint commands, and a reason above each exception or group of alike exceptions."""
    lines = [line.rstrip("\n") for line in open(sdc)]
    commands = 0
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        commands += 1
        if words[0] not in SDC_COMMANDS:
            fail(f"{sdc}:{number + 1}: {words[0]} is not a constraint, so the file does not stand alone")
            continue
        if words[0] in EXCEPTIONS and "#" not in line:
            above = number - 1
            while above >= 0 and lines[above].split()[:1] == [words[0]]:
                above -= 1
            if above < 0 or not lines[above].lstrip().startswith("#"):
                fail(f"{sdc}:{number + 1}: {words[0]} has no reason above it")
    if not commands:
        fail(f"{sdc}: no constraint")


def check_same(args, mode, written, project):
    """The timer writes the same constraints back from the project's SDC and from the written one."""
    texts = []
    for label, sdc in (("project", project), ("views", written)):
        report = os.path.join(args.work, f"same_{mode}_{label}.sdc")
        run_timer(args, f"same_{mode}_{label}", {"TASK": "same", "SDC": os.path.abspath(sdc),
                  "NETLIST": os.path.abspath(args.netlist),
                  "SPEF": os.path.abspath(os.path.join(args.views, f"{args.design}_CORNER.spef")) if args.views else "",
                  "REPORT": report})
        if not os.path.isfile(report):
            stop(f"{mode}: the timer wrote no constraints for {sdc}")
        texts.append([line for line in open(report) if not line.startswith("#")])
    if not any(line.startswith("create_clock") for line in texts[0]):
        stop(f"{mode}: no clock written back from {project}")
    for number, (theirs, mine) in enumerate(zip(*texts)):
        if theirs != mine:
            fail(f"{mode}: {written} differs from {project} as read: {mine.strip()[:160]} against {theirs.strip()[:160]}")
            return
    if len(texts[0]) != len(texts[1]):
        fail(f"{mode}: {written} gives {len(texts[1])} constraints, {project} {len(texts[0])}")
        return
    print(f"constraints {mode}: {os.path.basename(written)} reads as {project} ({len(texts[0])} lines written back)")


def check_names(args, mode, sdc, netlist):
    text = run_timer(args, f"names_{mode}", {"TASK": "names", "CORNER": "SS", "SDC": os.path.abspath(sdc),
                                             "NETLIST": os.path.abspath(netlist)})
    if f"read {os.path.basename(sdc)}" not in text:
        stop(f"{sdc}: the session did not finish reading it")
    unmatched = [line for line in text.splitlines() if re.search(args.unmatched, line)]
    for line in unmatched:
        fail(f"{sdc}: {line.strip()} (matches nothing)")
    errors = [line for line in text.splitlines() if re.search(r"\bError\b|\bERROR\b", line)]
    for line in errors:
        fail(f"{sdc}: {line.strip()}")
    if not unmatched and not errors:
        print(f"constraints {mode}: {os.path.basename(sdc)} matches every name")


# MODELS AGAINST THE BLOCK
def port_budget_lines(mode):
    lines = []
    for side, _, ports in SAMPLES:
        clock = MODE_CLOCKS[mode][side]
        for port in ports:
            command = "set_input_delay" if port.endswith("tready") or port.startswith(("fh_", "sym_")) \
                else "set_output_delay"
            lines.append(f"{command} 0 -clock {clock} [get_ports {{{port}}}]")
    return lines


def comparison_sdcs(model_sdc, mode):
    """The model's SDC without its port budgets, plus zero budgets on the sampled ports from the clock pin."""
    if not os.path.isfile(model_sdc):
        stop(f"{model_sdc} does not exist")
    block = []
    wrapper = []
    for line in open(model_sdc):
        line = line.rstrip("\n")
        if line.startswith(("set_input_delay", "set_output_delay")):
            continue
        block.append(line)
        # The model's checks carry the block's derates, but its clock-to-output
        # arcs are nominal and take the derate of the instance at the top, as
        # they would in the SoC. The model has no inner objects.
        if re.search(r"\[get_(pins|cells|lib_cells) ", line):
            continue
        wrapper.append(line)
    budgets = port_budget_lines(mode)
    return "\n".join(block + budgets) + "\n", "\n".join(wrapper + budgets) + "\n"


def wrapper_netlist(netlist, design, path):
    header = []
    with open(netlist) as handle:
        for line in handle:
            if line.lstrip().startswith(("input", "output")):
                header.append(line.strip())
            elif header:
                break
    names = [line.rstrip(";").split()[-1] for line in header]
    if not names:
        stop(f"{netlist}: no port declarations")
    with open(path, "w") as handle:
        handle.write(f"module views_top ({', '.join(names)});\n")
        for line in header:
            handle.write(f"  {line}\n")
        handle.write(f"  {design} u_block (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
        handle.write("endmodule\n")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        port, side, value = line.split()
        slacks[(port, side)] = None if value == "none" else float(value)
    return slacks


def check_model(args, mode, corner, model, netlist, spef, model_sdc):
    if not os.path.isfile(model):
        stop(f"{model} does not exist")
    block_sdc, top_sdc = comparison_sdcs(model_sdc, mode)
    stem = os.path.join(args.work, f"{mode}_{corner}")
    open(f"{stem}_block.sdc", "w").write(block_sdc)
    open(f"{stem}_top.sdc", "w").write(top_sdc)
    top_netlist = os.path.join(args.work, "views_top.v")
    wrapper_netlist(netlist, args.design, top_netlist)
    ports = " ".join(port for _, _, names in SAMPLES for port in names)
    common = {"CORNER": corner, "PORTS": ports}
    text = run_timer(args, f"block_{mode}_{corner}", dict(common, TASK="block", NETLIST=os.path.abspath(netlist),
                     SPEF=os.path.abspath(spef), SDC=f"{stem}_block.sdc", REPORT=f"{stem}_block.txt"))
    for line in text.splitlines():
        if re.search(args.unmatched, line):
            fail(f"{mode} {corner} block session: {line.strip()}")
    text = run_timer(args, f"model_{mode}_{corner}", dict(common, TASK="model", NETLIST=top_netlist,
                     MODEL=os.path.abspath(model), SDC=f"{stem}_top.sdc", REPORT=f"{stem}_model.txt"))
    for line in text.splitlines():
        if re.search(args.unmatched, line):
            fail(f"{mode} {corner} model session: {line.strip()}")
    block = read_slacks(f"{stem}_block.txt")
    modelled = read_slacks(f"{stem}_model.txt")
    worst = (0.0, None)
    rows = []
    for side_name, group, names in SAMPLES:
        for port in names:
            for side in ("max", "min"):
                mine, theirs = block.get((port, side)), modelled.get((port, side), "missing")
                if theirs == "missing":
                    stop(f"{mode} {corner}: {port} {side} missing from the model's report")
                if mine is None and theirs is None:
                    rows.append(f"  {side_name:5} {port:15} {side}: no path in either")
                    continue
                if mine is None or theirs is None:
                    fail(f"{mode} {corner}: {port} {side} has a path in only one of block ({mine}) and model ({theirs})")
                    continue
                deviation = theirs - mine
                rows.append(f"  {side_name:5} {port:15} {side}: block {mine:9.1f} model {theirs:9.1f} "
                            f"deviation {deviation:+6.1f} ps")
                if abs(deviation) > abs(worst[0]):
                    worst = (deviation, f"{port} {side}")
                if abs(deviation) > args.tolerance:
                    fail(f"{mode} {corner}: {port} {side} slack {theirs:.1f} ps from the model, "
                         f"{mine:.1f} ps from the block, beyond {args.tolerance} ps")
    print(f"model {mode} {corner}: worst deviation {worst[0]:+.1f} ps ({worst[1]})")
    print("\n".join(rows))
    timed = [row for row in rows if "deviation" in row]
    if len(timed) < len(SAMPLES):
        fail(f"{mode} {corner}: only {len(timed)} port timings to compare")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="prbx", help="the block's cell name, which also names its views")
    parser.add_argument("--views", help="folder of the views; without it constraints are compared without parasitics")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef", help="abstract to compare with the DEF")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="constraints to read")
    parser.add_argument("--project-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the project's SDC that the --sdc of the same mode was written from")
    parser.add_argument("--netlist", help="final netlist without physical cells")
    parser.add_argument("--models", nargs="*", default=[], metavar="MODE:CORNER",
                        help="models DESIGN_MODE_CORNER.lib in --views to compare with the block")
    parser.add_argument("--timer", required=True, help="timer command line taking a Tcl script")
    parser.add_argument("--unmatched", required=True, help="regular expression of the timer's unmatched-name warnings")
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest slack deviation, ps")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for one timer session")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    checks = 0
    if args.lef:
        check_abstract(args.lef, args.def_file)
        checks += 1
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not os.path.isfile(path) or not args.netlist:
            stop(f"constraints {entry}: file or --netlist missing")
        check_standalone(mode, path)
        check_names(args, mode, path, args.netlist)
        checks += 1
    written = dict(entry.partition("=")[::2] for entry in args.sdc)
    for entry in args.project_sdc:
        mode, _, project = entry.partition("=")
        if mode not in written or not args.netlist or not os.path.isfile(project):
            stop(f"project constraints {entry}: no --sdc of that mode, no --netlist, or no file")
        check_same(args, mode, written[mode], project)
        checks += 1
    for entry in args.models:
        mode, _, corner = entry.partition(":")
        if not args.views or not args.netlist:
            stop("models need --views and --netlist")
        stem = os.path.join(args.views, args.design)
        check_model(args, mode, corner, f"{stem}_{mode}_{corner}.lib", args.netlist, f"{stem}_{corner}.spef",
                    f"{stem}_{mode}_model.sdc")
        checks += 1
    if not checks:
        stop("nothing to check")
    if failures:
        print(f"views: {len(failures)} failures")
        sys.exit(1)
    print(f"views: {checks} checks passed")


if __name__ == "__main__":
    main()
