#!/usr/bin/env python3
"""Current density of a routed layout: supply wires and vias from the grid's solution at each peak,
signal and clock wires segment by segment from the charge of each edge, against the kit's limits."""

import argparse
import collections
import csv
import math
import re
import sys

# The kit's process specification (SG13G2 Process Specification, section 2.15 "Maximum Current
# Densities") gives the cut limits per via, with the same figures that the technology LEF writes as
# DCCURRENTDENSITY of the cut layers, so a via array is allowed that figure once for each cut. Its
# limits hold for 11 years at 105 C and it gives no derating to 125 C, no width derating beyond the
# narrow-wire currents, and no limit for bidirectional or peak current: the RMS current of a signal
# wire is held to the average limit.
CUT_UNIT = "per via"

SUPPLY_NETS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


class Tally:
    """Worst ratio and count over the limit by kind and layer, and every row over its limit."""

    def __init__(self):
        self.groups = {}
        self.over = []
        self.nets = {}

    def add(self, row):
        if not row["kind"].startswith("supply") and row["what"] != "driver pin":
            key = (row["net"], row["kind"])
            self.nets[key] = max(self.nets.get(key, 0.0), row["ratio"])
        group = self.groups.setdefault((row["kind"], row["layer"]), {"count": 0, "over": 0, "worst": None})
        group["count"] += 1
        if row["ratio"] > 1.0:
            group["over"] += 1
            self.over.append(row)
        if group["worst"] is None or row["ratio"] > group["worst"]["ratio"]:
            group["worst"] = row


def clean(name):
    return name.replace("\\", "")


# technology and cell views

def read_tech_lef(path):
    layers = {}
    vias = {}
    order = []
    layer = via = None
    definitions = False
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0].upper()
        if key in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
            definitions = key != "END"
            continue
        if definitions:
            continue
        if via is None and layer is None and key == "LAYER" and len(words) == 2:
            layer = words[1]
            layers[layer] = {"type": None, "width": None, "density": None}
            order.append(layer)
        elif layer is not None:
            if key == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif key == "TYPE":
                layers[layer]["type"] = words[1].rstrip(";")
            elif key == "WIDTH" and len(words) == 3 and layers[layer]["width"] is None:
                layers[layer]["width"] = float(words[1])
            elif key == "DCCURRENTDENSITY" and words[1].upper() == "AVERAGE":
                layers[layer]["density"] = float(words[2].rstrip(";"))
        elif key == "VIA" and layer is None and via is None and len(words) >= 2:
            via = words[1]
            vias[via] = {"layers": [], "cuts": 0}
            current = None
        elif via is not None:
            if key == "END" and len(words) >= 2 and words[1] == via:
                via = None
            elif key == "LAYER":
                current = words[1].rstrip(";")
                vias[via]["layers"].append(current)
            elif key in ("RECT", "POLYGON") and current and layers.get(current, {}).get("type") == "CUT":
                vias[via]["cuts"] += 1
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    cuts = [name for name in order if layers[name]["type"] == "CUT"]
    if not routing or not cuts:
        fail(f"{path}: no routing or cut layers")
    for name in routing + cuts:
        if layers[name]["density"] is None and name != "Cont":
            fail(f"{path}: layer {name} has no DCCURRENTDENSITY AVERAGE")
    return layers, routing, vias


def read_cell_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": collections.defaultdict(list), "class": None}
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macros[macro]["class"] = words[1].rstrip(";")
            elif key == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
            elif key == "LAYER" and pin:
                layer = words[1].rstrip(";")
            elif key == "RECT" and pin and layer:
                values = [float(word) for word in words[1:5]]
                macros[macro]["pins"][pin].append((layer, values))
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == macro:
                    macro = None
            elif key == "OBS":
                pin = layer = None
    if not macros:
        fail("no cells in the cell LEF files")
    return macros


def place(rect, origin, orient, size):
    """Rectangle of a cell's own coordinates, in microns, on the die."""
    x0, y0 = origin
    width, height = size
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    moved = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            fail(f"unknown orientation {orient}")
        moved.append((x0 + point[0], y0 + point[1]))
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# layout

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def def_sections(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path}: no UNITS")
    sections = {}
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    if not sections["NETS"] or not sections["COMPONENTS"]:
        fail(f"{path}: no NETS or COMPONENTS")
    return int(units.group(1)), sections


def statements(section):
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("- "):
            yield chunk[2:]


def read_def_vias(section, vias, layers):
    for body in statements(section):
        name = body.split()[0]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if layers:
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name] = {"layers": [layers.group(1), layers.group(2), layers.group(3)], "cuts": cuts}
        else:
            drawn = re.findall(r"\+ RECT (\S+)", body)
            cuts = [layer for layer in drawn if layers.get(layer, {}).get("type") == "CUT"]
            vias[name] = {"layers": sorted(set(drawn)), "cuts": len(cuts)}


def read_rules(section, units):
    rules = {}
    for body in statements(section):
        name = body.split()[0]
        rules[name] = {layer: int(width) / units
                       for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


def read_components(section, units):
    components = {}
    pattern = re.compile(r"^(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for body in statements(section):
        match = pattern.match(body)
        if match:
            components[clean(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                 int(match.group(4)) / units, match.group(5))
    return components


def read_ports(section, units):
    ports = {}
    for body in statements(section):
        name = clean(body.split()[0])
        layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not layer or not placed:
            continue
        rect = [int(value) / units for value in layer.groups()[1:]]
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        orient = placed.group(3)
        if orient in ("N", "FN", "S", "FS"):
            sign_x = -1 if orient in ("S", "FN") else 1
            sign_y = -1 if orient in ("S", "FS") else 1
            xs = [x + sign_x * rect[0], x + sign_x * rect[2]]
            ys = [y + sign_y * rect[1], y + sign_y * rect[3]]
        else:
            sign_x = -1 if orient in ("W", "FW") else 1
            sign_y = -1 if orient in ("E", "FW") else 1
            xs = [x + sign_x * rect[1], x + sign_x * rect[3]]
            ys = [y + sign_y * rect[0], y + sign_y * rect[2]]
        ports[name] = [(layer.group(1), (min(xs), min(ys), max(xs), max(ys)))]
    return ports


def parse_routes(body, vias, units):
    """Wire pieces (layer, x1, y1, x2, y2, width) and vias (name, x, y, layer) of a net's routing; the
    width is None where the net's rule gives it and 0 where the layer's default does (TAPER)."""
    pieces = []
    placed_vias = []
    for route in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body)[1:]:
        tokens = route.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        width = None
        if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index]) / units
            index += 1
        last = None
        virtual = False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                close = tokens.index(")", index)
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None and not virtual and (x, y) != last:
                    pieces.append((layer, last[0], last[1], x, y, width))
                last = (x, y)
                virtual = False
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                width = 0.0
                index += 1
            elif token == "+":
                index += 1
            elif token in vias:
                if last is not None:
                    placed_vias.append((token, last[0], last[1], layer))
                index += 1
            else:
                fail(f"unread routing word {token}")
    return pieces, placed_vias


# signal and clock nets

def read_edges(paths):
    """Driver, edges, fastest clock and loads of each net, the fastest over the modes."""
    nets = {}
    for path in paths:
        count = 0
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unread line {line.strip()[:80]}")
            name, driver, rise, fall, period, loads = fields
            loads = dict(item.rsplit("=", 1) for item in loads.split()) if loads else {}
            entry = {"driver": clean(driver), "rise": float(rise), "fall": float(fall),
                     "period": float(period), "loads": {clean(pin): float(cap) for pin, cap in loads.items()}}
            count += 1
            key = clean(name)
            if key in nets:
                old = nets[key]
                for edge in ("rise", "fall"):
                    values = [value for value in (old[edge], entry[edge]) if value > 0]
                    old[edge] = min(values) if values else 0.0
                periods = [value for value in (old["period"], entry["period"]) if value > 0]
                old["period"] = min(periods) if periods else 0.0
            else:
                nets[key] = entry
        if count == 0:
            fail(f"{path}: no nets")
    return nets


def read_spef_totals(path):
    """Total capacitance of each net, in farads."""
    totals = {}
    names = {}
    scale = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
        elif line.startswith("*D_NET"):
            _, name, total = line.split()[:3]
            totals[clean(names.get(name, name))] = float(total)
        elif not totals:
            match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
            if match:
                names[match.group(1)] = match.group(2)
    if scale is None or not totals:
        fail(f"{path}: no C_UNIT or no nets")
    return {name: value * scale for name, value in totals.items()}


def read_activity(path):
    """Transitions a second on each port and pin (instance.pin), from the sign-off's activity file."""
    rates = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            rates[clean(match.group(1))] = float(match.group(2))
    if not rates:
        fail(f"{path}: no activity lines")
    return rates


class Net:
    def __init__(self):
        self.nodes = {}
        self.neighbours = collections.defaultdict(list)
        self.edges = []

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes)
        return self.nodes[key]

    def join(self, a, b, kind):
        index = len(self.edges)
        self.edges.append((a, b, kind))
        self.neighbours[a].append((b, index))
        self.neighbours[b].append((a, index))


def split_pieces(pieces, points):
    """Cut each straight piece at every node that lies inside it."""
    by_layer = collections.defaultdict(set)
    for layer, x, y in points:
        by_layer[layer].add((x, y))
    result = []
    for layer, x1, y1, x2, y2, width in pieces:
        inside = []
        for x, y in by_layer[layer]:
            if y1 == y2 == y and min(x1, x2) < x < max(x1, x2):
                inside.append((x, y))
            elif x1 == x2 == x and min(y1, y2) < y < max(y1, y2):
                inside.append((x, y))
        stops = sorted([(x1, y1), (x2, y2)] + inside,
                       key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
        for (ax, ay), (bx, by) in zip(stops, stops[1:]):
            result.append((layer, ax, ay, bx, by, width))
    return result


def pin_shapes(pin, components, macros, ports):
    if "/" not in pin:
        return ports.get(pin, [])
    instance, name = pin.rsplit("/", 1)
    if instance not in components:
        return []
    macro, x, y, orient = components[instance]
    view = macros.get(macro)
    if not view:
        return []
    return [(layer, place(rect, (x, y), orient, view["size"])) for layer, rect in view["pins"].get(name, [])]


def attach(shapes, points, routing):
    """Nodes of the wires that lie on a pin's shapes, and the narrowest side of the shape they meet."""
    found = []
    for layer, (x1, y1, x2, y2) in shapes:
        for point in points:
            if point[0] == layer and x1 - 1e-3 <= point[1] <= x2 + 1e-3 and y1 - 1e-3 <= point[2] <= y2 + 1e-3:
                found.append((point, min(x2 - x1, y2 - y1), layer))
    if found or not shapes:
        return found
    best = None
    for layer, (x1, y1, x2, y2) in shapes:
        for point in points:
            dx = max(x1 - point[1], 0, point[1] - x2)
            dy = max(y1 - point[2], 0, point[2] - y2)
            distance = math.hypot(dx, dy) + 0.5 * abs(routing.index(point[0]) - routing.index(layer))
            if best is None or distance < best[0]:
                best = (distance, point, min(x2 - x1, y2 - y1), layer)
    if best and best[0] <= 1.0:
        return [best[1:]]
    return []


def signal_currents(args, layers, routing, vias, units, sections, macros, tally):
    edges = read_edges(args.edges)
    totals = read_spef_totals(args.spef)
    rates = read_activity(args.activity) if args.activity else {}
    rules = read_rules(sections["NONDEFAULTRULES"], units)
    components = read_components(sections["COMPONENTS"], units)
    ports = read_ports(sections["PINS"], units)
    volts = args.volts

    # a net held by case analysis in every mode has no edge in timing; it takes the sharpest edge of
    # the design, which overstates its current
    sharpest = min(value for info in edges.values() for value in (info["rise"], info["fall"]) if value > 0)
    default_rate = args.default_rate
    counts = collections.Counter()
    for body in statements(sections["NETS"]):
        name = clean(body.split()[0])
        if name in SUPPLY_NETS or name not in edges or "ROUTED" not in body:
            continue
        info = edges[name]
        ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        widths = rules.get(ndr.group(1), {}) if ndr else {}
        route_text = body[body.index("+ ROUTED"):]
        pieces, placed_vias = parse_routes(route_text, vias, units)
        points = set()
        for layer, x1, y1, x2, y2, width in pieces:
            points.add((layer, x1, y1))
            points.add((layer, x2, y2))
        via_links = []
        for via, x, y, layer in placed_vias:
            metals = [item for item in vias[via]["layers"] if layers.get(item, {}).get("type") == "ROUTING"]
            cut = [item for item in vias[via]["layers"] if layers.get(item, {}).get("type") == "CUT"]
            if len(metals) != 2 or len(cut) != 1:
                fail(f"via {via} has no two metals and a cut")
            points.add((metals[0], x, y))
            points.add((metals[1], x, y))
            via_links.append(((metals[0], x, y), (metals[1], x, y), via, cut[0]))
        pieces = split_pieces(pieces, points)

        # graph of wires, vias and pins
        net = Net()
        wire_length = 0.0
        for layer, x1, y1, x2, y2, width in pieces:
            length = abs(x2 - x1) + abs(y2 - y1)
            wire_length += length
            if width is None:
                width = widths.get(layer, layers[layer]["width"])
            elif width == 0:
                width = layers[layer]["width"]
            net.join(net.node((layer, x1, y1)), net.node((layer, x2, y2)),
                     ("wire", layer, width, length, (x1 + x2) / 2, (y1 + y2) / 2))
        for a, b, via, cut in via_links:
            net.join(net.node(a), net.node(b), ("via", cut, vias[via]["cuts"], via, a[1], a[2]))
        point_list = list(points)
        loads = {}
        driver_node = None
        for pin, capacitance in [(info["driver"], 0.0)] + list(info["loads"].items()):
            found = attach(pin_shapes(pin, components, macros, ports), point_list, routing)
            if not found:
                counts["pins not on the wires"] += 1
                if pin == info["driver"]:
                    break
                continue
            pin_node = net.node(("pin", pin))
            for point, width, layer in found:
                net.join(pin_node, net.node(point), ("pin", layer, max(width, layers[layer]["width"]), pin))
            if pin == info["driver"]:
                driver_node = pin_node
                access = {net.node(point) for point, width, layer in found}
            else:
                loads[pin_node] = loads.get(pin_node, 0.0) + capacitance * 1e-12
        if driver_node is None:
            counts["nets whose driver is not on the wires"] += 1
            continue

        # capacitance at each node: the extracted wire capacitance shared by length, and the pins
        node_capacitance = collections.defaultdict(float)
        for node, capacitance in loads.items():
            node_capacitance[node] += capacitance
        wire_total = totals.get(name)
        if wire_total is None:
            counts["nets without parasitics"] += 1
            wire_total = 0.0
        for a, b, kind in net.edges:
            if kind[0] == "wire" and wire_length > 0:
                share = wire_total * kind[3] / wire_length / 2
                node_capacitance[a] += share
                node_capacitance[b] += share

        # charge behind each edge, from a tree grown out of the driver
        parent_edge = {driver_node: None}
        order = [driver_node]
        queue = collections.deque([driver_node])
        while queue:
            node = queue.popleft()
            for other, index in net.neighbours[node]:
                if other not in parent_edge:
                    parent_edge[other] = (node, index)
                    order.append(other)
                    queue.append(other)
        behind = dict(node_capacitance)
        for node in reversed(order[1:]):
            parent, index = parent_edge[node]
            behind[parent] = behind.get(parent, 0.0) + behind.get(node, 0.0)
        if len(parent_edge) < len(net.nodes):
            counts["nets with wires apart from the driver"] += 1

        # edges a second: clocks twice a period, other nets at their toggle rate
        if info["period"] > 0:
            rate = 2.0 / (info["period"] * 1e-9)
            kind_of_net = "clock"
        else:
            rate = rates.get(info["driver"].replace("/", "."), rates.get(name))
            if rate is None:
                rate = default_rate
                counts["nets at the default toggle rate"] += 1
            kind_of_net = "signal"
        if info["rise"] <= 0 or info["fall"] <= 0:
            counts["nets without an edge in timing, at the sharpest edge"] += 1
        rise = (info["rise"] if info["rise"] > 0 else sharpest) * 1e-9
        fall = (info["fall"] if info["fall"] > 0 else sharpest) * 1e-9
        counts[f"{kind_of_net} nets"] += 1
        for node in order[1:]:
            parent, index = parent_edge[node]
            charge = behind.get(node, 0.0) * volts
            if charge <= 0:
                continue
            average = charge * rate
            rms = charge * math.sqrt(rate * (2.0 / 3.0) * (1.0 / rise + 1.0 / fall))
            peak = 2.0 * charge / min(rise, fall)
            kind = net.edges[index][2]
            if kind[0] == "wire":
                _, layer, width, length, x, y = kind
                limit = layers[layer]["density"] * width * 1e-3
                place_text = f"({x:.2f}, {y:.2f})"
                what = "wire"
                size = f"{width:.3f} um"
            elif kind[0] == "via":
                _, layer, cuts, via, x, y = kind
                limit = layers[layer]["density"] * cuts * 1e-3
                place_text = f"({x:.2f}, {y:.2f})"
                what = "first via" if parent in access else "via"
                size = f"{cuts} cut{'s' if cuts > 1 else ''}"
                if what == "first via" and kind_of_net == "clock":
                    counts["first vias of clock drivers"] += 1
            else:
                _, layer, width, pin = kind
                if pin != info["driver"]:
                    continue
                limit = layers[layer]["density"] * width * 1e-3
                place_text = pin
                what = "driver pin"
                counts[f"driver pin accesses of {kind_of_net} nets"] += 1
                size = f"{width:.3f} um"
            tally.add({"net": name, "kind": kind_of_net, "what": what, "layer": layer, "size": size,
                       "place": place_text, "average": average, "rms": rms, "peak": peak,
                       "limit": limit, "ratio": rms / limit})
    return counts


# supply

def supply_currents(args, layers, routing, vias, units, sections, macros, tally):
    shapes = collections.defaultdict(list)
    via_cuts = {}

    # the macros' own supply strips, which the grid's straps land on
    for instance, (macro, x, y, orient) in read_components(sections["COMPONENTS"], units).items():
        view = macros.get(macro)
        if not view or view["class"] != "BLOCK":
            continue
        for pin, rects in view["pins"].items():
            if pin.rstrip("!") not in ("VDD", "VSS", "VDDARRAY"):
                continue
            for layer, rect in rects:
                x1, y1, x2, y2 = place(rect, (x, y), orient, view["size"])
                shapes[layer].append((x1, y1, x2, y2, min(x2 - x1, y2 - y1)))

    for body in statements(sections["SPECIALNETS"]):
        for route in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", body)[1:]:
            tokens = route.replace("(", " ( ").replace(")", " ) ").split()
            if len(tokens) < 2:
                continue
            layer = tokens[0]
            width = int(tokens[1]) / units if tokens[1].isdigit() else 0.0
            points = [(int(x) if x != "*" else None, int(y) if y != "*" else None)
                      for x, y in POINT.findall(route)]
            resolved = []
            for x, y in points:
                if resolved:
                    x = resolved[-1][0] if x is None else x
                    y = resolved[-1][1] if y is None else y
                resolved.append((x / units, y / units))
            name = next((token for token in tokens if token in vias), None)
            if name and resolved:
                x, y = resolved[-1]
                metals = [item for item in vias[name]["layers"] if layers.get(item, {}).get("type") == "ROUTING"]
                cut = [item for item in vias[name]["layers"] if layers.get(item, {}).get("type") == "CUT"]
                if len(metals) == 2 and cut:
                    via_cuts.setdefault((metals[0], metals[1]), []).append((x, y, cut[0], vias[name]["cuts"]))
            elif len(resolved) == 2 and width > 0:
                (x1, y1), (x2, y2) = resolved
                half = width / 2
                if y1 == y2:
                    shapes[layer].append((min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half, width))
                else:
                    shapes[layer].append((x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half, width))
    if not shapes:
        fail("no supply wires in the layout")

    # buckets of 50 um for lookup of the wire under a piece of the solution
    bucket = 50.0
    index = collections.defaultdict(list)
    for layer, rects in shapes.items():
        for rect in rects:
            for column in range(int(rect[0] // bucket), int(rect[2] // bucket) + 1):
                for row in range(int(rect[1] // bucket), int(rect[3] // bucket) + 1):
                    index[(layer, column, row)].append(rect)

    via_index = collections.defaultdict(list)
    for (low, high), placed in via_cuts.items():
        for x, y, cut, cuts in placed:
            via_index[(low, high, int(x // bucket), int(y // bucket))].append((x, y, cut, cuts))

    def via_at(low, high, x, y):
        """The drawn via of that pair of layers nearest the piece's upper end, within 2 um."""
        best = None
        for column in (int(x // bucket) - 1, int(x // bucket), int(x // bucket) + 1):
            for row in (int(y // bucket) - 1, int(y // bucket), int(y // bucket) + 1):
                for vx, vy, cut, cuts in via_index.get((low, high, column, row), []):
                    distance = abs(vx - x) + abs(vy - y)
                    if distance <= 2.0 and (best is None or distance < best[0]):
                        best = (distance, (cut, cuts, vx, vy))
        return best[1] if best else None

    def width_at(layer, x, y):
        best = None
        for x1, y1, x2, y2, width in index.get((layer, int(x // bucket), int(y // bucket)), []):
            if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
                if best is None or width > best:
                    best = width
        return best

    counts = collections.Counter()
    for path in args.supply:
        match = re.search(r"(\w+?)_(VDD|VSS)\.em\.csv$", path)
        if not match:
            fail(f"{path}: not named MODE_NET.em.csv")
        mode, rail = match.groups()
        pieces = 0
        via_current = collections.defaultdict(float)
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if not header or len(header) != 7:
                fail(f"{path}: unread header")
            for fields in reader:
                if len(fields) != 7:
                    fail(f"{path}: unread line {fields}")
                layer0, x0, y0, layer1, x1, y1, current = fields
                x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
                current = abs(current)
                pieces += 1
                if layer0 != layer1:
                    low, high = sorted((layer0, layer1), key=routing.index)
                    upper = (x1, y1) if layer1 == high else (x0, y0)
                    drawn = via_at(low, high, upper[0], upper[1])
                    if drawn is None:
                        counts[f"supply vias on no drawn via, one cut taken ({low}-{high})"] += 1
                        drawn = (cut_name(layers, low, high), 1, round(upper[0], 2), round(upper[1], 2))
                    via_current[drawn] += current
                    continue
                width = width_at(layer0, (x0 + x1) / 2, (y0 + y1) / 2)
                if width is None:
                    counts[f"supply pieces on no drawn wire, default width taken ({layer0})"] += 1
                    width = layers[layer0]["width"]
                limit = layers[layer0]["density"] * width * 1e-3
                key = (layer0, f"{width:.3f} um", f"({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})", "wire")
                layer = layer0
                tally.add({"net": rail, "kind": f"supply-{mode}", "what": key[3], "layer": layer, "size": key[1],
                           "place": key[2], "average": current, "rms": current, "peak": current,
                           "limit": limit, "ratio": current / limit})
        if pieces == 0:
            fail(f"{path}: no pieces")

        # a drawn via carries the sum of the solution's pieces that land in it
        for (cut, cuts, x, y), current in via_current.items():
            limit = layers[cut]["density"] * cuts * 1e-3
            tally.add({"net": rail, "kind": f"supply-{mode}", "what": "via", "layer": cut,
                       "size": f"{cuts} cut{'s' if cuts > 1 else ''}", "place": f"({x:.2f}, {y:.2f})",
                       "average": current, "rms": current, "peak": current, "limit": limit,
                       "ratio": current / limit})
        counts[f"supply pieces {mode} {rail}"] = pieces
    return counts


def cut_name(layers, low, high):
    names = list(layers)
    start, end = names.index(low), names.index(high)
    for name in names[start + 1:end]:
        if layers[name]["type"] == "CUT":
            return name
    fail(f"no cut layer between {low} and {high}")


# report

def report(tally, counts, layers, out, title):
    by_layer = tally.groups
    over = sorted(tally.over, key=lambda row: -row["ratio"])
    lines = [f"current density, {title}", ""]
    lines.append("limits (technology LEF, units from SG13G2 Process Specification section 2.15): " + ", ".join(
        f"{name} {values['density']:g} mA {'per um of width' if values['type'] == 'ROUTING' else CUT_UNIT}"
        for name, values in layers.items() if values["density"] is not None))
    lines.append("the limits hold for 11 years at 105 C and are applied unchanged at 125 C; RMS is held to the "
                 "average limit")
    lines.append("")
    lines.append(f"{'kind':12} {'layer':10} {'judged':>8} {'over':>6} {'worst':>7}  worst net")
    for (kind, layer), entry in sorted(by_layer.items()):
        worst = entry["worst"]
        lines.append(f"{kind:12} {layer:10} {entry['count']:8d} {entry['over']:6d} {worst['ratio']:7.3f}  "
                     f"{worst['net']} {worst['what']} {worst['size']} {worst['place']}")
    lines.append("")
    for key, value in sorted(counts.items()):
        lines.append(f"{key}: {value}")
    lines.append("")
    lines.append(f"over the limit: {len(over)}")
    header = f"{'net':50} {'kind':14} {'what':10} {'layer':9} {'size':9} {'avg mA':>8} {'rms mA':>8} {'peak mA':>8} {'limit mA':>9} {'ratio':>6}  place"
    if over:
        lines.append(header)
    for row in over:
        lines.append(f"{row['net']:50} {row['kind']:14} {row['what']:10} {row['layer']:9} {row['size']:9} "
                     f"{row['average'] * 1e3:8.4f} {row['rms'] * 1e3:8.4f} {row['peak'] * 1e3:8.4f} "
                     f"{row['limit'] * 1e3:9.4f} {row['ratio']:6.2f}  {row['place']}")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    return by_layer, over


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--edges", action="append", required=True, help="router's table of nets, one a mode")
    parser.add_argument("--spef", required=True, help="wire capacitance of each net")
    parser.add_argument("--activity", help="the sign-off's activity file")
    parser.add_argument("--default-rate", type=float, default=128.9e6,
                        help="transitions a second of a net that the activity file leaves out")
    parser.add_argument("--volts", type=float, default=1.32)
    parser.add_argument("--supply", action="append", default=[], help="grid solution, MODE_NET.em.csv")
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--report-only", action="store_true", help="wires over their limit are reported, not failed")
    parser.add_argument("--nets", help="each signal and clock net's worst wire or via against its limit")
    args = parser.parse_args()

    try:
        layers, routing, vias = read_tech_lef(args.tech_lef)
        macros = read_cell_lefs(args.cell_lef)
        units, sections = def_sections(args.layout)
        read_def_vias(sections["VIAS"], vias, layers)
        tally = Tally()
        counts = signal_currents(args, layers, routing, vias, units, sections, macros, tally)
        if not tally.groups:
            fail("no signal or clock wire judged")
        counts.update(supply_currents(args, layers, routing, vias, units, sections, macros, tally))
        if args.supply and not any(kind.startswith("supply") for kind, layer in tally.groups):
            fail("no supply piece judged")
        by_layer, over = report(tally, counts, layers, args.report, args.title)
        if args.nets:
            with open(args.nets, "w") as table:
                table.write("net\tkind\tratio\n")
                for (net, kind), ratio in sorted(tally.nets.items(), key=lambda item: -item[1]):
                    table.write(f"{net}\t{kind}\t{ratio:.3f}\n")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"current: cannot judge: {error}")
        return 2
    for (kind, layer), entry in sorted(by_layer.items()):
        print(f"current {kind} {layer}: worst {entry['worst']['ratio']:.3f} of the limit, {entry['over']} over")
    if over:
        print(f"CURRENT FAIL {len(over)} wires or vias over their limit, worst {over[0]['ratio']:.2f} times "
              f"({over[0]['net']} {over[0]['what']} {over[0]['layer']})" + (", reported only" if args.report_only else ""))
        return 0 if args.report_only else 1
    print("CURRENT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
