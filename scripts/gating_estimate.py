#!/usr/bin/env python3
"""Estimate the power that clock gates save, group by group, from enable duties and a power report.

The duties come from the bind monitor's DUTY lines, the power from the sign-off's per-instance
report, and the clock tree and enable muxes from the same layout's final netlist.
"""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gating_share  # noqa: E402

DUTY_LINE = re.compile(r"^DUTY (\S+) (\S+) (\d+) (\d+) \{(.*?)\} \{(.*)\}\s*$")
FLOP_NAME = re.compile(r"^(.*?)(?:\[(\d+)\])?\$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
UNGATED_DUTY = 0.9
TARGET_MW = 21.0


def read_duties(path, top):
    groups = {}
    for line in open(path):
        match = DUTY_LINE.match(line)
        if not match:
            continue
        scope, kind, cycles, loads, registers, enable = match.groups()
        scope = scope.rsplit(".", 1)[0]
        scope = "" if scope == top else scope[len(top) + 1:]
        key = (scope, registers)
        group = {"scope": scope, "kind": kind, "cycles": int(cycles), "loads": int(loads),
                 "registers": registers.split(), "enable": enable}
        # a register set with a load enable and a qualifier is estimated with the lower duty
        if key in groups and groups[key]["loads"] * int(cycles) <= int(loads) * groups[key]["cycles"]:
            continue
        groups[key] = group
    if not groups:
        sys.exit(f"no DUTY lines in {path}")
    return list(groups.values())


def read_power(path):
    power = {}
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[5]))
    return power


def flop_clocking(power):
    """Per-flop clocking power: internal power less what the output switching explains."""
    idle = defaultdict(list)
    for name, (cell, internal, switching, _) in power.items():
        if gating_share.FLOP_CELL.match(cell) and switching == 0.0 and internal > 0.0:
            idle[cell].append(internal)
    clock_pin = {cell: statistics.median(values) for cell, values in idle.items()}

    ratios = []
    for name, (cell, internal, switching, _) in power.items():
        if cell in clock_pin and switching > 1e-7:
            ratios.append((internal - clock_pin[cell]) / switching)
    data_ratio = max(0.0, statistics.median(ratios)) if ratios else 0.0

    clocking = {}
    for name, (cell, internal, switching, _) in power.items():
        if gating_share.FLOP_CELL.match(cell):
            clocking[name] = min(internal, max(0.0, internal - data_ratio * switching))
    return clock_pin, {cell: len(values) for cell, values in idle.items()}, data_ratio, clocking


def index_flops(power):
    index = defaultdict(dict)
    for name, (cell, *_rest) in power.items():
        if not gating_share.FLOP_CELL.match(cell):
            continue
        match = FLOP_NAME.match(name)
        if match:
            base, bit = match.groups()
            index[base][None if bit is None else int(bit)] = name
    return index


def group_flops(group, index):
    names = []
    prefix = group["scope"] + "." if group["scope"] else ""
    for register in group["registers"]:
        match = re.match(r"^(.*?)(?:\[(\d+)(?::(\d+))?\])?$", register)
        base, low, high = match.groups()
        bits = index.get(prefix + base, {})
        if low is None:
            names.extend(bits.values())
        else:
            last = int(high) if high is not None else int(low)
            names.extend(bits[bit] for bit in range(int(low), last + 1) if bit in bits)
    return names


def tree_figures(instances, power):
    """Clock tree power by part, and the main tree's share per sink."""
    flops = gating_share.clock_flops(instances)
    driver = gating_share.drivers(instances)
    memo = {}
    for name, (cell, pins) in instances.items():
        if gating_share.FLOP_CELL.match(cell) or gating_share.GATE_CELL.match(cell):
            gating_share.trace(instances, driver, pins.get("CLK"), memo)
    main_power = 0.0
    main_cells = 0
    below_gate = defaultdict(float)
    for net, result in memo.items():
        source = driver.get(net)
        if source is None or result is None or gating_share.GATE_CELL.match(instances[source][0]):
            continue
        roots, gates = result
        if "core_clk" not in roots:
            continue
        total = power.get(source, ("", 0, 0, 0.0))[3]
        if gates:
            below_gate[gates[0]] += total
        else:
            main_power += total
            main_cells += 1
    gates = [name for name, (cell, _) in instances.items() if gating_share.GATE_CELL.match(cell)]
    ungated = sum(1 for roots, chain in flops.values() if "core_clk" in roots and not chain)
    sinks = ungated + len(gates)
    sinks_below = defaultdict(int)
    for roots, chain in flops.values():
        if chain:
            sinks_below[chain[0]] += 1
    ring = {name for name, (roots, chain) in flops.items() if "core_clk" not in roots}
    return {"ring": ring, "main_power": main_power, "main_cells": main_cells, "sinks": sinks, "ungated": ungated,
            "gates": gates, "below_gate": below_gate, "sinks_below": sinks_below,
            "share": main_power / sinks}


def enable_muxes(instances, power):
    """Power of the cells that feed an enabled flop its own output and feed nothing else."""
    driver = {}
    loads = defaultdict(int)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net] += 1
    buffered = defaultdict(set)
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_buf") and "A" in pins and "X" in pins:
            buffered[pins["A"]].add(pins["X"])
    muxes = {}
    for name, (cell, pins) in instances.items():
        if not gating_share.FLOP_CELL.match(cell) or "DFFE" not in name:
            continue
        output = {pins.get("Q")} | buffered.get(pins.get("Q"), set())
        cone = []
        source = driver.get(pins.get("D"))
        if source is None or loads[pins["D"]] != 1:
            continue
        cone.append(source)
        for pin, net in instances[source][1].items():
            if pin not in OUTPUT_PINS and loads[net] == 1 and net in driver:
                cone.append(driver[net])
        inputs = {net for member in cone for pin, net in instances[member][1].items() if pin not in OUTPUT_PINS}
        if inputs & output:
            muxes[name] = sum(power.get(member, ("", 0, 0, 0.0))[3] for member in cone)
    return muxes


def rst_table(rows, headers):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def unit_of(scope):
    parts = scope.split(".")
    if not scope:
        return "top"
    if parts[0].startswith("u_lane"):
        return parts[1] if len(parts) > 1 else parts[0]
    return parts[0] if len(parts) == 1 or parts[0] != "u_splice" else ".".join(parts[:2])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("duties", help="simulator log with the monitor's DUTY lines")
    parser.add_argument("power", help="the sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the same layout's final netlist")
    parser.add_argument("--top", default="demmin_rx_tb.dut", help="path of the design in the bench")
    parser.add_argument("--command", default="", help="command line to quote in the record")
    parser.add_argument("--output", default="runs/gating_estimate.rst")
    args = parser.parse_args()

    groups = read_duties(args.duties, args.top)
    silent = [g for g in groups if g["cycles"] == 0]
    if silent:
        for g in silent:
            print(f"no clock cycles counted for {g['scope']} {' '.join(g['registers'])}")
        return 1

    power = read_power(args.power)
    instances, _ports = gating_share.read_netlist(args.netlist)
    clock_pin, idle_counts, data_ratio, clocking = flop_clocking(power)
    index = index_flops(power)
    tree = tree_figures(instances, power)
    muxes = enable_muxes(instances, power)
    flop_gates = [g for g in tree["gates"] if g in tree["sinks_below"]]
    gate_power = statistics.median(power[g][3] for g in flop_gates)

    share = tree["share"]
    rows = []
    unmatched = []
    for group in groups:
        names = group_flops(group, index)
        if not names:
            unmatched.append(group)
            continue
        duty = group["loads"] / group["cycles"]
        flop_power = sum(power[n][3] for n in names)
        clock_power = sum(clocking[n] for n in names)
        tree_power = share * sum(1 for n in names if n not in tree["ring"])
        mux_power = sum(muxes.get(n, 0.0) for n in names) if group["kind"] == "load" else 0.0
        if group["kind"] in ("gated", "every"):
            saving = 0.0
        else:
            saving = (1.0 - duty) * (clock_power + tree_power) + mux_power - gate_power - share
        rows.append({**group, "flops": len(names), "duty": duty, "flop_power": flop_power,
                     "clock_power": clock_power, "tree_power": tree_power, "mux_power": mux_power,
                     "saving": saving})
    if unmatched:
        for g in unmatched:
            print(f"no flops in the power report for {g['scope']} {' '.join(g['registers'])}")
        return 1

    gated_rows = [r for r in rows if r["kind"] == "gated"]
    subtree_expected = sum(r["tree_power"] * r["duty"] for r in gated_rows)
    subtree_measured = sum(tree["below_gate"].values())
    leaf_factor = subtree_measured / subtree_expected
    for r in rows:
        r["tree_power"] *= leaf_factor
        if r["kind"] not in ("gated", "every"):
            r["saving"] = ((1.0 - r["duty"]) * (r["clock_power"] + r["tree_power"]) + r["mux_power"]
                           - gate_power - share)

    candidates = [r for r in rows if r["kind"] in ("load", "qualifier") and r["flops"] >= 8]
    chosen = [r for r in candidates if r["duty"] <= UNGATED_DUTY and r["saving"] > 0.0]
    high = [r for r in candidates if r["duty"] > UNGATED_DUTY]
    small = [r for r in candidates if r["duty"] <= UNGATED_DUTY and r["saving"] <= 0.0]
    chosen.sort(key=lambda r: -r["saving"])
    total = sum(r["saving"] for r in chosen)

    mw = lambda watts: f"{watts * 1e3:.3f}"
    out = []
    out.append("Clock gating estimate")
    out.append("=====================")
    out.append("")
    out.append("This record is generated. It was written by")
    out.append("")
    out.append("::")
    out.append("")
    out.append(f"   {args.command or ' '.join(sys.argv)}")
    out.append("")
    out.append("from the release 1.0 sign-off's power per instance and final netlist, and from the enable")
    out.append("duties that the bind monitor tests/power/duty_1_0.sv counted on the 1.0 RTL in the locked")
    out.append("bench's ``+test=workload`` run, from the end of reset to the end of the run.")
    out.append("")
    out.append("Method")
    out.append("------")
    out.append("")
    pins = ", ".join(f"{cell} {mw(value)} mW ({idle_counts[cell]} flops)" for cell, value in sorted(clock_pin.items()))
    out.append(f"A flop whose output never toggles is clocked in every cycle and does nothing else, so its")
    out.append(f"internal power is the clocking figure: {pins}. The rest of a flop's internal power is")
    out.append(f"set against its output switching, at the median ratio of {data_ratio:.2f}, and only the")
    out.append("clocking part is saved when the flop is gated.")
    out.append("")
    out.append(f"The ungated part of the core_clk tree has {tree['main_cells']} cells drawing "
               f"{mw(tree['main_power'])} mW into {tree['sinks']} sinks ({tree['ungated']} flops and "
               f"{len(tree['gates'])} gates), which is {mw(share)} mW a sink. A gated flop saves that")
    out.append("share whenever its gate is closed, because the subtree below a gate stops with it.")
    out.append(f"As a check, the subtrees below the 1.0 gates draw {mw(subtree_measured)} mW, where this share")
    out.append(f"at their measured duties gives {mw(subtree_expected)} mW, because the upper levels of the")
    out.append(f"tree stay clocked. The tree share of a gated flop is therefore scaled by {leaf_factor:.2f},")
    out.append(f"to {mw(share * leaf_factor)} mW. Flops on ring_clk get no share.")
    out.append(f"A gate is taken at the median power of the {len(flop_gates)} gates that clock flops in 1.0,")
    out.append(f"{mw(gate_power)} mW, plus one sink share for its own clock pin. The enable mux of a flop is")
    out.append("taken as the cells of its data input, up to two deep, that feed nothing else and take the")
    out.append(f"flop's own output (directly or through one buffer). {len(muxes)} flops have such a mux,")
    out.append("which synthesis drops once the flop is gated.")
    out.append("")
    out.append("Estimated saving = (1 - duty) x (flop clocking + tree share) + dropped muxes - gate - one share.")
    out.append("A group that loads in every cycle and is only read under a qualifier is estimated with the")
    out.append("qualifier's duty and no dropped muxes. The repair cells that the gated groups no longer")
    out.append("need are not included, because no figure for them was given.")
    out.append("")
    out.append("Groups")
    out.append("------")
    out.append("")
    out.append(f"Groups of 8 or more flops with a duty of {UNGATED_DUTY} or less, by estimated saving (mW).")
    out.append("")
    table = []
    running = 0.0
    for r in chosen:
        running += r["saving"]
        table.append([r["scope"] or "(top)", " ".join(r["registers"]), r["kind"], r["enable"], r["flops"],
                      f"{r['duty']:.3f}", mw(r["flop_power"]), mw(r["clock_power"]), mw(r["tree_power"]),
                      mw(r["mux_power"]), mw(r["saving"]), f"{running * 1e3:.2f}"])
    out.extend(rst_table(table, ["Scope", "Registers", "Kind", "Enable", "Flops", "Duty", "Power",
                                 "Clocking", "Tree", "Muxes", "Saving", "Sum"]))
    out.append("")
    out.append(f"The total is {total * 1e3:.2f} mW against the 21 mW needed, a margin of "
               f"{(total * 1e3 - TARGET_MW):+.2f} mW.")
    out.append("")
    out.append("Groups left ungated")
    out.append("-------------------")
    out.append("")
    out.append(f"A group whose enable is high in more than {UNGATED_DUTY} of the cycles stays ungated.")
    out.append("")
    table = [[r["scope"] or "(top)", " ".join(r["registers"]), r["enable"], r["flops"], f"{r['duty']:.3f}",
              mw(r["saving"])] for r in sorted(high, key=lambda r: -r["duty"])]
    out.extend(rst_table(table, ["Scope", "Registers", "Enable", "Flops", "Duty", "Saving"]))
    if small:
        out.append("")
        out.append("These groups would cost more than they save.")
        out.append("")
        table = [[r["scope"] or "(top)", " ".join(r["registers"]), r["enable"], r["flops"], f"{r['duty']:.3f}",
                  mw(r["saving"])] for r in sorted(small, key=lambda r: r["saving"])]
        out.extend(rst_table(table, ["Scope", "Registers", "Enable", "Flops", "Duty", "Saving"]))
    out.append("")
    out.append("Groups gated in 1.0")
    out.append("-------------------")
    out.append("")
    table = [[r["scope"], " ".join(r["registers"]), r["enable"], r["flops"], f"{r['duty']:.3f}",
              mw(r["flop_power"])] for r in rows if r["kind"] == "gated"]
    out.extend(rst_table(table, ["Scope", "Registers", "Enable", "Flops", "Duty", "Power"]))
    out.append("")
    out.append("Totals by unit")
    out.append("--------------")
    out.append("")
    units = defaultdict(lambda: [0, 0.0, 0.0])
    for r in chosen:
        unit = units[unit_of(r["scope"])]
        unit[0] += r["flops"]
        unit[1] += r["flop_power"]
        unit[2] += r["saving"]
    table = [[name, values[0], mw(values[1]), mw(values[2])]
             for name, values in sorted(units.items(), key=lambda item: -item[1][2])]
    table.append(["all", sum(v[0] for v in units.values()), mw(sum(v[1] for v in units.values())), mw(total)])
    out.extend(rst_table(table, ["Unit", "Flops gated", "Their power", "Saving"]))
    out.append("")

    Path(args.output).write_text("\n".join(out))
    print(f"{len(chosen)} groups to gate, {sum(r['flops'] for r in chosen)} flops, "
          f"estimated saving {total * 1e3:.2f} mW, {len(high)} groups above duty {UNGATED_DUTY}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
