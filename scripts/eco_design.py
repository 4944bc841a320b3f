#!/usr/bin/env python3
"""Design description of a patched copy: what the patches changed is taken from the copy."""

import argparse
import filecmp
import json
import os


def changed(original, copy):
    if not os.path.exists(copy):
        return False
    if not os.path.isdir(copy):
        return not filecmp.cmp(original, copy, shallow=False)
    for folder, _, names in os.walk(copy):
        for name in names:
            path = os.path.join(folder, name)
            counterpart = os.path.join(original, os.path.relpath(path, copy))
            if not os.path.isfile(counterpart) or not filecmp.cmp(counterpart, path, shallow=False):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="folder that holds the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as file:
        design = json.load(file)

    def place(path):
        copy = os.path.join(arguments.copy, path)
        return copy if changed(path, copy) else path

    design["files"] = [place(path) for path in design["files"]]
    design["model"] = place(design["model"])
    bench = design["bench"]
    bench["files"] = [place(path) for path in bench["files"]]
    bench["data"] = [place(path) for path in bench["data"]]

    moved = sorted(path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
                   if path.startswith(arguments.copy))
    with open(arguments.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    for path in moved:
        print(f"patched: {path}")


if __name__ == "__main__":
    main()
