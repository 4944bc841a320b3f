#!/usr/bin/env python3
"""Clock insertion delay and skew per domain and mode, and scan_en against the clock controllers' first edges."""
import argparse
import os
import signal
import subprocess
import sys

INSERTION_PS = 350
SKEW_PS = 80
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
SCAN_ENABLE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_enable_timing.tcl")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def start(timer, design, layout, constraints, parasitics, log):
    environment = dict(os.environ, DESIGN=design, CLOCK_DEF=layout, CLOCK_SDC=constraints, CLOCK_SPEF=parasitics or "")
    return launch(timer, SCRIPT, environment, log)


def start_scan_enable(timer, design, layout, constraints, corner, parasitics, log):
    environment = dict(os.environ, DESIGN=design, SCAN_ENABLE_DEF=layout, SCAN_ENABLE_SDC=constraints,
                       SCAN_ENABLE_CORNER=corner, SCAN_ENABLE_SPEF=parasitics)
    return launch(timer, SCAN_ENABLE_SCRIPT, environment, log)


def launch(timer, script, environment, log):
    try:
        return subprocess.Popen(timer.split() + [script], stdout=open(log, "w"), stderr=subprocess.STDOUT,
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
    return [line.split() for line in open(log, errors="replace") if line.startswith(("CLOCK ", "SCANEN "))]


def annotation_problems(name, lines, log, parasitics, problems):
    """A net on which the parasitics did not attach is a part of the check that did not run."""
    if not parasitics or parasitics == "none":
        return
    counts = [line for line in lines if line[1] == "ANNOTATION"]
    if len(counts) != 1:
        fail(f"{name}: no count of nets without parasitics ({log})")
    missing = [line for line in lines if line[1] == "UNANNOTATED"]
    if missing or int(counts[0][2]) != 0:
        problems.append(f"{name}: {counts[0][2]} loaded nets took no parasitics from {parasitics}, "
                        f"such as {' '.join(missing[0][2:]) if missing else 'an unlisted one'}")


def scan_enable_rows(corner, lines, log, problems, parasitics):
    """Slack of scan_en's fall at the scan enable pins against the first capture edge and the control mux switch."""
    annotation_problems(f"scan_en {corner}", lines, log, parasitics, problems)
    if ["SCANEN", "END"] not in lines:
        fail(f"scan_en {corner}: the timer's report is incomplete ({log})")
    pins = [line for line in lines if line[1] == "PINS"]
    if len(pins) != 1:
        fail(f"scan_en {corner}: no count of scan enable pins ({log})")
    expected = {"capture": int(pins[0][3]), "control": int(pins[0][5])}
    counted = {"capture": 0, "control": 0}
    rows = []
    for line in lines:
        if line[1] in ("NOARRIVAL", "NOPATH"):
            problems.append(f"scan_en {corner}: {' '.join(line[2:])} has no arrival")
        elif line[1] == "SWITCH":
            values = dict(zip(line[4::2], line[5::2]))
            print(f"scan_en {corner} {line[2]}: control select falls {values['switch']} ps after scan_en falls, "
                  f"first control edge at the {line[3]} pin no sooner than {values['first_control_edge']} ps, "
                  f"first capture edge no sooner than {values['first_capture_edge']} ps")
        elif line[1] == "CHECK":
            check, clock, count, slack, pin, arrival, required = line[2:9]
            counted[check] += int(count)
            rows.append((corner, check, clock, int(count), float(slack), float(arrival), float(required), pin))
            if float(slack) < 0:
                problems.append(f"scan_en {corner} {check} {clock}: slack {float(slack):.1f} ps at {pin}")
    for check, count in expected.items():
        if counted[check] != count:
            problems.append(f"scan_en {corner}: {counted[check]} of {count} {check} scan enable pins timed")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="prbx", help="the block, which sets the regfile's views")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC")
    parser.add_argument("--spef")
    parser.add_argument("--scan-enable", action="append", default=[], help="CORNER=SPEF, scan_en against capture; none for a netlist")
    parser.add_argument("--scan-enable-sdc", help="capture mode constraints for the scan_en check")
    parser.add_argument("--timer", default="openroad -exit -no_splash")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    if not options.mode and not options.scan_enable:
        fail("neither a mode nor a scan_en corner was given")
    if options.scan_enable and not options.scan_enable_sdc:
        fail("the scan_en check needs the capture constraints (--scan-enable-sdc)")
    scan_enable = [corner.partition("=")[::2] for corner in options.scan_enable]
    paths = [options.layout] + [mode.partition("=")[2] for mode in options.mode] + [spef for _, spef in scan_enable if spef != "none"]
    if options.scan_enable:
        paths.append(options.scan_enable_sdc)
    for path in paths:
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
        sessions.append((name, log, start(options.timer, options.design, options.layout, constraints,
                                          options.spef, log)))
    for corner, parasitics in scan_enable:
        log = os.path.join(options.work, f"scan_enable_{corner}.log")
        sessions.append((f"scan_en {corner}", log, start_scan_enable(options.timer, options.design, options.layout,
                                                                     options.scan_enable_sdc, corner, parasitics,
                                                                     log)))
    try:
        results = [(name, log, finish(process, log, options.timeout)) for name, log, process in sessions]
    finally:
        for _, _, process in sessions:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
    scan_rows = []
    for name, log, lines in results:
        if name.startswith("scan_en "):
            corner = name.split()[1]
            scan_rows += scan_enable_rows(corner, lines, log, problems, dict(scan_enable)[corner])
            continue
        if ["CLOCK", "END"] not in lines and not any(line[1] == "NOTREE" for line in lines):
            fail(f"{name}: the timer's report is incomplete ({log})")
        annotation_problems(name, lines, log, options.spef, problems)
        for line in lines:
            if line[1] == "NOTREE":
                fail(f"{name}: no clock tree in {options.layout}: net {line[2]} drives {line[4]} clock pins")
            if line[1] in ("UNCONNECTED", "NOARRIVAL"):
                problems.append(f"{name}: {' '.join(line[2:])} has no clock")
        for line in lines:
            if line[1] == "PIN":
                print(f"{name}: {line[3]} ps of the insertion come from the {line[2]} pin's modelled driver and wire")
            if line[1] == "TIED" and line[2] != "0":
                print(f"{name}: {line[2]} clock pins held by a tie cell (spare flops) are no sinks")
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

    if rows:
        print(f"{'mode':8} {'domain':12} {'sinks':>6} {'insertion':>10} {'skew':>7}  earliest and latest sink")
    for name, domain, sinks, insertion, skew, first, last in rows:
        print(f"{name:8} {domain:12} {sinks:6d} {insertion:10.1f} {skew:7.1f}  {first} {last}")
    if scan_rows:
        # Times count from scan_en's fall at its pin; "low by" is the latest
        # time at which the worst pin's fall still meets its first edge.
        print(f"{'corner':6} {'check':8} {'domain':9} {'pins':>6} {'slack':>8} {'falls':>8} {'low by':>8}  worst pin")
    for corner, check, clock, count, slack, arrival, required, pin in scan_rows:
        print(f"{corner:6} {check:8} {clock:9} {count:6d} {slack:8.1f} {arrival:8.1f} {required:8.1f}  {pin}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    if rows:
        print(f"PASS: insertion within {INSERTION_PS} ps and skew within {SKEW_PS} ps in every mode")
    if scan_rows:
        print(f"PASS: scan_en falls at every scan enable pin ahead of its first source edge, "
              f"{' and '.join(corner for corner, _ in scan_enable)}")


if __name__ == "__main__":
    main()
