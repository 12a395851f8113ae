#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan rules of the plan."""

import argparse
import collections
import math
import re
import subprocess
import sys
from pathlib import Path

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
EDGE_TOLERANCE = 1.5
CORNER_REACH = 40.0
LENGTH_SPREAD = 1.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_TAPS = {"top": 3, "right": 2}
FAULTS = ["macro_orientation", "pin_edge", "halo", "chain_length", "layer", "utilization", "outline_1_1", "flat_box"]
# the outlines that two of the planted faults put in place of the flow's: release 1.1's box, and a box of
# the same area whose arms are too short for a stack
FAULT_OUTLINES = {"outline_1_1": (2720, 2040), "flat_box": (3037, 1735)}


def read_settings(path, outline=None):
    """The flow's settings, as Tcl works them out, on another outline if one is given."""
    text = Path(path).read_text()
    if outline:
        text = re.sub(r"^set die_width .*$", f"set die_width {outline[0]}", text, flags=re.M)
        text = re.sub(r"^set die_height .*$", f"set die_height {outline[1]}", text, flags=re.M)
    script = text + "\nforeach name [lsort [info vars]] { if {![array exists $name]} { puts \"$name\\t[set $name]\" } }\n"
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        try:
            numbers = [float(word) for word in value.split()]
        except ValueError:
            settings[name] = value
            continue
        settings[name] = numbers[0] if len(numbers) == 1 else numbers
    return settings


def read_lef(paths):
    """Size and output pins of each cell."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "outputs": set(), "class": ""}
            elif name and words[0] == "CLASS" and not cells[name]["class"]:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                cells[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins and nets of a DEF, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    design = {"die": list(zip(die[0::2], die[1::2])), "components": {}, "pins": {}, "nets": {}, "special_layers": set()}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(float(value) / units for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*-\s+", "\n" + section):
        words = entry.split()
        if not words:
            continue
        name = unescape(words[0])
        for layer, box, at in re.findall(r"\+ LAYER (\S+) \( (-?\d+ -?\d+) \) \( (?:-?\d+ -?\d+) \)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+ -?\d+) \)", entry):
            x, y = (float(value) / units for value in at.split())
            design["pins"].setdefault(name, []).append((layer, x, y))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        design["nets"][unescape(match.group(1))] = terms

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1)))
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)))
    design["signal_layers"] = layers
    return design


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inside(points, x, y):
    """Point in polygon, boundary included."""
    hit = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if min(x0, x1) - 1e-6 <= x <= max(x0, x1) + 1e-6 and min(y0, y1) - 1e-6 <= y <= max(y0, y1) + 1e-6 and \
                (x0 == x1 or y0 == y1):
            return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            hit = not hit
    return hit


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what):
        print(("PASS  " if ok else "FAIL  ") + what)
        if not ok:
            self.failures.append(what)


def macro_slot(name):
    match = re.search(r"u_lane(\d)\..*bank\[?(\d)\]?.*(lo|hi|half\[?(\d)\]?)", name)
    if not match:
        return None
    upper = match.group(3) == "hi" or match.group(4) == "1"
    return int(match.group(1)), int(match.group(2)), upper


def check_macros(design, cells, settings, sram, report):
    notch = (settings["notch_x"], settings["notch_y"])
    core = list(zip(settings["core_polygon"][0::2], settings["core_polygon"][1::2]))
    xs, ys = [x for x, _ in core], [y for _, y in core]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    macros = {name: c for name, c in design["components"].items() if c["master"] == sram}
    report.check(len(macros) == 16, f"macros: {len(macros)} of 16 placed")
    boxes = {name: box_of(c, cells) for name, c in macros.items()}
    for name, box in boxes.items():
        corners = [(box[0], box[1]), (box[2], box[1]), (box[0], box[3]), (box[2], box[3])]
        if not all(inside(core, x, y) for x, y in corners):
            report.check(False, f"macro {name} lies outside the core")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check(not clashes, f"macros overlap nothing ({len(clashes)} overlaps)")
    off_grid = [name for name, c in macros.items() if any(abs(v * 200 - round(v * 200)) > 1e-6 for v in c["at"])]
    report.check(not off_grid, "macros lie on the 5 nm grid")

    wrong, halos, stacks = [], [], collections.defaultdict(dict)
    for name, component in macros.items():
        slot = macro_slot(name)
        if slot is None:
            wrong.append(f"{name} (no lane, bank and half in its name)")
            continue
        lane, bank, upper = slot
        wanted = "N" if upper else "FS"
        if component["orient"] != wanted:
            wrong.append(f"{name} is {component['orient']}, not {wanted}")
        stacks[lane][(bank, upper)] = boxes[name]
        halo = component["halo"]
        if halo is None or min(halo) < settings["macro_halo"] - 1e-6:
            halos.append(name)
    report.check(not wrong, "macro orientation: lower halves mirrored about x, upper halves unrotated" +
                 ("" if not wrong else ": " + "; ".join(wrong[:4])))
    report.check(not halos, f"every macro has a keep-out of {settings['macro_halo']:g} um" +
                 ("" if not halos else f" ({len(halos)} without)"))

    for lane, slots in stacks.items():
        if len(slots) != 8:
            report.check(False, f"lane {lane} stack has {len(slots)} macros")
            continue
        stack = [min(b[0] for b in slots.values()), min(b[1] for b in slots.values()),
                 max(b[2] for b in slots.values()), max(b[3] for b in slots.values())]
        if lane == 0:
            flush = abs(stack[0] - left) < 1e-3 and abs(stack[3] - top) < 1e-3 and stack[1] >= notch[1]
            where = "against the left and top edges of the upper-left arm"
        else:
            flush = abs(stack[2] - right) < 1e-3 and abs(stack[1] - bottom) < 1e-3 and stack[0] >= notch[0]
            where = "against the right and bottom edges of the lower-right arm"
        report.check(flush, f"lane {lane} stack {where}")
        gaps = []
        for bank in range(4):
            lower, upper = slots[(bank, False)], slots[(bank, True)]
            gaps.append(("channel", upper[1] - lower[3], settings["macro_channel"]))
            if bank < 3:
                gaps.append(("gap", slots[(bank + 1, False)][1] - upper[3], settings["bank_gap"]))
        bad = [f"{kind} {got:.2f}" for kind, got, want in gaps if abs(got - want) > 1e-3]
        report.check(not bad, f"lane {lane} banks: channels of {settings['macro_channel']:g} um, "
                     f"{settings['bank_gap']:g} um between banks" +
                     ("" if not bad else ": " + ", ".join(bad)))

    keepouts = [(box[0] - h[0], box[1] - h[1], box[2] + h[2], box[3] + h[3])
                for name, box in boxes.items() for h in [macros[name]["halo"] or (0, 0, 0, 0)]]
    intruders = [name for name, c in design["components"].items()
                 if c["master"] != sram and c["at"] and any(overlap(box_of(c, cells), k) for k in keepouts)]
    report.check(not intruders, f"no cell in a macro's keep-out ({len(intruders)} found)" +
                 ("" if not intruders else ": " + ", ".join(intruders[:3])))
    return macros


def check_arms(cells, settings, sram, report):
    """Each arm holds its lane's stack and keep-out: lane 0's above the notch, lane 1's beside it."""
    width, height = cells[sram]["size"]
    halo = settings["macro_halo"]
    stack = 4 * (2 * height + settings["macro_channel"] + settings["bank_gap"]) - settings["bank_gap"]
    core = settings["core_polygon"]
    left, right, bottom, top = min(core[0::2]), max(core[0::2]), min(core[1::2]), max(core[1::2])
    notch_x, notch_y = settings["core_notch_x"], settings["core_notch_y"]
    arms = {
        0: (notch_x - left, top - notch_y),
        1: (right - notch_x, notch_y - bottom),
    }
    for lane, (arm_width, arm_height) in arms.items():
        report.check(arm_height >= stack + halo and arm_width >= width + halo,
                     f"lane {lane} arm {arm_width:.1f} by {arm_height:.1f} um holds its stack of {width:g} by "
                     f"{stack:.2f} um and the {halo:g} um keep-out ({arm_height - stack - halo:.1f} um to spare "
                     f"in height)")


def check_outline(design, settings, report):
    die = settings["die_polygon"]
    wanted = set(zip(die[0::2], die[1::2]))
    report.check(set(design["die"]) == wanted, "die is the L with the notch at the lower left")
    core = list(zip(settings["core_polygon"][0::2], settings["core_polygon"][1::2]))
    return polygon_area(core)


def check_utilization(design, cells, core_area, report, label):
    area = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell and component["at"] and cell["class"] in ("CORE", "BLOCK") and \
                not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += cell["size"][0] * cell["size"][1]
    utilization = 100 * area / core_area
    report.check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"utilization over the L at {label}: {utilization:.1f}% (target {UTILIZATION_TARGET:g} "
                 f"within {UTILIZATION_TOLERANCE:g})")
    return utilization


def edge_of(x, y, die, notch):
    """Which boundary edge of the L a pin sits on."""
    xs, ys = [p[0] for p in die], [p[1] for p in die]
    if abs(y - max(ys)) <= EDGE_TOLERANCE:
        return "top"
    if abs(x - max(xs)) <= EDGE_TOLERANCE:
        return "right"
    if abs(y - notch[1]) <= EDGE_TOLERANCE and x <= notch[0]:
        return "notch top"
    if abs(x - notch[0]) <= EDGE_TOLERANCE and y <= notch[1]:
        return "notch right"
    if abs(x - min(xs)) <= EDGE_TOLERANCE:
        return "left"
    if abs(y - min(ys)) <= EDGE_TOLERANCE:
        return "bottom"
    return "inside"


def check_pins(design, settings, report):
    notch = (settings["notch_x"], settings["notch_y"])
    rules = [
        (r"lane0_", "notch top"), (r"lane1_", "notch right"), (r"m_axis_", "top"),
        (r"ring_|bist_|scan_", "right"),
    ]
    misplaced = []
    for name, shapes in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for rule, edge in rules:
            if re.match(rule, name):
                found = {edge_of(x, y, design["die"], notch) for _, x, y in shapes}
                if found != {edge}:
                    misplaced.append(f"{name} on {', '.join(sorted(found))}")
                break
    report.check(not misplaced, "pins by edge: lanes on the notch, stream on top, ring, scan and test on the right" +
                 ("" if not misplaced else f" ({len(misplaced)} off: {'; '.join(misplaced[:3])})"))
    far = [name for name in ("core_clk", "core_rst_n") for _, x, y in design["pins"].get(name, [(None, 1e9, 1e9)])
           if abs(x - notch[0]) + abs(y - notch[1]) > CORNER_REACH]
    report.check(not far, f"core_clk and core_rst_n within {CORNER_REACH:g} um of the notch's inner corner")
    for net, layer_edges in (("VDD", None), ("VSS", None)):
        shapes = design["pins"].get(net, [])
        counts = collections.Counter()
        for layer, x, y in shapes:
            if layer == "TopMetal1":
                xs, ys = [p[0] for p in design["die"]], [p[1] for p in design["die"]]
                # a right-edge pin stands on its net's outermost strap, within a strap pitch of the core's edge
                core_right = max(settings["core_polygon"][0::2])
                counts["top" if max(ys) - y < 20 else "right" if core_right - x < settings["tm1_pitch"] else "elsewhere"] += 1
        report.check(dict(counts) == SUPPLY_TAPS, f"{net} pins on TopMetal1: {dict(counts)} (want {SUPPLY_TAPS})")


def check_layers(design, settings, report):
    low, high = settings["signal_layers"].split("-")
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1]
    report.check(high == "TopMetal1" and low in SIGNAL_LAYERS, f"signal layers {low} to {high}, TopMetal1 at most")
    used = {layer for shapes in design["pins"].values() for layer, _, _ in shapes} | design["signal_layers"] | \
        design["special_layers"]
    above = sorted(layer for layer in used if layer not in SIGNAL_LAYERS and not layer.startswith(("Via", "TopVia1")))
    report.check(not above and not any(layer.startswith("TopVia2") for layer in used),
                 "no pin or wire above TopMetal1" + ("" if not above else f": {above}"))
    return allowed


def check_chains(design, cells, settings, report):
    """Follows each chain from scan_in[c] through SCD and Q, past buffers, to the scan_out[c] gate."""
    masters = {name: c["master"] for name, c in design["components"].items()}
    readers = collections.defaultdict(list)
    driver = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in cells.get(masters.get(inst, ""), {}).get("outputs", ()):
                driver[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))
    flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf")}
    port_net = {pin: net for net, terms in design["nets"].items() for inst, pin in terms if inst == "PIN"}

    def next_scan_pin(net, seen):
        """The SCD pin or scan_out port that a net reaches, through buffers."""
        if net in seen:
            return None
        seen.add(net)
        for inst, pin in readers[net]:
            if pin == "SCD":
                return inst
        for inst, pin in design["nets"][net]:
            if inst == "PIN" and pin.startswith("scan_out"):
                return pin
        for inst, pin in readers[net]:
            master = masters.get(inst, "")
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                if out:
                    found = next_scan_pin(out, seen)
                    if found:
                        return found
            if re.match(r"sg13g2_(and|or|nand|nor)", master) and net != port_net.get("scan_mode"):
                out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                for term_inst, term_pin in design["nets"].get(out, []):
                    if term_inst == "PIN" and term_pin.startswith("scan_out"):
                        return term_pin
                if out:
                    found = next_scan_pin(out, seen)
                    if found and found.startswith("scan_out"):
                        return found
        return None

    def port_behind(net):
        """The port that drives a net, through buffers."""
        for _ in range(8):
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN" and net == port_net.get(pin):
                    return pin
            if net not in driver or not masters[driver[net][0]].startswith("sg13g2_buf"):
                return None
            net = pin_net.get((driver[net][0], "A"))
        return None

    def group_of(flop):
        """The scan clock behind the flop's clock pin, through gates, buffers and the root mux."""
        net = pin_net.get((flop, "CLK"))
        for _ in range(20):
            if net is None or net not in driver:
                return None
            inst, _ = driver[net]
            ports = {port_behind(pin_net.get((inst, pin))) for pin in ("A0", "A1")}
            scan = [p for p in ("scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3") if p in ports]
            if scan:
                return int(scan[0][-1])
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
        return None

    chains, problems = {}, []
    scan_ins = sorted((int(re.search(r"\d+", p).group()), p) for p in port_net if p.startswith("scan_in"))
    for chain, port in scan_ins:
        members, net, seen = [], port_net[port], set()
        while True:
            found = next_scan_pin(net, seen)
            if found is None:
                problems.append(f"chain {chain} breaks after {len(members)} flops")
                break
            if found.startswith("scan_out"):
                if found != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {found}")
                break
            members.append(found)
            net = pin_net.get((found, "Q"))
            if net is None:
                problems.append(f"chain {chain}: {found} has no Q net")
                break
        chains[chain] = members

    lengths = [len(m) for m in chains.values()]
    total = len(flops)
    wanted = max(16, 4 * math.ceil(total / (4 * settings["max_chain_length"])))
    wanted = 16 if total <= 16 * settings["max_chain_length"] else max(20, wanted)
    report.check(len(chains) == wanted and len(chains) % 4 == 0,
                 f"scan chains: {len(chains)} for {total} flops (want {wanted}, a multiple of four)")
    report.check(not problems, "every chain runs from scan_in[c] to scan_out[c]" +
                 ("" if not problems else ": " + "; ".join(problems[:3])))
    stitched = collections.Counter(f for m in chains.values() for f in m)
    report.check(set(stitched) == flops and max(stitched.values(), default=0) == 1,
                 f"every scan flop is in exactly one chain ({len(stitched)} of {total})")
    if lengths and min(lengths):
        report.check(max(lengths) <= settings["max_chain_length"] and max(lengths) / min(lengths) <= LENGTH_SPREAD,
                     f"chain lengths {min(lengths)} to {max(lengths)}: at most {settings['max_chain_length']:g}, "
                     f"within {100 * (LENGTH_SPREAD - 1):g}%")
    mixed = []
    group_count = collections.Counter()
    for chain, members in chains.items():
        groups = {group_of(f) for f in members}
        group_count[chain % 4] += len(members)
        if groups != {chain % 4}:
            mixed.append(f"chain {chain} in groups {sorted(groups, key=str)}")
    report.check(not mixed, "each chain lies in its own shift group (chain c in group c mod 4)" +
                 ("" if not mixed else ": " + "; ".join(mixed[:3])))
    if group_count:
        spread = max(group_count.values()) / max(min(group_count.values()), 1)
        report.check(spread <= LENGTH_SPREAD, f"shift groups of {sorted(group_count.values())} flops, within "
                     f"{100 * (LENGTH_SPREAD - 1):g}%")
    return chains


def break_design(design, settings, fault, settings_path):
    """Plants one known fault, to show that the check catches it."""
    if fault == "macro_orientation":
        name = next(n for n, c in design["components"].items() if c["halo"] and c["orient"] == "FS")
        design["components"][name]["orient"] = "N"
    elif fault == "pin_edge":
        name = next(n for n in design["pins"] if n.startswith("lane0_"))
        design["pins"][name] = [(layer, 2239.5, 1000.0) for layer, _, _ in design["pins"][name]]
    elif fault == "halo":
        name = next(n for n, c in design["components"].items() if c["halo"])
        design["components"][name]["halo"] = (0.0, 0.0, 0.0, 0.0)
    elif fault == "chain_length":
        settings["max_chain_length"] = 10.0
    elif fault == "layer":
        design["signal_layers"].add("TopMetal2")
    elif fault == "utilization":
        settings["core_polygon"] = [2 * v for v in settings["core_polygon"]]
    elif fault in FAULT_OUTLINES:
        settings.clear()
        settings.update(read_settings(settings_path, FAULT_OUTLINES[fault]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--first", help="DEF of the first global placement, for utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--break", dest="fault", choices=FAULTS, help="plant a fault that the check must catch")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = Path(args.platform)
    cells = read_lef([platform / "lef/sg13g2_stdcell.lef", platform / f"lef/{args.sram}.lef"])
    design = read_def(args.def_file)
    if args.fault:
        break_design(design, settings, args.fault, args.settings)
    report = Report()

    core_area = check_outline(design, settings, report)
    first = read_def(args.first) if args.first else design
    check_utilization(first, cells, core_area, report, "the first placement" if args.first else "placement")
    check_arms(cells, settings, args.sram, report)
    check_macros(design, cells, settings, args.sram, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_chains(design, cells, settings, report)

    if report.failures:
        print(f"{len(report.failures)} floorplan or scan rules failed")
        return 1
    print("floorplan and scan rules hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
