#!/usr/bin/env python3
"""Counts the routed netlist's instances by the step that added them."""
import argparse
import collections
import re
import sys

# Each step names its cells; the rest come from synthesis.
STEPS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clknet)|_clock\d*$|_input\d*$|_control_delay\d*$|_scan_delay\d*$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"_port_buffer$|_scan_enable_buffer$")),
    ("repair", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|gate_clone|place)\d+$|^(input|output)\d+$")),
    ("taps and fill", re.compile(r"^(TAP_|FILLER_|PHY_|DECAP_|WELLTAP)")),
    ("spares", re.compile(r"^spare_")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    args = parser.parse_args()

    text = re.sub(r"//[^\n]*", "", open(args.netlist).read())
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    counts = collections.Counter()
    cells = 0
    for cell, name in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        step = next((step for step, pattern in STEPS if pattern.search(name)), "synthesis")
        if step == "synthesis" and cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            step = "taps and fill"
        counts[step] += 1
        cells += 1
    if not cells:
        print(f"FAIL: no instance read from {args.netlist}")
        sys.exit(1)
    for step in ("synthesis", "clock tree", "hold buffers", "port buffers", "repair", "spares"):
        print(f"{step:<14} {counts[step]:>7}")
    routed = cells - counts["taps and fill"]
    print(f"{'routed':<14} {routed:>7}  (taps and fill left out: {counts['taps and fill']})")


if __name__ == "__main__":
    main()
