#!/usr/bin/env python3
"""Runs every bench test on the RTL with the pointer bounds checks bound in."""
import argparse
import json
import os
import sys

from simulation import SimulationError, run_simulation


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--replace", nargs="*", default=[], help="files that stand in for RTL files of the same name")
    parser.add_argument("--tests", nargs="*", help="default: every run of the design's bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.load(open(args.design))
    replaced = {os.path.basename(path): path for path in args.replace}
    rtl = [replaced.pop(os.path.basename(path), path) for path in design["files"]]
    if replaced:
        fail(f"no RTL file to replace by {', '.join(replaced.values())}")
    sources = args.models + rtl + design["bench"]["files"] + ["tb/prbx_bounds.sv"]
    tests = args.tests or [arg.split("=", 1)[1] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]
    if not tests:
        fail("the design lists no bench run")

    failures = 0
    for test in tests:
        work = os.path.join(args.work, test)
        os.makedirs(work, exist_ok=True)
        try:
            log = run_simulation(args.simulate + f" +test={test}", sources, design["bench"]["top"], work, args.timeout,
                                 design.get("defines", []))
        except SimulationError as error:
            log = str(error)
        bounds = [line for line in log.splitlines() if "[bounds]" in line]
        if bounds:
            print(f"FAIL {test}: {bounds[0].strip()}")
            failures += 1
        elif "BENCH PASS" not in log or "BENCH FAIL" in log:
            print(f"FAIL {test}: the run did not pass ({work}/simulation.log)")
            failures += 1
        else:
            print(f"PASS {test}")
    if failures:
        fail(f"{failures} of {len(tests)} runs failed")
    print(f"bounds: {len(tests)} runs, no pointer past its array")


if __name__ == "__main__":
    main()
