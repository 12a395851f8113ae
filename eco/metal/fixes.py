#!/usr/bin/env python3
"""Nets of the 1.3 layout that the crosstalk and current analyses fail, each with the non-default rule
that mends it in metal and the finding as its reason, and the quiet glitch victims without a rule, as
"hold": those keep their 1.3 wiring through the route. The table eco/metal/fixes.tsv is written by this
script from the analyses of the 1.3 layout."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# a net keeps the strongest rule that any finding asks for
STRENGTH = {"double_spacing": 1, "triple_spacing": 2, "double_width_spacing": 3, "clock_wide": 4}

# Glitch victims within this margin of their limit get the spacing too: in the first route of 1.4
# (run metal_r1) 13 test-control nets that had passed on 1.3 by up to 0.078 of the supply went over
# once the nets beside them moved.
GLITCH_MARGIN = 0.08

# Quiet victims of these classes that take no rule are held in their 1.3 wiring through the route, so
# that the router does not move them: in run signoff_18 the route moved reset_tree_101104607 (a net with
# no rule and no reason to move) next to lane 1's read-data nets, and its peak went from 0.039 to 0.324
# of the supply at the fast corner. Clock nets are held too: a trial that held the reset, crossing and
# test victims alone (metal_t4) left core_clk's skew at 0.556 ns, over the 0.55 ns target, and holding
# the clock nets as well (metal_t5) kept it at 0.513 ns.
HOLD_CLASSES = ("reset", "crossing", "test", "clock")


class Failure(Exception):
    pass


def glitch_findings(path, classes):
    found = defaultdict(list)
    quiet = {}
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} holds no victim")
    for row in rows:
        if row["class"] in classes:
            worst = quiet.get(row["net"])
            if worst is None or float(row["peak"]) > float(worst["peak"]):
                quiet[row["net"]] = row
        if float(row["margin"]) < GLITCH_MARGIN:
            found[row["net"]].append(
                f"glitch {float(row['peak']):.3f} of the supply against {float(row['limit']):.3f} at {row['corner']} "
                f"({row['class']}, {row['source']})")
    return found, quiet


PATH = re.compile(r"^(\w+) (\w+) (setup|hold): (\S+) \((\S+)\) -> (\S+) \((\S+)\)$")
SLACK = re.compile(r"^  slack ([+-][\d.]+) ns baseline, ([+-][\d.]+) ns estimate")
NET = re.compile(r"^  (\S+): ([\d.]+) fF coupled")


def delay_findings(path):
    found = defaultdict(list)
    paths = 0
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = PATH.match(line)
            if match:
                current = {"check": f"{match.group(1)} {match.group(2)} {match.group(3)}", "estimate": None}
                paths += 1
                continue
            if current is None:
                continue
            match = SLACK.match(line)
            if match:
                current["estimate"] = float(match.group(2))
                continue
            match = NET.match(line)
            if match:
                if current["estimate"] is None:
                    raise Failure(f"{path}: a coupled net before the path's slack: {line}")
                found[match.group(1)].append((current["check"], current["estimate"], float(match.group(2))))
    match = re.search(r"Paths that the estimate makes negative: (\d+)", open(path).read())
    if not match:
        raise Failure(f"{path} gives no count of negative paths")
    if int(match.group(1)) != paths:
        raise Failure(f"{path} counts {match.group(1)} negative paths and lists {paths}")
    reasons = {}
    for net, items in found.items():
        worst = min(items, key=lambda item: item[1])
        reasons[net] = [f"{items[0][2]:.1f} fF coupled on {len(items)} paths that the delay estimate makes "
                        f"negative (worst {worst[1]:+.3f} ns, {worst[0]})"]
    return reasons


# wires and vias from 0.9 of their limit get the wide rule: at 1.0 alone, nets just under it went over
# once the nets beside them moved
WIDE_FROM = 0.9


def current_findings(path):
    found = {}
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} holds no net")
    for row in rows:
        ratio = float(row["ratio"])
        if ratio >= WIDE_FROM:
            found[row["net"]] = (row["kind"], ratio)
    return found


def adjustments(path):
    """Rules that a routed trial of 1.4 showed to be needed beyond the analyses of 1.3: a stronger rule
    for a net still over, or none for a net whose rule broke another check; net, rule or none, reason."""
    found = {}
    with open(path) as table:
        for row in csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"):
            if row["net"] == "net":
                continue  # the heading of a later section
            if not row["reason"].strip():
                raise Failure(f"{path}: {row['net']} has no reason")
            if row["rule"] not in STRENGTH and row["rule"] != "none":
                raise Failure(f"{path}: no rule {row['rule']}")
            found[row["net"]] = (row["rule"], row["reason"])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--glitch", required=True)
    parser.add_argument("--delay", required=True)
    parser.add_argument("--current", required=True, help="the current check's table of nets")
    parser.add_argument("--adjustments", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--hold", default=",".join(HOLD_CLASSES),
                        help="victim classes whose nets without a rule are held in place")
    args = parser.parse_args()

    rules = {}
    reasons = defaultdict(list)

    def want(net, rule, reason):
        if STRENGTH[rule] > STRENGTH.get(rules.get(net), 0):
            rules[net] = rule
        reasons[net].append(reason)

    for net, (kind, ratio) in current_findings(args.current).items():
        want(net, "clock_wide", f"current: worst wire or via at {ratio:.2f} of its limit ({kind} net)")
    glitch, quiet = glitch_findings(args.glitch, set(args.hold.split(",")))
    for net, items in glitch.items():
        want(net, "double_spacing", "; ".join(items))
    for net, items in delay_findings(args.delay).items():
        want(net, "double_spacing", items[0])

    for net, (rule, reason) in adjustments(args.adjustments).items():
        if rule == "none":
            if net not in rules:
                raise Failure(f"{args.adjustments}: {net} has no rule to take off")
            del rules[net]
            reasons[net] = []
            print(f"fixes: {net} left without a rule: {reason}")
        else:
            rules[net] = rule
            reasons[net].append(reason)

    # the quiet victims left without a rule keep their wiring: rule "hold"
    held = {}
    for net, row in quiet.items():
        if net not in rules:
            held[net] = (f"{row['class']} victim held in its 1.3 wiring (peak {float(row['peak']):.3f} of the supply "
                         f"against {float(row['limit']):.3f} at {row['corner']} on 1.3)")
    rules.update({net: "hold" for net in held})
    for net, reason in held.items():
        reasons[net] = [reason]

    with open(args.output, "w") as out:
        out.write("# written by eco/metal/fixes.py from the glitch, delay and current analyses of the 1.3 layout "
                  "and eco/metal/adjustments.tsv\n")
        out.write("net\trule\treason\n")
        for net in sorted(rules):
            name = re.sub(r"([\[\]])", r"\\\1", net)
            out.write(f"{name}\t{rules[net]}\t{'; '.join(reasons[net])}\n")
    counts = defaultdict(int)
    for rule in rules.values():
        counts[rule] += 1
    print(f"fixes: {len(rules)} nets, " + ", ".join(f"{rule} {counts[rule]}" for rule in sorted(counts)))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"fixes: {failure}")
