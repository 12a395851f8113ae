#!/usr/bin/env python3
"""Share of flops behind a clock gate, and share clocked per cycle, from a final netlist.

A flop's clock is traced back through buffers, inverters and clock muxes to a clock gate or to a
port. A flop behind gates is clocked in a cycle by the product of their duties, and a gate's duty
is the toggle rate of its GCLK pin over that of its CLK pin in the sign-off's activity file.
"""

import argparse
import re
import sys

FLOP_CELL = re.compile(r"^sg13g2_s?df")
GATE_CELL = re.compile(r"^sg13g2_(slgcp|lgcp)")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|mux2|clkbuf|clkinv|dlygate)")
PASS_INPUTS = {"A", "A0", "A1"}
PASS_OUTPUTS = {"X", "Y"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of the netlist's one module."""
    text = open(path).read()
    if not re.search(r"^\s*module\s+\w+", text, re.M) or "endmodule" not in text:
        raise NetlistError(f"{path}: no module")
    body = text[text.index(";", re.search(r"^\s*module", text, re.M).end()) + 1:text.rindex("endmodule")]
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", body, re.M):
        ports.add(clean(match.group(1)))
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"):
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        instances[clean(name)] = (cell, connections)
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return instances, ports


def drivers(instances):
    driver = {}
    for name, (cell, pins) in instances.items():
        if PASS_CELL.match(cell):
            outputs = PASS_OUTPUTS
        elif GATE_CELL.match(cell):
            outputs = {"GCLK"}
        else:
            continue
        for pin in outputs:
            if pin in pins:
                driver[pins[pin]] = name
    return driver


def trace(instances, driver, net, memo):
    """Return (roots, gates) of a clock net: the ports it comes from and the gates on its way."""
    if net in memo:
        result = memo[net]
        if result is None:
            raise NetlistError(f"clock loop at net {net}")
        return result
    memo[net] = None
    source = driver.get(net)
    if source is None:
        result = ({net}, ())
    else:
        cell, pins = instances[source]
        if GATE_CELL.match(cell):
            if "CLK" not in pins:
                raise NetlistError(f"gate {source} has no CLK connection")
            roots, gates = trace(instances, driver, pins["CLK"], memo)
            result = (roots, (source,) + gates)
        else:
            inputs = [pins[pin] for pin in sorted(PASS_INPUTS) if pin in pins]
            if not inputs:
                raise NetlistError(f"clock cell {source} ({cell}) has no input")
            roots, gates = set(), ()
            for input_net in inputs:
                input_roots, input_gates = trace(instances, driver, input_net, memo)
                roots |= input_roots
                gates = gates or input_gates
            result = (roots, gates)
    memo[net] = result
    return result


def clock_flops(instances):
    """Return {flop: (roots, gates)} for every flop of the netlist."""
    driver = drivers(instances)
    memo = {}
    result = {}
    for name, (cell, pins) in instances.items():
        if not FLOP_CELL.match(cell):
            continue
        net = pins.get("CLK")
        if not net or net.startswith("1'b"):
            raise NetlistError(f"flop {name} has no clock")
        result[name] = trace(instances, driver, net, memo)
    if not result:
        raise NetlistError("no flops found")
    return result


def read_activity(path):
    """Return {pin or net: toggle rate} from the sign-off's activity file."""
    rates = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise NetlistError(f"{path}: no activity lines")
    return rates


def gate_duties(gates, rates):
    duties = {}
    missing = []
    for gate in gates:
        clock = rates.get(f"{gate}.CLK")
        gated = rates.get(f"{gate}.GCLK")
        if clock is None or gated is None or clock <= 0:
            missing.append(gate)
            continue
        duties[gate] = min(1.0, gated / clock)
    return duties, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--activity", help="the sign-off's activity.tcl")
    parser.add_argument("--clock", default="core_clk", help="root port whose flops are counted")
    parser.add_argument("--min-gated", type=float, default=0.0, help="least share of flops behind a gate")
    parser.add_argument("--max-clocked", type=float, default=1.0, help="largest share of flops clocked per cycle")
    parser.add_argument("--list", help="write each flop with its gates to this file")
    args = parser.parse_args()

    try:
        instances, ports = read_netlist(args.netlist)
        flops = clock_flops(instances)
    except (NetlistError, OSError) as error:
        print(f"GATING FAIL {error}")
        return 1

    # spare flops for a later metal-only change take their clock from their own tie cell and are
    # counted apart; any other flop must trace to an input port
    spares = [name for name, (roots, _) in flops.items()
              if name.startswith("spare_") and all(root.startswith("spare_") for root in roots)]
    for name in spares:
        del flops[name]
    if spares:
        print(f"spare flops, clock tied low, not counted: {len(spares)}")
    untraced = [name for name, (roots, _) in flops.items() if not roots <= ports]
    counted = {name: gates for name, (roots, gates) in flops.items() if args.clock in roots}
    if untraced:
        roots = ", ".join(sorted(flops[untraced[0]][0] - ports))
        print(f"GATING FAIL {len(untraced)} flops trace to no input port, e.g. {untraced[0]} from {roots}")
        return 1
    if not counted:
        print(f"GATING FAIL no flop is clocked from {args.clock}")
        return 1

    gate_names = {gate for gates in counted.values() for gate in gates}
    gated = sum(1 for gates in counted.values() if gates)
    gated_share = gated / len(counted)
    print(f"flops on {args.clock}: {len(counted)}, gates: {len(gate_names)}")
    print(f"behind a gate: {gated} of {len(counted)}, share {gated_share:.3f}")

    status = 0
    if gated_share < args.min_gated:
        print(f"GATING FAIL share behind a gate {gated_share:.3f} is under {args.min_gated:.3f}")
        status = 1

    if args.activity:
        try:
            rates = read_activity(args.activity)
        except (NetlistError, OSError) as error:
            print(f"GATING FAIL {error}")
            return 1
        duties, missing = gate_duties(gate_names, rates)
        if missing:
            print(f"GATING FAIL no GCLK activity for {len(missing)} gates, e.g. {sorted(missing)[0]}")
            return 1
        clocked = 0.0
        for gates in counted.values():
            share = 1.0
            for gate in gates:
                share *= duties[gate]
            clocked += share
        clocked_share = clocked / len(counted)
        print(f"clocked per cycle: {clocked:.0f} of {len(counted)}, share {clocked_share:.3f}")
        if clocked_share > args.max_clocked:
            print(f"GATING FAIL share clocked per cycle {clocked_share:.3f} is over {args.max_clocked:.3f}")
            status = 1

    if args.list:
        with open(args.list, "w") as out:
            for name in sorted(counted):
                out.write(f"{name}\t{' '.join(counted[name]) or '-'}\n")

    if status == 0:
        print("GATING PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
