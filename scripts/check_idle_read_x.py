#!/usr/bin/env python3
"""Runs every bench test on the RTL built with the memory wrappers' idle read check."""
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
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}, defining PRBX_IDLE_READ_X")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--replace", nargs="*", default=[], help="files that stand in for RTL files of the same name")
    parser.add_argument("--monitors", nargs="*", default=[], help="bound modules whose MONITOR lines are printed")
    parser.add_argument("--tests", nargs="*", help="default: every run of the design's bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.load(open(args.design))
    replaced = {os.path.basename(path): path for path in args.replace}
    rtl = [replaced.pop(os.path.basename(path), path) for path in design["files"]]
    if replaced:
        fail(f"no RTL file to replace by {', '.join(replaced.values())}")
    sources = args.models + rtl + design["bench"]["files"] + args.monitors
    tests = args.tests or [arg.split("=", 1)[1] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]
    if not tests:
        fail("the design lists no bench run")

    # A build without the define would pass on held words and prove nothing.
    if "PRBX_IDLE_READ_X" not in args.simulate:
        fail("the simulation command does not define PRBX_IDLE_READ_X")

    failures = 0
    for test in tests:
        work = os.path.join(args.work, test)
        os.makedirs(work, exist_ok=True)
        ended = None
        try:
            log = run_simulation(args.simulate + f" +test={test}", sources, design["bench"]["top"], work, args.timeout,
                                 design.get("defines", []))
        except SimulationError as error:
            path = os.path.join(work, "simulation.log")
            log = open(path, errors="replace").read() if os.path.isfile(path) else ""
            ended = str(error).splitlines()[0]
        lines = log.splitlines()
        errors = [line.strip() for line in lines if line.startswith("BENCH FAIL")]
        if errors or ended or "BENCH PASS" not in log:
            print(f"FAIL {test}: {errors[0] if errors else ended or 'no BENCH PASS'}")
            failures += 1
        else:
            print(f"PASS {test}")
        for line in lines:
            if line.startswith("MONITOR "):
                print(f"  {test}: {line[len('MONITOR '):]}")
    if failures:
        fail(f"{failures} of {len(tests)} runs failed with X on idle macro outputs")
    print(f"idle-read-x: {len(tests)} runs pass with X on every macro output outside its own read")


if __name__ == "__main__":
    main()
