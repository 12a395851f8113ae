#!/usr/bin/env python3
"""Copy of a coupled extraction with every coupling element below a value moved to ground at its node, as
too high a threshold would lump them; the bad input on which the threshold check must fail."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--below", type=float, required=True, help="fF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    scale = None
    net = None
    capacitance = False
    lumped = 0
    with open(args.spef) as source, open(args.output, "w") as out:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*"):
                capacitance = line.startswith("*CAP")
            fields = line.split()
            if capacitance and len(fields) == 4 and float(fields[3]) * scale < args.below:
                own = fields[2] if fields[2].partition(":")[0] == net else fields[1]
                line = f"{fields[0]} {own} {fields[3]}\n"
                lumped += 1
            out.write(line)
    print(f"{lumped} coupling elements below {args.below:g} fF moved to ground")


if __name__ == "__main__":
    main()
