#!/usr/bin/env python3
"""Package of the crossing FIFOs' widths and depths, copied from their instances in the top RTL."""
import argparse
import re
import sys

FIFOS = {"IQ": "u_iq_fifo", "BW": "u_bw_fifo"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def instance_parameters(text, instance):
    # Comments go first, so that a commented-out instance is never read.
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.findall(r"\bprbx_cdc_fifo\s*#\s*\((.*?)\)\s*" + instance + r"\s*\(", text, flags=re.S)
    if len(found) != 1:
        fail(f"{len(found)} prbx_cdc_fifo instances named {instance}, expected 1")

    parameters = {}
    for name, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found[0]):
        parameters[name] = " ".join(value.split())
    for name in ("WIDTH", "DEPTH"):
        if not parameters.get(name):
            fail(f"{instance} sets no {name}")
    return parameters


def package(text):
    """The package text and the depths, by prefix."""
    lines = ["package prbx_crossing_sizes;", "", "  import prbx_pkg::*;", ""]
    depths = {}
    for prefix, instance in FIFOS.items():
        parameters = instance_parameters(text, instance)
        lines.append(f"  localparam int {prefix}_WIDTH = {parameters['WIDTH']};")
        lines.append(f"  localparam int {prefix}_DEPTH = {parameters['DEPTH']};")
        depths[prefix] = parameters["DEPTH"]
        print(f"{instance}: WIDTH {parameters['WIDTH']}, DEPTH {parameters['DEPTH']}")
    return "\n".join(lines + ["", "endpackage", ""]), depths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="top RTL file")
    parser.add_argument("--out", required=True, help="package file to write")
    args = parser.parse_args()

    text, _ = package(open(args.rtl).read())
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
