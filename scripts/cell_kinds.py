#!/usr/bin/env python3
"""Count the cells of a placed or routed DEF that synthesis did not make, by the kind of repair that
added them, from the instance names that each step gives its cells."""
import re
import sys
from collections import Counter

KINDS = [
    ("clock tree", r"^(clkbuf_|clkload|clock_tap_)"),
    ("hold repair", r"^hold\d"),
    ("setup and slew repair", r"^(rebuffer|load_slew|fanout|split|max_cap|max_length|wire|gate_clone|clone_|place\d|remap)"),
    ("port buffers", r"^(input\d|output\d|port_)"),
    ("channel buffers", r"^channel_"),
    ("reset tree", r"^reset_tree_"),
    ("antenna diodes", r"^ANTENNA"),
]
SKIPPED = r"^(FILLER|TAP|PHY_)"
# spare gates, flops and their tie cells, placed for a later metal-only change; their tie cells count
# here and not among the tie cells
SPARE = ("spare cells", r"^spare_", "for a later metal-only change, inputs tied")
# an ECO's cells copied from its own synthesis under new names, since the start's gate names repeat there
PATCH = ("ECO patch", r"^eco_", "fan-in cones copied by the ECO, and their buffers")


def synthesized(netlist):
    text = open(netlist).read()
    names = set()
    for match in re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        names.add(match.group(1).lstrip("\\"))
    return names


def components(def_file):
    inside = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                yield fields[1].replace("\\", ""), fields[2]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_kinds.py SYNTH_NETLIST... DEF")
    # an ECO's layout holds cells of the start's synthesis and of its own
    names = set()
    for netlist in sys.argv[1:-1]:
        names |= synthesized(netlist)
    counts = Counter()
    unknown = Counter()
    for name, master in components(sys.argv[-1]):
        if re.match(SKIPPED, name):
            continue
        if name in names:
            counts["synthesized"] += 1
            continue
        if re.match(SPARE[1], name):
            counts[SPARE[0]] += 1
            continue
        if re.match(PATCH[1], name):
            counts[PATCH[0]] += 1
            continue
        if master.startswith("sg13g2_tie"):
            counts["tie cells"] += 1
            continue
        for kind, pattern in KINDS:
            if re.match(pattern, name):
                counts[kind] += 1
                break
        else:
            unknown[re.sub(r"\d+$", "", name)] += 1
    if not counts["synthesized"]:
        sys.exit("no synthesized cell found in the DEF: the names do not match")
    if unknown:
        sys.exit("cells of no known kind: " + ", ".join(f"{k}* {v}" for k, v in unknown.most_common(8)))
    for kind in ["synthesized"] + [kind for kind, _ in KINDS] + ["tie cells"]:
        print(f"{kind:24s} {counts[kind]:8d}")
    for kind, _, reason in (PATCH, SPARE):
        if counts[kind]:
            print(f"{kind:24s} {counts[kind]:8d}  {reason}")
    print(f"{'placed':24s} {sum(counts.values()):8d}")


if __name__ == "__main__":
    main()
