#!/usr/bin/env python3
"""SLVT share of the standard cells and utilization of the core, from a DEF."""
import argparse
import glob
import os
import re
import sys

SLVT_SHARE = 0.35
SLVT = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = [None, None]
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    sizes[macro][0] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None:
                sizes[macro][1] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = None if words[1] == macro else macro
                site = None if words[1] == site else site
    return sizes, sites


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    units = None
    rows = []
    components = []
    section = None
    statement = ""
    for line in open(path):
        line = line.strip()
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        statement += " " + line
        if line.endswith(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                fail(f"{path}: cannot read the component '{statement.strip()[:80]}'")
            components.append((words[1], words[2]))
            statement = ""
    if units is None or not rows or not components:
        fail(f"{path} has no units, rows or components")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files; the kit's by default")
    parser.add_argument("--slvt-share", type=float, default=SLVT_SHARE)
    parser.add_argument("--utilization", type=float, help="expected utilization")
    parser.add_argument("--tolerance", type=float, default=0.01)
    options = parser.parse_args()

    lefs = options.lef
    if lefs is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set")
        lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        fail("no LEF files")
    sizes, sites = read_lef(lefs)
    units, rows, components = read_def(options.layout)

    # CORE
    # The rows span the core.
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        width, height = sites[site]
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + (count_x - 1) * step_x / units + width)
        top = max(top, y / units + (count_y - 1) * step_y / units + height)
    core = (right - left) * (top - bottom)

    # CELLS
    cells = slvt = 0
    cell_area = slvt_area = macro_area = 0.0
    unknown = set()
    for name, master in components:
        if master not in sizes or sizes[master][0] is None:
            unknown.add(master)
            continue
        (width, height), kind = sizes[master]
        if kind and kind.startswith("BLOCK"):
            macro_area += width * height
        elif PHYSICAL.match(master):
            continue
        else:
            cells += 1
            cell_area += width * height
            if SLVT.search(master):
                slvt += 1
                slvt_area += width * height
    if unknown:
        fail(f"{len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
    if not cells:
        fail("no standard cells")
    share = slvt / cells
    utilization = (cell_area + macro_area) / core
    print(f"core {right - left:.2f} x {top - bottom:.2f} um ({core:.0f} um2)")
    print(f"cells {cells} ({cell_area:.1f} um2), macros {macro_area:.1f} um2, utilization {utilization:.3f}")
    print(f"SLVT {slvt} cells, {share:.3f} of cells and {slvt_area / cell_area:.3f} of cell area "
          f"(limit {options.slvt_share})")

    problems = []
    if share > options.slvt_share:
        problems.append(f"SLVT share {share:.3f} is above {options.slvt_share}")
    if options.utilization is not None and abs(utilization - options.utilization) > options.tolerance:
        problems.append(f"utilization {utilization:.3f}, expected {options.utilization} within {options.tolerance}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("PASS: SLVT share and utilization")


if __name__ == "__main__":
    main()
