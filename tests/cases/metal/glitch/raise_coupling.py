#!/usr/bin/env python3
"""Copy of a coupled extraction in which the reset net nearest its glitch limit couples more to its largest
aggressor, the bad input on which the glitch script must fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--table", required=True, help="the glitch script's table on the same layout")
    parser.add_argument("--factor", type=float, default=10.0)
    parser.add_argument("--to-total", type=float,
                        help="raise the coupling at least to this multiple of the net's total capacitance")
    parser.add_argument("--output", required=True)
    parser.add_argument("--within-limit", action="store_true",
                        help="choose among the reset nets that are within their limit in every row")
    args = parser.parse_args()

    # the reset net nearest its limit and its largest aggressor
    rows = [line.rstrip("\n").split("\t") for line in open(args.table)]
    header = rows[0]
    resets = [dict(zip(header, row)) for row in rows[1:] if row[header.index("class")] == "reset"]
    if args.within_limit:
        over = {row["net"] for row in resets if not float(row["margin"]) >= 0}
        resets = [row for row in resets if row["net"] not in over]
    if not resets:
        sys.exit("no reset net in the glitch table" + (" within its limit" if args.within_limit else ""))
    chosen = min(resets, key=lambda row: float(row["margin"]))
    victim_name = chosen["net"]
    aggressor_name, aggressor_ff, _ = chosen["aggressors"].split(";")[0].rsplit(":", 2)
    factor = args.factor
    if args.to_total:
        factor = max(factor, args.to_total * float(chosen["total_ff"]) / float(aggressor_ff))

    lines = open(args.spef).read().splitlines(keepends=True)
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        if re.match(r"^\*\d+ ", line):
            number, name = line.split(maxsplit=1)
            names[name.strip().replace("\\", "")] = number
    victim, aggressor = names.get(victim_name), names.get(aggressor_name)
    if victim is None or aggressor is None:
        sys.exit(f"{victim_name} or {aggressor_name} is not in {args.spef}")
    # each net's nodes: its internal nodes and the pins of its connection section
    nodes = {victim: set(), aggressor: set()}
    section = None
    connections = False
    for line in lines:
        if line.startswith("*D_NET"):
            number = line.split()[1]
            section = number if number in nodes else None
        elif section and line.startswith("*END"):
            section = None
        elif section and line.startswith("*"):
            connections = line.startswith("*CONN") or (connections and line.startswith(("*I", "*P")))
            if connections and line.startswith(("*I", "*P")):
                nodes[section].add(line.split()[1])

    def belongs(node, net):
        return node in nodes[net] or node.partition(":")[0] == net

    # raise the coupling elements between the two nets, which the extraction may write in either net's
    # section and with either a pin or an internal node of the other net, and both nets' totals
    capacitance = False
    raised = 0.0
    out = []
    starts = {}
    section = None
    for line in lines:
        if line.startswith("*"):
            capacitance = line.startswith("*CAP")
        if line.startswith("*D_NET"):
            number = line.split()[1]
            section = number if number in nodes else None
            if section:
                starts[section] = len(out)
        elif section and line.startswith("*END"):
            section = None
        elif section:
            fields = line.split()
            other = aggressor if section == victim else victim
            if capacitance and len(fields) == 4 and (belongs(fields[1], other) or belongs(fields[2], other)):
                value = float(fields[3])
                raised += value * (factor - 1)
                line = f"{fields[0]} {fields[1]} {fields[2]} {value * factor:g}\n"
        out.append(line)
    if not raised:
        sys.exit(f"{victim_name} has no coupling to {aggressor_name}")
    for start in starts.values():
        fields = out[start].split()
        out[start] = f"{fields[0]} {fields[1]} {float(fields[2]) + raised:g}\n"
    open(args.output, "w").writelines(out)
    print(f"{victim_name}: coupling to {aggressor_name} raised {factor:.1f} times")


if __name__ == "__main__":
    main()
