#!/usr/bin/env python3
"""Clock insertion delay and skew per domain and mode, from the clock pin through its controller to every sink."""
import argparse
import os
import signal
import subprocess
import sys

INSERTION_PS = 350
SKEW_PS = 80
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def start(timer, layout, constraints, parasitics, log):
    environment = dict(os.environ, CLOCK_DEF=layout, CLOCK_SDC=constraints, CLOCK_SPEF=parasitics or "")
    try:
        return subprocess.Popen(timer.split() + [SCRIPT], stdout=open(log, "w"), stderr=subprocess.STDOUT,
                                env=environment, start_new_session=True)
    except FileNotFoundError:
        fail(f"{timer.split()[0]} is not installed")


def finish(process, log, timeout):
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        fail(f"the timer ran past {timeout} s ({log})")
    if process.returncode != 0:
        fail(f"the timer ended with status {process.returncode} ({log})")
    return [line.split() for line in open(log, errors="replace") if line.startswith("CLOCK ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--spef")
    parser.add_argument("--timer", default="openroad -exit -no_splash")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    for path in [options.layout] + [mode.partition("=")[2] for mode in options.mode]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(options.work, exist_ok=True)
    problems = []
    rows = []
    # One timer session a mode, all at once.
    sessions = []
    for mode in options.mode:
        name, _, constraints = mode.partition("=")
        log = os.path.join(options.work, f"clock_{name}.log")
        sessions.append((name, log, start(options.timer, options.layout, constraints, options.spef, log)))
    try:
        results = [(name, log, finish(process, log, options.timeout)) for name, log, process in sessions]
    finally:
        for _, _, process in sessions:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
    for name, log, lines in results:
        if ["CLOCK", "END"] not in lines and not any(line[1] == "NOTREE" for line in lines):
            fail(f"{name}: the timer's report is incomplete ({log})")
        for line in lines:
            if line[1] == "NOTREE":
                fail(f"{name}: no clock tree in {options.layout}: net {line[2]} drives {line[4]} clock pins")
            if line[1] in ("UNCONNECTED", "NOARRIVAL"):
                problems.append(f"{name}: {' '.join(line[2:])} has no clock")
        domains = [line for line in lines if line[1] == "DOMAIN"]
        if not domains:
            fail(f"{name}: no clock domain in the report ({log})")
        earliest = min(float(line[4]) for line in domains)
        latest = max(float(line[5]) for line in domains)
        for line in domains:
            domain, sinks, low, high = line[2], int(line[3]), float(line[4]), float(line[5])
            if domain == "untraced":
                problems.append(f"{name}: {sinks} clock pins reach no controller, such as {line[6]}")
                continue
            rows.append((name, domain, sinks, high, high - low, line[6], line[7]))
            if high > INSERTION_PS:
                problems.append(f"{name} {domain}: insertion {high:.1f} ps at {line[7]}")
            if high - low > SKEW_PS:
                problems.append(f"{name} {domain}: skew {high - low:.1f} ps")
        if len(domains) > 1 and name == "shift":
            # Both trees carry scan_clk in shift, so the skew spans them.
            rows.append((name, "both", sum(int(line[3]) for line in domains), latest, latest - earliest, "", ""))
            if latest - earliest > SKEW_PS:
                problems.append(f"{name}: skew across the domains {latest - earliest:.1f} ps")

    print(f"{'mode':8} {'domain':12} {'sinks':>6} {'insertion':>10} {'skew':>7}  earliest and latest sink")
    for name, domain, sinks, insertion, skew, first, last in rows:
        print(f"{name:8} {domain:12} {sinks:6d} {insertion:10.1f} {skew:7.1f}  {first} {last}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: insertion within {INSERTION_PS} ps and skew within {SKEW_PS} ps in every mode")


if __name__ == "__main__":
    main()
