#!/usr/bin/env python3
"""Four-state run of the RTL: no control output is unknown after the power-up reset."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import run_simulation, SimulationError  # noqa: E402


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="*", help="sources in place of the design's")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--replace", action="append", default=[], help="a source in place of its namesake")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "x_check_tb.sv"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command line; {files} {top} {work} are filled in")
    parser.add_argument("--core-reset-cycles", type=int, required=True, help="core_rst_n low at power-up")
    parser.add_argument("--bf-reset-cycles", type=int, required=True, help="bf_rst_n low at power-up")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    if not os.path.isfile(options.design):
        fail(f"{options.design} does not exist")
    design = json.load(open(options.design))
    files = options.files
    if files is None:
        files = design["files"]
    replacements = {os.path.basename(path): path for path in options.replace}
    files = [replacements.pop(os.path.basename(path), path) for path in files]
    if replacements:
        fail(f"{', '.join(replacements)} replaces no source of the design")
    os.makedirs(options.work, exist_ok=True)
    try:
        simulate = options.simulate + (f" +core_reset_cycles={options.core_reset_cycles}"
                                       f" +bf_reset_cycles={options.bf_reset_cycles}")
        log = run_simulation(simulate, options.models + files + [options.bench], "x_check_tb",
                             options.work, options.timeout, design.get("defines", []))
    except SimulationError as error:
        fail(str(error))

    # RESULT
    for line in log.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    power_up = (f"core_rst_n low for {options.core_reset_cycles} core_clk cycles, "
                f"bf_rst_n for {options.bf_reset_cycles} bf_clk cycles")
    if not any(line.startswith("XCHECK START") and line.endswith(power_up) for line in log.splitlines()):
        fail(f"the simulation did not report a power-up with {power_up}")
    result = [line.split() for line in log.splitlines() if line.startswith("XCHECK RESULT")]
    if len(result) != 1 or len(result[0]) != 6:
        fail("the simulation printed no result line")
    outputs, unknown = int(result[0][3]), int(result[0][5])
    checked = sum(line.startswith(("XCHECK KNOWN", "XCHECK UNKNOWN")) for line in log.splitlines())
    if checked != outputs:
        fail(f"{checked} outputs reported, {outputs} expected")
    if unknown:
        fail(f"{unknown} of {outputs} control outputs are unknown after reset")
    print(f"PASS: {outputs} control outputs known after reset")


if __name__ == "__main__":
    main()
