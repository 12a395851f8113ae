#!/usr/bin/env python3
"""Copy a netlist with one clock gate taken out and its flops clocked from the gate's CLK net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", help="instance name of the gate (default: the first in the file)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^\s*sg13g2_slgcp_1\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
    for match in pattern.finditer(text):
        name = match.group(1).lstrip("\\")
        if args.gate is None or name == args.gate:
            break
    else:
        print(f"no gate {args.gate or ''} in {args.netlist}")
        return 1

    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(2)))
    clock, gated = pins["CLK"], pins["GCLK"]
    text = text[:match.start()] + text[match.end():]

    # every load of the gated net moves to the gate's clock input
    use = re.compile(r"\(\s*" + re.escape(gated) + r"\s*\)")
    text, count = use.subn(f"({clock})", text)
    open(args.output, "w").write(text)
    print(f"removed {name}, {count} pins moved from {gated} to {clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
