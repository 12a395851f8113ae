#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and holds them to the chain rules."""

import argparse
import re
import sys
from pathlib import Path

LENGTH_SPREAD = 1.05
# spare cells stand by for a later metal-only change with their inputs tied low, so a spare scan flop
# sits in no chain until that change wires it in; every spare carries this prefix
SPARE_PREFIX = "spare_"
SPARE_REASON = "spare cells for a later metal-only change, inputs tied, in no chain"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


def net_name(text):
    return text[1:].strip() if text.startswith("\\") else text.strip()


def read_outputs(paths):
    """Output pins of each cell, from the models' declarations."""
    outputs = {}
    for path in paths:
        module = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:(?:wire|logic|reg)\s+)?(?:\[[^]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", line)
            if module and found:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


def read_netlist(path):
    instances = {}
    ports = {}
    for statement in Path(path).read_text().split(";"):
        port = PORT.match(statement.replace("\n", " "))
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(found.group(3)) if not net.startswith("{")}
        instances[net_name(found.group(2))] = (found.group(1), pins)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--settings", required=True, help="the flow's settings, for max_chain_length")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    max_length = int(re.search(r"set\s+max_chain_length\s+(\d+)", Path(args.settings).read_text()).group(1))
    outputs = read_outputs(args.models)
    instances, ports = read_netlist(args.netlist)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in outputs})
    if unknown:
        sys.exit(f"no model for {', '.join(unknown)}")

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs[cell]:
                driver[net] = (name, pin)
    flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins and not name.startswith(SPARE_PREFIX)}
    spares = {name for name, (cell, pins) in instances.items() if "SCD" in pins and name.startswith(SPARE_PREFIX)}
    plain = [name for name, (cell, pins) in instances.items() if re.match(r"sg13g2_(df|dl[hl])", cell)]

    # back through buffers and inverters to a flop output, a port or another gate
    def source(net, own_port=None):
        inverted = 0
        for _ in range(64):
            if net in ports and net != own_port:
                return ("port", net, inverted)
            if net not in driver:
                return ("open", net, inverted)
            name, pin = driver[net]
            cell = instances[name][0]
            if name in flops or name in spares:
                return ("flop", name, inverted)
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = instances[name][1]["A"]
            elif cell.startswith("sg13g2_inv_"):
                net = instances[name][1]["A"]
                inverted ^= 1
            else:
                return ("gate", name, inverted)
        return ("loop", net, inverted)

    problems = [f"{len(plain)} flops or latches without scan, {plain[0]} first"] if plain else []
    chains = sorted(int(re.search(r"\d+", port).group()) for port in ports if port.startswith("scan_in["))
    members = {}
    inversion = {}
    owner = {}
    for chain in chains:
        # scan_out[c] is the last flop's output gated by scan_mode
        kind, gate, inverted = source(f"scan_out[{chain}]", f"scan_out[{chain}]")
        inputs = []
        if kind == "gate" and re.match(r"sg13g2_and2_", instances[gate][0]):
            inputs = sorted(source(net) for pin, net in instances[gate][1].items() if pin in ("A", "B"))
        if [(kind, name if kind == "port" else "") for kind, name, _ in inputs] != [("flop", ""), ("port", "scan_mode")]:
            problems.append(f"scan_out[{chain}] is not the last flop gated by scan_mode")
            continue
        _, flop, flip = inputs[0]
        inverted ^= flip

        sequence = []
        while True:
            if flop in owner:
                other = "itself" if owner[flop] == chain else f"chain {owner[flop]}"
                problems.append(f"chain {chain} runs into {other} at {flop}")
                break
            owner[flop] = chain
            sequence.append(flop)
            kind, name, flip = source(instances[flop][1]["SCD"])
            inverted ^= flip
            if kind == "flop":
                flop = name
                continue
            if (kind, name) != ("port", f"scan_in[{chain}]"):
                problems.append(f"chain {chain}: {flop} takes its scan input from {kind} {name}")
            break
        members[chain] = sequence[::-1]
        inversion[chain] = inverted

    stitched = sorted(name for name in owner if name in spares)
    if stitched:
        problems.append(f"{len(stitched)} spare scan flops in a chain, {stitched[0]} in chain {owner[stitched[0]]} first")
    chained = len(owner) - len(stitched)
    if chained != len(flops):
        problems.append(f"{len(flops) - chained} of {len(flops)} scan flops in no chain")

    lengths = [len(sequence) for sequence in members.values()]
    if lengths:
        print(f"scan chains: {len(lengths)}, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    if spares:
        print(f"spare scan flops: {len(spares)} ({SPARE_PREFIX}*), {SPARE_REASON}")
        if max(lengths) > max_length:
            problems.append(f"longest chain {max(lengths)} flops, more than {max_length}")
        if max(lengths) > LENGTH_SPREAD * min(lengths):
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than "
                            f"{100 * (LENGTH_SPREAD - 1):g}%")
    if not chains:
        problems.append("no scan_in port")

    # one line a chain for the testbench: index, length, output inverted
    with open(args.output, "w") as table:
        for chain in chains:
            table.write(f"{chain} {len(members.get(chain, []))} {inversion.get(chain, 0)}\n")
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
