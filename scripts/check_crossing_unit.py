#!/usr/bin/env python3
"""Crossing reset and FIFO testbench over its tests, power-ups and seeds, with the FIFO sizes of the top RTL."""
import argparse
import os
import re
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossing_sizes  # noqa: E402

TESTS = ["random", "core", "bf", "both"]
POWER_UPS = ["short:random", "short:unknown", "long:unknown"]
RESULT = re.compile(r"^prbx_crossing_tb (\w+), power-up (\w+) from (\w+) start, depths (\d+) and (\d+): "
                    r"(\d+) resets, (\d+) and (\d+) items through", re.M)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def file_list(options, sizes):
    """The testbench's list with the package and the sizes first and each replacement in place of its namesake."""
    replacements = {os.path.basename(path): os.path.abspath(path) for path in options.replace}
    lines = [os.path.abspath(options.package), sizes]
    for line in open(options.files).read().split():
        path = replacements.pop(os.path.basename(line), os.path.abspath(line))
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        lines.append(path)
    if replacements:
        fail(f"{', '.join(replacements)} replaces no file of {options.files}")
    return lines


def run(options, files, depths, test, power_up, start, seed):
    name = f"{test}.{power_up}.{start}.{seed}"
    log = os.path.join(options.work, name + ".log")
    command = options.simulate.format(files=files, top="prbx_crossing_tb", seed=seed)
    command += f" +test={test} +power_up={power_up} +start={start}"
    if power_up == "short":
        command += (f" +power_up_core_cycles={options.power_up_cycles[0]}"
                    f" +power_up_bf_cycles={options.power_up_cycles[1]}")
    with open(log, "w") as out:
        process = subprocess.Popen(["bash", "-c", command], stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return name, f"ran past {options.timeout} s", None
    text = open(log, errors="replace").read()
    errors = [line for line in text.splitlines() if " ERROR " in line]
    result = RESULT.search(text)
    if process.returncode != 0 or "\nBENCH PASS" not in text or "\n1 passed, 0 failed" not in text:
        reason = errors[0] if errors else "\n".join(text.splitlines()[-5:])
        return name, f"status {process.returncode}, {len(errors)} errors, first: {reason}", result
    if not result:
        return name, "no result line", None
    if power_up == "short":
        expected = (f"prbx_crossing_tb power-up: core_rst_n low for {options.power_up_cycles[0]} core_clk cycles, "
                    f"bf_rst_n for {options.power_up_cycles[1]} bf_clk cycles")
        if expected not in text.splitlines():
            return name, f"the testbench did not report the power-up ({expected})", result
    if result.group(1, 2, 3) != (test, power_up, start):
        return name, f"result line of another run: {result.group(0)}", result
    if result.group(4, 5) != (depths["IQ"], depths["BW"]):
        return name, f"depths {result.group(4)} and {result.group(5)}, not those of the RTL", result
    if int(result.group(7)) == 0 or int(result.group(8)) == 0:
        return name, f"no items through: {result.group(0)}", result
    return name, None, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="command line; {files} {top} {seed} are filled in")
    parser.add_argument("--rtl", default="rtl/prbx.sv", help="top RTL with the two FIFO instances")
    parser.add_argument("--package", default="rtl/prbx_pkg.sv")
    parser.add_argument("--files", default="tests/unit/prbx_crossing_tb.f")
    parser.add_argument("--replace", action="append", default=[], help="a source in place of its namesake")
    parser.add_argument("--tests", default=",".join(TESTS))
    parser.add_argument("--power-ups", default=",".join(POWER_UPS), help="power-up:start pairs")
    parser.add_argument("--power-up-cycles", help="core_clk and bf_clk cycles of the short power-up, as 32,4")
    parser.add_argument("--seeds", default="1-8", help="for example 1-8 or 3,4")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    if any(pair.startswith("short:") for pair in options.power_ups.split(",")):
        if not options.power_up_cycles or not re.fullmatch(r"\d+,\d+", options.power_up_cycles):
            fail("a short power-up needs --power-up-cycles CORE,BF")
        options.power_up_cycles = [int(cycles) for cycles in options.power_up_cycles.split(",")]

    os.makedirs(options.work, exist_ok=True)
    sizes = os.path.join(os.path.abspath(options.work), "prbx_crossing_sizes.sv")
    if os.path.exists(sizes):
        os.remove(sizes)
    text, depths = crossing_sizes.package(open(options.rtl).read())
    with open(sizes, "w") as out:
        out.write(text)

    files = os.path.join(os.path.abspath(options.work), "files.f")
    with open(files, "w") as out:
        out.write("".join(line + "\n" for line in file_list(options, sizes)))

    runs = []
    for pair in options.power_ups.split(","):
        power_up, _, start = pair.partition(":")
        for test in options.tests.split(","):
            for seed in seed_list(options.seeds):
                runs.append((test, power_up, start, seed))
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        outcomes = list(pool.map(lambda arguments: run(options, files, depths, *arguments), runs))

    failed = 0
    for (test, power_up, start, seed), (name, problem, result) in zip(runs, outcomes):
        if problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
    groups = {}
    for (test, power_up, start, seed), (name, problem, result) in zip(runs, outcomes):
        passed, total, items = groups.get((test, power_up, start), (0, 0, 0))
        groups[(test, power_up, start)] = (passed + (problem is None), total + 1,
                                           items + (int(result.group(7)) if result and not problem else 0))
    for (test, power_up, start), (passed, total, items) in groups.items():
        print(f"{test}, power-up {power_up} from {start} start: {passed} of {total} seeds pass, {items} IQ items")
    if failed:
        fail(f"{failed} of {len(runs)} runs")
    print(f"PASS: {len(runs)} runs")


if __name__ == "__main__":
    main()
