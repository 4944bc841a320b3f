#!/usr/bin/env python3
"""Turn an output port of a flat Verilog netlist into an inner wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_output_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
