#!/usr/bin/env python3
"""Point the paths of a patched copy's design description at the copy.

The sign-off resolves every path of a design description from the project's root, whatever folder the
file is in, so a file that the copy holds is named by its path inside the copy. Paths that the copy
does not hold (the specification, the bench's data, the flow) stay at the root and must exist there."""
import json
import os
import sys


def moved(root, path):
    if os.path.exists(os.path.join(root, path)):
        return os.path.join(root, path)
    if os.path.exists(path):
        return path
    sys.exit(f"eco_design: {path} is neither in {root} nor in the project")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py COPY DESIGN_JSON")
    root, design_file = sys.argv[1], sys.argv[2]
    with open(design_file) as handle:
        design = json.load(handle)

    design["files"] = [moved(root, path) for path in design["files"]]
    design["inc"] = [moved(root, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(root, path) for path in bench["files"]]
    bench["inc"] = [moved(root, path) for path in bench["inc"]]
    bench["data"] = [moved(root, path) for path in bench["data"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(root, design[key])

    with open(design_file, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
