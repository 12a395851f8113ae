#!/usr/bin/env python3
"""Fails if a clock gate's enable is held only by flops behind that gate, which would never open it again
once it closed. The enable's fan-in is traced back to flops, ports and constants; the reset synchronizers
do not count, since the reset opens a gate only while it is asserted."""
import argparse
import re
import sys
from collections import defaultdict

GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
FLOP = re.compile(r"sg13g2_(s?dfr\w*|dll\w*|dlh\w*)$")
PASS = re.compile(r"sg13g2_(buf|inv)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def parse(path):
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        sys.exit(f"{path}: no module")
    inputs = set()
    for names in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        inputs.update(name.strip() for name in names.split(","))
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", text, re.M | re.S):
        kind, name = match.group(1), match.group(2).lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin] = net.strip().lstrip("\\")
        cells[name] = (kind, pins)
    if not cells:
        sys.exit(f"{path}: no cells")
    return inputs, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a synthesized or final netlist")
    parser.add_argument("--reset", default=r"u_(core|ring)_reset\.", help="flops that do not count as sources")
    args = parser.parse_args()

    inputs, cells = parse(args.netlist)
    driver = {}
    loads = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def behind(gate):
        flops, nets = set(), [cells[gate][1]["GCLK"]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                kind, pins = cells[name]
                if FLOP.match(kind) and pin == "CLK":
                    flops.add(name)
                elif PASS.match(kind) or (GATE.match(kind) and pin == "CLK"):
                    nets.extend(net for out, net in pins.items() if out in OUTPUTS)
        return flops

    def sources(gate):
        found, nets, seen = set(), [cells[gate][1]["GATE"]], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs or re.match(r"1'b[01]$", net):
                found.add(("port", net))
                continue
            if net not in driver:
                sys.exit(f"{args.netlist}: net {net} into the enable of {gate} has no driver")
            name, _ = driver[net]
            kind, pins = cells[name]
            if FLOP.match(kind) or kind.startswith("RM_"):
                found.add(("flop", name))
            elif re.match(r"sg13g2_tie", kind):
                found.add(("port", kind))
            else:
                nets.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
        return found

    gates = [name for name, (kind, _) in cells.items() if GATE.match(kind)]
    if not gates:
        sys.exit(f"{args.netlist}: no clock gates")
    held = []
    for gate in sorted(gates):
        own = behind(gate)
        outside = [source for source in sources(gate)
                   if source[0] == "port" or (source[1] not in own and not re.match(args.reset, source[1]))]
        if not outside:
            held.append(gate)
            print(f"HELD {gate}: its enable comes only from {len(own)} flops behind it")
    print(f"gate enables: {len(gates)} gates, {len(held)} held only by their own flops")
    sys.exit(1 if held else 0)


if __name__ == "__main__":
    main()
