#!/usr/bin/env python3
"""Power of each clock gate's group on the final layout: the gate, the clock cells below it and its
flops, from the sign-off's per-instance power, with the gate's duty from the sign-off's activity."""
import argparse
import csv
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from gating_share import NetlistError, clock_flops, drivers, gate_duties, read_activity, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("power", help="the sign-off's power/instances.tsv")
    parser.add_argument("activity", help="the sign-off's activity.tcl")
    args = parser.parse_args()

    try:
        instances, _ = read_netlist(args.netlist)
        flops = clock_flops(instances)
        rates = read_activity(args.activity)
    except NetlistError as error:
        sys.exit(f"gating measured: {error}")
    power = {}
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    if not power:
        sys.exit(f"{args.power}: no instances")

    # clock cells below each gate: those whose output net's nearest gate is that one
    driver = drivers(instances)
    below = defaultdict(list)
    members = defaultdict(list)
    for flop, (_, gates) in flops.items():
        if gates:
            members[gates[0]].append(flop)
    for net, cell in driver.items():
        if cell in members:
            continue
        seen, current = set(), net
        while current in driver and current not in seen:
            seen.add(current)
            source = driver[current]
            if source in members:
                below[source].append(cell)
                break
            pins = instances[source][1]
            current = pins.get("A", pins.get("A0", pins.get("CLK")))
    duties, missing = gate_duties(list(members), rates)
    if missing:
        sys.exit(f"gating measured: no activity for {len(missing)} gates, such as {missing[0]}")

    rows = []
    for gate, group in members.items():
        missed = [name for name in [gate, *group, *below[gate]] if name not in power]
        if missed:
            sys.exit(f"gating measured: no power for {missed[0]}")
        rows.append((gate, len(group), duties[gate], power[gate] + sum(power[name] for name in below[gate]),
                     sum(power[name] for name in group)))
    rows.sort(key=lambda row: -(row[3] + row[4]))
    print(f"{'gate':64s} {'flops':>5s} {'duty':>6s} {'tree mW':>8s} {'flops mW':>8s}")
    for gate, count, duty, tree, group in rows:
        print(f"{gate:64s} {count:5d} {duty:6.3f} {tree * 1e3:8.3f} {group * 1e3:8.3f}")
    print(f"{'all':64s} {sum(r[1] for r in rows):5d} {'':6s} {sum(r[3] for r in rows) * 1e3:8.3f} "
          f"{sum(r[4] for r in rows) * 1e3:8.3f}")


if __name__ == "__main__":
    main()
