#!/usr/bin/env python3
"""Power of the sign-off's per-instance report, by part of the design and by unit."""
import argparse
import csv
import re
import sys
from collections import defaultdict

PARTS = [
    ("macros", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("flops", lambda name, cell: re.match(r"sg13g2_(sdf|dfr|dfrb|dll|dlh)", cell)),
    ("clock gates", lambda name, cell: cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")),
    ("clock tree", lambda name, cell: re.match(r"(clkbuf_|clkload|clock_tap_)", name)
        or name.endswith("u_cell") and cell.startswith("sg13g2_mux2")),
    ("hold buffers", lambda name, cell: re.match(r"hold\d", name) and not cell.startswith("sg13g2_dlygate")),
    ("delay cells", lambda name, cell: re.match(r"hold\d", name)),
    ("repair buffers", lambda name, cell: re.match(
        r"(rebuffer|load_slew|fanout|split|max_cap|max_length|wire\d|gate_clone|clone_|place\d)", name)),
    ("reset tree", lambda name, cell: name.startswith("reset_tree_")),
    ("port and channel buffers", lambda name, cell: re.match(r"(input\d|output\d|port_|channel_)", name)),
    ("fill and antenna", lambda name, cell: re.match(r"(FILLER|TAP|ANTENNA|PHY_)", name)),
    ("synthesized logic", lambda name, cell: True),
]

UNITS = [
    ("lane 0 front end", r"u_lane0\.u_front_end\."),
    ("lane 1 front end", r"u_lane1\.u_front_end\."),
    ("lane 0 locator", r"u_lane0\.u_locator\."),
    ("lane 1 locator", r"u_lane1\.u_locator\."),
    ("lane 0 frame buffer", r"u_lane0\.u_buffer\."),
    ("lane 1 frame buffer", r"u_lane1\.u_buffer\."),
    ("lane 0 queue", r"u_lane0\.u_queue\."),
    ("lane 1 queue", r"u_lane1\.u_queue\."),
    ("lane 0 readout", r"u_lane0\.u_readout\."),
    ("lane 1 readout", r"u_lane1\.u_readout\."),
    ("aligner", r"u_aligner\."),
    ("splice queue", r"u_splice\.u_queue\."),
    ("splice pack", r"u_splice\.u_pack\."),
    ("splice emit", r"u_splice\.u_emit\."),
    ("splice output", r"u_splice\.u_output\."),
    ("splice, other", r"u_splice\."),
    ("memory BIST", r"u_mbist\."),
    ("event counters", r"u_event_counters\."),
    ("status sync", r"u_status_sync\."),
    ("config sync", r"u_config_sync\."),
    ("ring", r"u_(ring_node|register_file|ring_reset)\."),
    ("clock roots and core reset", r"u_(test_clocks|core_reset)\."),
    ("top-level registers", r"(blk_\w+_q|pair_ready_q|lane_enable|bist_run_q)"),
]


def part_of(name, cell):
    leaf = name.split(".")[-1]
    for part, test in PARTS:
        if test(leaf, cell):
            return part
    raise AssertionError(name)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    if "." not in name:
        return "top level and flat cells"
    return "other"


OUTPUTS = re.compile(r"^(X|Y|Q|Q_N|GCLK|A_DOUT\[\d+\]|B_DOUT\[\d+\])$")


def owners(netlist):
    """Each flat cell's unit: the unit of the first named cells that it drives, through flat cells."""
    text = open(netlist).read()
    loads = defaultdict(list)
    drives = defaultdict(list)
    names = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        names.append(name)
        for pin, net in re.findall(r"\.(\w+(?:\[\d+\])?)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            net = net.strip()
            if OUTPUTS.match(pin):
                drives[name].append(net)
            else:
                loads[net].append(name)
    if not names:
        sys.exit(f"{netlist}: no instances")
    unit = {}
    for name in names:
        if unit_of(name) not in ("top level and flat cells", "other"):
            unit[name] = unit_of(name)
    frontier = [name for name in names if name not in unit]
    for _ in range(40):
        left = []
        for name in frontier:
            found = defaultdict(int)
            for net in drives.get(name, []):
                for load in loads.get(net, []):
                    if load in unit:
                        found[unit[load]] += 1
            if found:
                unit[name] = max(found, key=found.get)
            else:
                left.append(name)
        if len(left) == len(frontier):
            break
        frontier = left
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    parser.add_argument("--netlist", help="the final netlist, to give flat cells the unit that they drive")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    owner = owners(args.netlist) if args.netlist else {}

    parts = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(args.instances) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            sys.exit(f"{args.instances}: no total_w column")
        for row in rows:
            try:
                power = float(row["total_w"])
            except ValueError:
                sys.exit(f"{args.instances}: unreadable power for {row['instance']}")
            part = part_of(row["instance"], row["cell"])
            parts[part][0] += 1
            parts[part][1] += power
            if part not in ("fill and antenna",):
                unit = owner.get(row["instance"].replace("\\", ""), unit_of(row["instance"]))
                units[unit][0] += 1
                units[unit][1] += power
            total += power
    if not parts:
        sys.exit(f"{args.instances}: no instances")

    print(args.title)
    print(f"{'part':28s} {'cells':>8s} {'mW':>8s}")
    for part, (count, power) in sorted(parts.items(), key=lambda item: -item[1][1]):
        print(f"{part:28s} {count:8d} {power * 1e3:8.2f}")
    print(f"{'total':28s} {sum(c for c, _ in parts.values()):8d} {total * 1e3:8.2f}")
    print()
    print(f"{'unit':28s} {'cells':>8s} {'mW':>8s}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:28s} {count:8d} {power * 1e3:8.2f}")


if __name__ == "__main__":
    main()
