#!/usr/bin/env python3
"""Crosstalk glitch on the quiet nets of a routed layout, by the first-order model."""

import argparse
import bisect
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np

MODES = ("func", "shift", "capture")
CLASSES = ("clock", "reset", "test", "crossing")
PASSED_AT_LIMIT = 0.10


class Failure(Exception):
    pass


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\'\[\]*&|^$]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        following = tokens[position + 1]
        if following == ":":
            parent.attributes[name] = value(tokens[position + 2])
            position += 3
            if tokens[position] == ";":
                position += 1
            return
        if following != "(":
            raise Failure(f"{path}: unexpected '{following}' after '{name}'")
        position += 2
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(value(tokens[position]))
            position += 1
        position += 1
        if tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            parent.attributes.setdefault(name, []).append(args)
            if tokens[position] == ";":
                position += 1

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    return root.groups[0]


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        index_1 = group.attributes.get("index_1", [[template.get("index_1", "0")]])[0][0]
        index_2 = group.attributes.get("index_2", [[template.get("index_2", "0")]])[0][0]
        self.slews = numbers(index_1)
        self.loads = numbers(index_2)
        rows = [numbers(row) for row in group.attributes["values"][0]]
        self.values = np.array(rows, dtype=float).reshape(len(self.slews), len(self.loads))

    def load_slope(self, slew, load):
        # d(value)/d(load) at the given input slew, between the two loads that bracket the actual one
        column = self._interpolate_slew(slew)
        if len(self.loads) < 2:
            raise Failure("a timing table with one load point gives no drive resistance")
        index = min(max(bisect.bisect_left(self.loads, load), 1), len(self.loads) - 1)
        return (column[index] - column[index - 1]) / (self.loads[index] - self.loads[index - 1])

    def _interpolate_slew(self, slew):
        if len(self.slews) == 1:
            return self.values[0]
        slew = min(max(slew, self.slews[0]), self.slews[-1])
        index = min(max(bisect.bisect_left(self.slews, slew), 1), len(self.slews) - 1)
        low, high = self.slews[index - 1], self.slews[index]
        share = (slew - low) / (high - low)
        return self.values[index - 1] * (1 - share) + self.values[index] * share


class Cell:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.pins = {}
        self.direction = {}
        self.capacitance = {}
        self.arcs = defaultdict(list)
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        storage = [kind for kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory")
                   if group.children(kind)]
        self.clock_pins = set()
        self.async_pins = {}
        self.tie = self.name.startswith("sg13g2_tie")
        for pin in self._pins(group):
            name = pin.args[0]
            direction = pin.attributes.get("direction", "")
            self.direction[name] = direction
            if direction in ("input", "inout"):
                self.capacitance[name] = max(float(pin.attributes.get(key, 0.0)) for key in
                                             ("capacitance", "rise_capacitance", "fall_capacitance"))
            if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                self.clock_pins.add(name)
            for timing in pin.children("timing"):
                related = timing.attributes.get("related_pin", "").split()
                kind = timing.attributes.get("timing_type", "combinational")
                if kind.startswith(("setup", "hold", "recovery", "removal", "min_pulse", "skew", "nochange")):
                    continue
                tables = {}
                for table in ("rise_transition", "fall_transition", "cell_rise", "cell_fall"):
                    found = timing.children(table)
                    if found:
                        tables[table] = Table(found[0], templates)
                sense = timing.attributes.get("timing_sense", "non_unate")
                for input_pin in related:
                    self.arcs[name].append((input_pin, sense, kind, tables))
        for element in group.children("ff") + group.children("latch"):
            for key in ("clear", "preset"):
                if key in element.attributes:
                    expression = element.attributes[key]
                    pin = expression.strip("'!() ")
                    active_low = expression.endswith("'") or expression.startswith("!")
                    self.async_pins[pin] = "high" if active_low else "low"
            for key in ("clocked_on", "enable"):
                if key in element.attributes:
                    self.clock_pins.add(element.attributes[key].strip("'!() "))
        self.scan_pins = {pin.args[0] for test in group.children("test_cell") for pin in test.children("pin")
                          if pin.attributes.get("signal_type") in ("test_scan_in", "test_scan_enable")}
        # macros carry no storage group, but a clock pin makes them a sequential end
        self.sequential = bool(storage or self.clock_pins) and not self.clock_gate

    @staticmethod
    def _pins(group):
        for pin in group.children("pin"):
            yield pin
        for bus in group.children("bus"):
            for pin in bus.children("pin"):
                yield pin

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction in ("input", "inout")]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction in ("output", "inout")]

    def sense(self, input_pin, output_pin):
        senses = {sense for pin, sense, kind, tables in self.arcs.get(output_pin, []) if pin == input_pin}
        if senses == {"positive_unate"}:
            return 1
        if senses == {"negative_unate"}:
            return -1
        return 0

    def holding_resistance(self, output_pin, level, slews, load, derate):
        """Drive resistance (kohm) that holds the output at level, for the edge that ends at that level:
        the larger of the transition's slope against load as an exponential edge and the delay's slope
        over ln 2, since the limits' margin was checked against ngspice with the second."""
        table_name = "fall_transition" if level == "low" else "rise_transition"
        delay_name = "cell_fall" if level == "low" else "cell_rise"
        worst = None
        for input_pin, sense, kind, tables in self.arcs.get(output_pin, []):
            table = tables.get(table_name)
            if table is None:
                continue
            slope = table.load_slope(slews.get(input_pin, 0.0), load) / derate
            if delay_name in tables:
                slope = max(slope, tables[delay_name].load_slope(slews.get(input_pin, 0.0), load) / math.log(2))
            worst = slope if worst is None else max(worst, slope)
        if worst is None:
            raise Failure(f"{self.name}/{output_pin} has no {table_name} table")
        return worst


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.thresholds = None
        for path in paths:
            library = parse_liberty(path)
            templates = {}
            for template in library.children("lu_table_template"):
                templates[template.args[0]] = {key: value[0][0] for key, value in template.attributes.items()
                                               if key.startswith("index_")}
            lower = float(library.attributes.get("slew_lower_threshold_pct_rise", 20))
            upper = float(library.attributes.get("slew_upper_threshold_pct_rise", 80))
            derate = float(library.attributes.get("slew_derate_from_library", 1.0))
            if self.thresholds is None:
                self.thresholds = (lower / 100, upper / 100, derate)
            for group in library.children("cell"):
                self.cells[group.args[0]] = Cell(group, templates)

    def ramp_time(self, slew):
        # a linear edge with the same slope between the slew thresholds as the timed one
        lower, upper, derate = self.thresholds
        return slew * derate / (upper - lower)

    def edge_factor(self):
        # the transition of an exponential edge between the slew thresholds, in time constants
        lower, upper, derate = self.thresholds
        return math.log((1 - lower) / (1 - upper)) / derate


# connectivity

class Netlist:
    def __init__(self, path, library):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pin_net = {}
        self.cell_of = {}
        self.ports = {}
        self.nets = set()
        for line in Path(path).read_text().splitlines():
            net, instance, master, pin, direction = line.split("\t")
            net = net.replace("\\", "")
            self.nets.add(net)
            if instance == "*" and master == "PORT":
                self.ports[pin] = net
                if direction == "INPUT":
                    self.driver[net] = ("port", pin)
                else:
                    self.sinks[net].append(("port", pin))
                continue
            instance = instance.replace("\\", "")
            self.cell_of[instance] = master
            self.pin_net[(instance, pin)] = net
            if master not in library.cells:
                raise Failure(f"no Liberty view of {master} ({instance})")
            if direction == "OUTPUT":
                self.driver[net] = (instance, pin)
            else:
                self.sinks[net].append((instance, pin))

    def cell(self, instance):
        return self.cell_of[instance]


# parasitics

class Parasitics:
    """The coupled extraction: ground capacitance, couplings to other nets and the resistor network of the
    nets asked for."""

    def __init__(self, path, netlist, wanted):
        self.names = {}
        self.nets = {}
        lines = open(path)
        scale = resistance_scale = None
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                break
        if scale is None or resistance_scale is None:
            raise Failure(f"{path} gives no capacitance or resistance unit before its name map")
        for line in lines:
            if line.startswith("*D_NET") or line.startswith("*PORTS"):
                break
            if line.startswith("*"):
                key, name = line.split(maxsplit=1)
                self.names[key] = name.strip().replace("\\", "")
        current = None
        section = None
        for line in self._from(line, lines):
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = self.names.get(key, key).replace("\\", "")
                current = None
                if name in wanted:
                    current = {"key": key, "ground": 0.0, "couplings": defaultdict(float), "resistors": [],
                               "pins": {}, "total": float(line.split()[2]) * scale}
                    self.nets[name] = current
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                fields = line.split()
                current["pins"][self._node(fields[1])] = fields[2]
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    first, second = self._node(fields[1]), self._node(fields[2])
                    other = second if self._owns(current, first) else first
                    current["couplings"][other] += float(fields[3]) * scale
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    current["resistors"].append((self._node(fields[1]), self._node(fields[2]),
                                                 float(fields[3]) * resistance_scale))
        lines.close()
        self.netlist = netlist
        missing = [name for name in wanted if name not in self.nets]
        if missing:
            raise Failure(f"{path} lacks {len(missing)} victim nets, first {missing[0]}")

    @staticmethod
    def _from(first, lines):
        yield first
        yield from lines

    def _node(self, text):
        if text.startswith("*"):
            key, _, suffix = text.partition(":")
            name = self.names.get(key, key)
            return f"{name}:{suffix}" if suffix else name
        return text.replace("\\", "")

    def _owns(self, net, node):
        if node in net["pins"]:
            return True
        return node.rpartition(":")[0] == self.names.get(net["key"], net["key"])

    def aggressor_net(self, node):
        if node in self.netlist.ports:
            return self.netlist.ports[node]
        base, _, suffix = node.rpartition(":")
        if suffix.isdigit():
            return base
        instance, pin = node.rsplit(":", 1)
        return self.netlist.pin_net.get((instance, pin))


def path_resistance(resistors, source, targets):
    """Resistance (kohm) from source to each target node of a resistor network."""
    nodes = {}
    for first, second, value in resistors:
        for node in (first, second):
            nodes.setdefault(node, len(nodes))
    if source not in nodes:
        return {target: 0.0 for target in targets}
    count = len(nodes)
    if len(resistors) == count - 1:
        adjacent = defaultdict(list)
        for first, second, value in resistors:
            adjacent[first].append((second, value))
            adjacent[second].append((first, value))
        distance = {source: 0.0}
        stack = [source]
        while stack:
            node = stack.pop()
            for neighbour, value in adjacent[node]:
                if neighbour not in distance:
                    distance[neighbour] = distance[node] + value
                    stack.append(neighbour)
        if len(distance) == count:
            return {target: distance.get(target, 0.0) for target in targets}
    # meshes and loops: effective resistance with the source grounded
    conductance = np.zeros((count, count))
    for first, second, value in resistors:
        i, j = nodes[first], nodes[second]
        g = 1.0 / max(value, 1e-9)
        conductance[i, i] += g
        conductance[j, j] += g
        conductance[i, j] -= g
        conductance[j, i] -= g
    keep = [index for index in range(count) if index != nodes[source]]
    reduced = conductance[np.ix_(keep, keep)] + np.eye(len(keep)) * 1e-12
    inverse = np.linalg.inv(reduced)
    position = {index: place for place, index in enumerate(keep)}
    result = {}
    for target in targets:
        if target not in nodes or target == source:
            result[target] = 0.0
        else:
            place = position[nodes[target]]
            result[target] = float(inverse[place, place])
    return result


# victims

class Victim:
    def __init__(self, net, kind):
        self.net = net
        self.kind = kind
        self.levels = {}
        self.upstream = []
        self.judged = None
        self.sources = set()


def sdc_clock_ports(constraints):
    ports = set()
    for path in sorted(Path(constraints).glob("*.sdc")):
        for match in re.finditer(r"create_clock\b[^\n]*\[get_ports\s+\{?([^\]\}]+)\}?\]", path.read_text()):
            ports.update(match.group(1).split())
    return ports


def driving_cell(constraints):
    for path in sorted(Path(constraints).glob("*.sdc")):
        match = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", path.read_text())
        if match:
            return match.group(1), match.group(2)
    raise Failure(f"no set_driving_cell in {constraints}")


def single_input(cell):
    return not cell.sequential and len(cell.inputs()) == 1 and len(cell.outputs()) == 1


class Tracer:
    def __init__(self, netlist, library, constraints, design, signoff):
        self.netlist = netlist
        self.library = library
        self.victims = {}
        self.clock_ports = sdc_clock_ports(constraints)
        self.domain = {}
        design = __import__("json").loads(Path(design).read_text())
        self.functional_clocks = [clock["port"] for clock in design["clocks"]]
        self.reset_ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
        self.crossings = tomllib.loads(Path(signoff).read_text()).get("crossing", [])

    def cell(self, instance):
        return self.library.cells[self.netlist.cell(instance)]

    def add(self, net, kind, modes_by_level, source):
        victim = self.victims.get(net)
        if victim is None:
            victim = self.victims[net] = Victim(net, kind)
        elif CLASSES.index(kind) < CLASSES.index(victim.kind):
            victim.kind = kind
        for level, modes in modes_by_level.items():
            victim.levels.setdefault(level, set()).update(modes)
        victim.sources.add(source)
        return victim

    def port_net(self, port):
        net = self.netlist.ports.get(port)
        if net is None:
            raise Failure(f"port {port} is not in the layout")
        return net

    def trace_clocks(self):
        every = {"low": set(MODES), "high": set(MODES)}
        queue = []
        for port in sorted(self.clock_ports):
            net = self.port_net(port)
            self.add(net, "clock", every, port)
            queue.append((net, port))
        seen = set()
        while queue:
            net, root = queue.pop()
            if (net, root) in seen:
                continue
            seen.add((net, root))
            for instance, pin in self.netlist.sinks[net]:
                if instance == "port":
                    continue
                cell = self.cell(instance)
                if cell.sequential and not cell.clock_gate:
                    if pin in cell.clock_pins:
                        self.domain.setdefault(instance, set()).add(root)
                    continue
                if cell.clock_gate and pin not in cell.clock_pins:
                    continue
                for output in cell.outputs():
                    out = self.netlist.pin_net.get((instance, output))
                    if out:
                        self.add(out, "clock", every, root)
                        queue.append((out, root))

    def trace_tests(self):
        # scan_mode is held in every mode, low in func; scan_en is held low outside shift
        held = {"scan_mode": {"low": {"func"}, "high": {"shift", "capture"}},
                "scan_en": {"low": {"func", "capture"}}}
        for port, levels in held.items():
            queue = [(self.port_net(port), levels)]
            self.add(queue[0][0], "test", levels, port)
            while queue:
                net, levels = queue.pop()
                for instance, pin in self.netlist.sinks[net]:
                    if instance == "port":
                        continue
                    cell = self.cell(instance)
                    if not single_input(cell):
                        continue
                    output = cell.outputs()[0]
                    out = self.netlist.pin_net.get((instance, output))
                    if out is None:
                        continue
                    flip = cell.sense(pin, output) < 0
                    passed = {opposite(level) if flip else level: modes for level, modes in levels.items()}
                    self.add(out, "test", passed, port)
                    queue.append((out, passed))
        # the memory BIST's mode select, from its register to each macro, idle in functional use
        selects = 0
        for (instance, pin), net in list(self.netlist.pin_net.items()):
            if pin != "A_BIST_EN" or net in self.victims:
                continue
            selects += 1
            self.trace_back_buffers(net, "low", {"func"})
        if not selects:
            raise Failure("no macro pin A_BIST_EN found for the BIST mode select")

    def trace_back_buffers(self, net, level, modes):
        self.add(net, "test", {level: modes}, "A_BIST_EN")
        source = self.netlist.driver.get(net)
        if not source or source[0] == "port":
            return
        instance, output = source
        cell = self.cell(instance)
        if not single_input(cell):
            return
        pin = cell.inputs()[0]
        upstream = self.netlist.pin_net.get((instance, pin))
        if upstream is None:
            return
        flip = cell.sense(pin, output) < 0
        self.trace_back_buffers(upstream, opposite(level) if flip else level, modes)

    def trace_resets(self):
        seeds = []
        for (instance, pin), net in self.netlist.pin_net.items():
            cell = self.cell(instance)
            if pin in cell.async_pins:
                seeds.append((net, cell.async_pins[pin]))
        if not seeds:
            raise Failure("no asynchronous reset or set pin in the layout")
        every = set(MODES)
        done = {}
        stack = list(seeds)
        while stack:
            net, level = stack.pop()
            if done.get(net) == level:
                continue
            if net in self.victims and self.victims[net].kind in ("clock", "test"):
                continue
            source = self.netlist.driver.get(net)
            if source and source[0] != "port" and self.cell(source[0]).tie:
                continue
            done[net] = level
            self.add(net, "reset", {level: every}, "reset")
            if not source or source[0] == "port":
                continue
            instance, output = source
            cell = self.cell(instance)
            if cell.sequential:
                continue
            for pin in cell.inputs():
                upstream = self.netlist.pin_net.get((instance, pin))
                if upstream is None:
                    continue
                if upstream in self.victims and self.victims[upstream].kind in ("clock", "test"):
                    continue
                sense = cell.sense(pin, output)
                upstream_source = self.netlist.driver.get(upstream)
                if upstream_source and upstream_source[0] != "port" and self.cell(upstream_source[0]).tie:
                    continue
                stack.append((upstream, opposite(level) if sense < 0 else level))
        ports = [port for port in self.reset_ports if self.port_net(port) in self.victims]
        if len(ports) != len(self.reset_ports):
            raise Failure("a reset port does not reach any asynchronous pin")

    def functional_domain(self, instance):
        roots = self.domain.get(instance, set()) & set(self.functional_clocks)
        return next(iter(roots)) if len(roots) == 1 else None

    def trace_crossings(self):
        sources = []
        names = [name for crossing in self.crossings if crossing.get("scheme") in ("synchroniser", "qualified")
                 for name in crossing["from"]]
        if not names:
            raise Failure("the sign-off configuration lists no synchronizer or qualified crossing")
        for instance, master in self.netlist.cell_of.items():
            register = re.sub(r"\$.*$", "", instance)
            register = re.sub(r"\[\d+\]$", "", register)
            if register in names and self.library.cells[master].sequential:
                sources.append(instance)
        matched = {re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", instance)) for instance in sources}
        unmatched = sorted(set(names) - matched)
        if unmatched:
            raise Failure(f"crossing registers not found in the layout: {', '.join(unmatched)}")
        count = 0
        for source in sources:
            domain = self.functional_domain(source)
            if domain is None:
                raise Failure(f"no single functional clock reaches {source}")
            cell = self.cell(source)
            for output in cell.outputs():
                net = self.netlist.pin_net.get((source, output))
                if net is None:
                    continue
                for cone_net, pins in self.crossing_cone(net, domain).items():
                    register = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", source))
                    victim = self.add(cone_net, "crossing", {"low": {"func"}, "high": {"func"}}, register)
                    if victim.kind == "crossing":
                        victim.judged = (victim.judged or set()) | pins
                    count += 1
        if not count:
            raise Failure("no crossing register reaches a flop of the other clock")

    def crossing_cone(self, net, domain):
        # nets from the source register to the data pins of the first flops of the other clock, through
        # logic only; each with the pins that lead there
        parents = {net: []}
        order = [net]
        ends = defaultdict(set)
        index = 0
        while index < len(order):
            current = order[index]
            index += 1
            for instance, pin in self.netlist.sinks[current]:
                if instance == "port":
                    continue
                cell = self.cell(instance)
                if cell.sequential or cell.clock_gate:
                    other = self.functional_domain(instance)
                    data = pin not in cell.clock_pins and pin not in cell.async_pins and pin not in cell.scan_pins
                    if other is not None and other != domain and data:
                        ends[current].add((instance, pin))
                    continue
                for output in cell.outputs():
                    out = self.netlist.pin_net.get((instance, output))
                    if out is None:
                        continue
                    if out not in parents:
                        parents[out] = []
                        order.append(out)
                    parents[out].append((current, instance, pin))
        kept = defaultdict(set)
        stack = list(ends)
        for end, pins in ends.items():
            kept[end] |= pins
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for upstream, instance, pin in parents[current]:
                kept[upstream].add((instance, pin))
                stack.append(upstream)
        return kept


def opposite(level):
    return "high" if level == "low" else "low"


def link_upstream(tracer):
    # every victim input of a victim's driving gate passes its disturbance on
    netlist = tracer.netlist
    for victim in tracer.victims.values():
        victim.upstream = []
        source = netlist.driver.get(victim.net)
        if not source or source[0] == "port":
            continue
        instance, output = source
        cell = tracer.cell(instance)
        if cell.sequential:
            continue
        for pin in cell.inputs():
            if cell.clock_gate and pin not in cell.clock_pins:
                continue
            upstream = netlist.pin_net.get((instance, pin))
            if upstream in tracer.victims:
                victim.upstream.append((upstream, instance, pin, cell.sense(pin, output)))


def reset_sources(tracer):
    # each reset net named after the port or synchronizer at the root of its tree
    def root(net, depth=0):
        victim = tracer.victims[net]
        for upstream, instance, pin, sense in victim.upstream:
            if tracer.victims[upstream].kind == "reset" and depth < 100:
                return root(upstream, depth + 1)
        source = tracer.netlist.driver.get(net)
        if source is None:
            return "undriven"
        return source[1] if source[0] == "port" else re.sub(r"\$.*$", "", source[0])

    for victim in tracer.victims.values():
        if victim.kind == "reset":
            victim.sources = {root(victim.net)}


# limits

class Limits:
    def __init__(self, path):
        self.table = defaultdict(list)
        header = None
        for line in Path(path).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields[0] == "corner" and "limit_fraction" in fields:
                    header = fields
                continue
            row = dict(zip(header, fields))
            key = (row["corner"], row["cell"], row["pin"], row["quiet"])
            self.table[key].append((float(row["width_ps"]), float(row["limit_fraction"])))
        if header is None or not self.table:
            raise Failure(f"{path} holds no limits")
        for points in self.table.values():
            points.sort()

    def limit(self, corner, cell, pin, level, width):
        points = self.table.get((corner, cell, pin, level))
        if not points:
            return None
        widths = [point[0] for point in points]
        if width <= widths[0]:
            value = points[0][1]
        elif width >= widths[-1]:
            value = points[-1][1]
        else:
            index = bisect.bisect_left(widths, width)
            (low, low_value), (high, high_value) = points[index - 1], points[index]
            value = low_value + (high_value - low_value) * (width - low) / (high - low)
        return min(value, 0.25)


# the first-order model

def ramp_response(amplitudes, ramps, tau):
    """Victim waveform from aggressor ramps into the holding RC, each term A*(1-exp(-t/tau)) until its
    ramp ends, then decaying. Returns the peak and the 10% points of the waveform."""
    breaks = np.unique(ramps)
    exponent = np.minimum(breaks[:, None], ramps[None, :]) / tau
    rising = 1.0 - np.exp(-exponent)
    after = np.maximum(breaks[:, None] - ramps[None, :], 0.0) / tau
    values = (amplitudes[None, :] * rising * np.exp(-after)).sum(axis=1)
    peak = float(values.max())
    if peak <= 0.0:
        return 0.0, 0.0, 0.0
    level = 0.1 * peak
    total = float(amplitudes.sum())
    # rising through 10% before the first ramp ends, on the sum of every term
    if values[0] >= level:
        start = -tau * math.log(1.0 - level / total)
    else:
        start = 0.0
        for index in range(1, len(breaks)):
            if values[index] >= level:
                asymptote = float(amplitudes[ramps > breaks[index - 1]].sum())
                start = breaks[index - 1] - tau * math.log((level - asymptote) / (values[index - 1] - asymptote))
                break
    # falling through 10% after the peak
    top = int(values.argmax())
    end = None
    for index in range(top, len(breaks)):
        asymptote = float(amplitudes[ramps > breaks[index]].sum())
        following = values[index + 1] if index + 1 < len(breaks) else asymptote
        if following < level:
            end = breaks[index] - tau * math.log((level - asymptote) / (values[index] - asymptote))
            break
    return peak, start, end - start


class Analysis:
    def __init__(self, tracer, parasitics, libraries, slews, limits, capacitance, driving):
        self.tracer = tracer
        self.netlist = tracer.netlist
        self.parasitics = parasitics
        self.libraries = libraries
        self.slews = slews
        self.limits = limits
        self.coupling_scale = max(capacitance.values())
        self.capacitance = capacitance
        self.driving = driving
        self.results = {}
        self.missing = set()
        self.couplings = {}

    def aggressors(self, net):
        found = self.couplings.get(net)
        if found is None:
            found = defaultdict(float)
            unmatched = 0.0
            for node, value in self.parasitics.nets[net]["couplings"].items():
                other = self.parasitics.aggressor_net(node)
                if other is None:
                    unmatched += value
                    continue
                found[other] += value
            if unmatched > 0:
                raise Failure(f"{net}: {unmatched * 1e3:.3f} fF of coupling to nodes that name no net")
            self.couplings[net] = found
        return found

    def slew(self, corner, modes, pin, edge):
        # fastest edge over the modes in which the pin switches; a constant or a pin that timing leaves
        # without a slew (the macros' outputs behind their gated clocks in the test modes) does not
        best = None
        for mode in modes:
            row = self.slews[(mode, corner)].get(pin)
            if row is None:
                raise Failure(f"no slew of {pin} in {mode} at {corner}")
            value = row[1] if edge == "rise" else row[2]
            if row[0] in ("0", "1") or value <= 0.0:
                continue
            best = value if best is None else min(best, value)
        return best

    def input_slews(self, corner, modes, instance, cell):
        result = {}
        for pin in cell.inputs():
            values = []
            for mode in modes:
                row = self.slews[(mode, corner)].get(f"{instance}/{pin}")
                if row is not None:
                    values.append(max(row[3], row[4]))
            result[pin] = max(values) if values else 0.0
        return result

    def driver_pin(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return None, None
        if source[0] == "port":
            return source[1], source[1]
        return f"{source[0]}/{source[1]}", f"{source[0]}:{source[1]}"

    def evaluate(self, net, corner, level):
        key = (net, corner, level)
        if key in self.results:
            return self.results[key]
        victim = self.tracer.victims[net]
        library = self.libraries[corner]
        modes = victim.levels[level]
        data = self.parasitics.nets[net]

        ground_scale = self.capacitance[corner]
        ground = (data["total"] - sum(data["couplings"].values())) * ground_scale
        aggressors = []
        for other, value in self.aggressors(net).items():
            if other == net:
                continue
            timing_pin, _ = self.driver_pin(other)
            if timing_pin is None:
                continue
            slew = self.slew(corner, modes, timing_pin, "rise" if level == "low" else "fall")
            if slew is None:
                continue
            aggressors.append((other, value * self.coupling_scale, slew))
        coupling = sum(item[1] for item in aggressors)
        quiet_coupling = sum(self.aggressors(net).values()) * self.coupling_scale - coupling

        sinks = [sink for sink in self.netlist.sinks[net] if sink[0] != "port"]
        pins = sum(library.cells[self.netlist.cell(instance)].capacitance.get(pin, 0.0) for instance, pin in sinks)
        if victim.judged is not None:
            sinks = [sink for sink in sinks if sink in victim.judged]
        total = ground + coupling + quiet_coupling + pins

        source = self.netlist.driver.get(net)
        if source is None:
            raise Failure(f"victim {net} has no driver")
        if source[0] == "port":
            cell = library.cells[self.driving[0]]
            output, input_slews = self.driving[1], {}
        else:
            cell = library.cells[self.netlist.cell(source[0])]
            output = source[1]
            input_slews = self.input_slews(corner, modes, source[0], cell)
        hold = cell.holding_resistance(output, level, input_slews, total, library.edge_factor())
        _, driver_node = self.driver_pin(net)
        wires = path_resistance(data["resistors"], driver_node, [f"{i}:{p}" for i, p in sinks])

        share = coupling / total
        if aggressors:
            capacitances = np.array([item[1] for item in aggressors])
            ramps = np.array([library.ramp_time(max(item[2], 1e-4)) for item in aggressors])
        per_sink = {}
        for instance, pin in sinks:
            resistance = hold + wires[f"{instance}:{pin}"]
            tau = resistance * total
            if aggressors:
                peak, _, width = ramp_response(resistance * capacitances / ramps, ramps, tau)
            else:
                peak, width = 0.0, 0.0
            own = min(peak, share)
            passed = self.passed(victim, corner, level, instance)
            receiver = self.netlist.cell(instance)
            limit = self.limits.limit(corner, receiver, pin, level, width * 1e3)
            if limit is None:
                self.missing.add((corner, receiver, pin, level))
                limit = float("nan")
            per_sink[(instance, pin)] = {
                "own": own, "ramp": peak, "share": share, "passed": passed, "peak": own + passed,
                "width": width * 1e3, "limit": limit, "hold": hold, "wire": wires[f"{instance}:{pin}"],
                "cell": receiver}
        result = {"sinks": per_sink, "total": total, "coupling": coupling, "ground": ground, "pins": pins,
                  "aggressors": sorted(aggressors, key=lambda item: -item[1]), "modes": modes}
        self.results[key] = result
        return result

    def passed(self, victim, corner, level, instance):
        # the upstream stage's disturbance at its output, linear in its glitch against its limit
        worst = 0.0
        for upstream, through, pin, sense in victim.upstream:
            levels = [level] if sense > 0 else [opposite(level)] if sense < 0 else ["low", "high"]
            for upstream_level in levels:
                if upstream_level not in self.tracer.victims[upstream].levels:
                    continue
                sink = self.evaluate(upstream, corner, upstream_level)["sinks"].get((through, pin))
                if sink is None or not sink["limit"] > 0:
                    continue
                worst = max(worst, PASSED_AT_LIMIT * sink["peak"] / sink["limit"])
        return worst


def settings(path):
    text = Path(path).read_text()
    views = {}
    block = re.search(r"set corner_views \{(.*?)\n\}", text, re.S)
    if not block:
        raise Failure(f"no corner_views in {path}")
    for corner, cells, macros in re.findall(r"(\w+)\s+\{(\S+)\s+(\S+)\}", block.group(1)):
        views[corner] = (cells, macros)
    scale = re.search(r"set corner_capacitance \{([^}]*)\}", text)
    if not scale:
        raise Failure(f"no corner_capacitance in {path}")
    words = scale.group(1).split()
    capacitance = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    return views, capacitance


def read_slews(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[0] != "pin":
            raise Failure(f"{path} is not a slew dump")
        for line in handle:
            pin, value, min_rise, min_fall, max_rise, max_fall = line.rstrip("\n").split("\t")
            rows[pin] = (value, float(min_rise), float(min_fall), float(max_rise), float(max_fall))
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="connectivity dump of the layout")
    parser.add_argument("--couple", help="extraction with couplings kept")
    parser.add_argument("--timing", help="folder of slew dumps, slews_MODE_CORNER.tsv")
    parser.add_argument("--limits", help="glitch limits by corner, receiving pin, quiet level and width")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--sram-views", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--signoff", default="signoff/demmin_rx.common.toml")
    parser.add_argument("--watch", action="append", default=[], help="a net that must be among the victims")
    parser.add_argument("--victims", help="write the victim list here")
    parser.add_argument("--report")
    parser.add_argument("--table")
    args = parser.parse_args()

    views, capacitance = settings(args.settings)
    libraries = {}
    for corner, (cells, macros) in views.items():
        libraries[corner] = Library([f"{args.platform}/lib/{cells}.lib", f"{args.sram_views}/{args.sram}_{macros}.lib"])
    netlist = Netlist(args.nets, libraries["slow"])

    tracer = Tracer(netlist, libraries["slow"], args.constraints, args.design, args.signoff)
    tracer.trace_clocks()
    tracer.trace_tests()
    tracer.trace_resets()
    tracer.trace_crossings()
    link_upstream(tracer)
    reset_sources(tracer)
    counts = {kind: sum(1 for victim in tracer.victims.values() if victim.kind == kind) for kind in CLASSES}
    empty = [kind for kind, count in counts.items() if not count]
    if empty:
        raise Failure(f"no victim of class {', '.join(empty)}")
    absent = [net for net in args.watch if net not in tracer.victims]
    if absent:
        raise Failure(f"not traced as victims: {', '.join(absent)}")
    if args.victims:
        with open(args.victims, "w") as out:
            for victim in sorted(tracer.victims.values(), key=lambda item: (item.kind, item.net)):
                levels = ";".join(f"{level}:{','.join(sorted(modes))}" for level, modes in sorted(victim.levels.items()))
                out.write(f"{victim.net}\t{victim.kind}\t{levels}\t{'+'.join(sorted(victim.sources))}\n")
    if not args.couple:
        print(" ".join(f"{kind} {count}" for kind, count in counts.items()))
        return 0

    parasitics = Parasitics(args.couple, netlist, set(tracer.victims))
    slews = {}
    for mode in MODES:
        for corner in views:
            slews[(mode, corner)] = read_slews(Path(args.timing) / f"slews_{mode}_{corner}.tsv")
    limits = Limits(args.limits)
    driving = driving_cell(args.constraints)
    analysis = Analysis(tracer, parasitics, libraries, slews, limits, capacitance, driving)

    rows = []
    for victim in tracer.victims.values():
        for corner in views:
            for level in sorted(victim.levels):
                result = analysis.evaluate(victim.net, corner, level)
                if not result["sinks"]:
                    raise Failure(f"victim {victim.net} has no receiving pin")
                (instance, pin), worst = min(result["sinks"].items(),
                                             key=lambda item: item[1]["limit"] - item[1]["peak"])
                farthest = max(result["sinks"].items(), key=lambda item: item[1]["wire"])
                rows.append((worst["limit"] - worst["peak"], victim, corner, level, instance, pin, worst,
                             farthest, result))
    rows.sort(key=lambda row: (row[0] if row[0] == row[0] else -1.0))
    write_outputs(args, rows, counts, analysis)

    failures = [row for row in rows if not row[0] >= 0]
    if analysis.missing:
        for corner, cell, pin, level in sorted(analysis.missing):
            print(f"FAIL no limit for {cell}/{pin} quiet {level} at {corner}")
    print("victims: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    for corner in views:
        over = sorted({row[1].net for row in failures if row[2] == corner})
        print(f"{corner}: {len(over)} victims over their limit")
    worst = rows[0]
    print(f"worst: {worst[1].net} ({worst[1].kind}, {worst[2]}, quiet {worst[3]}) peak {worst[6]['peak']:.3f} "
          f"against limit {worst[6]['limit']:.3f} of the supply at {worst[4]}/{worst[5]}")
    for net in args.watch:
        for row in rows:
            if row[1].net == net:
                print(f"{net} ({row[2]}, quiet {row[3]}): peak {row[6]['peak']:.3f}, limit {row[6]['limit']:.3f}, "
                      f"width {row[6]['width']:.0f} ps at {row[4]}/{row[5]}")
    if failures or analysis.missing:
        print("FAIL glitch")
        return 1
    print("PASS glitch")
    return 0


def write_outputs(args, rows, counts, analysis):
    columns = ["margin", "class", "source", "net", "corner", "quiet", "modes", "pin", "cell", "peak", "own", "passed",
               "ramp", "share", "width_ps", "limit", "hold_kohm", "wire_kohm", "total_ff", "coupling_ff",
               "farthest_pin", "farthest_peak", "aggressors"]
    lines = ["\t".join(columns)]
    report = ["victims: " + ", ".join(f"{kind} {count}" for kind, count in counts.items())]
    for corner in sorted({row[2] for row in rows}, reverse=True):
        over = {row[1].net: row[1].kind for row in rows if row[2] == corner and not row[0] >= 0}
        split = ", ".join(f"{kind} {sum(1 for value in over.values() if value == kind)}" for kind in CLASSES)
        report.append(f"over the limit at {corner}: {len(over)} nets ({split})")
    worst = {}
    for row in rows:
        if not row[0] >= 0 and row[1].net not in worst:
            worst[row[1].net] = row
    if worst:
        report += ["", "nets over their limit, worst first:"]
        for margin, victim, corner, level, instance, pin, sink, farthest, result in worst.values():
            aggressor = result["aggressors"][0] if result["aggressors"] else ("-", 0.0, 0.0)
            source = "+".join(sorted(victim.sources))
            report.append(f"  {victim.net} ({victim.kind}, {source}) {margin:+.3f} at {corner}, quiet {level}; "
                          f"largest aggressor {aggressor[0]} ({aggressor[1] * 1e3:.2f} fF)")
    report.append("")
    header = (f"{'margin':>7} {'class':8} {'corner':6} {'quiet':5} {'peak':>6} {'width':>6} {'limit':>6}  "
              f"net / receiving pin / top aggressors (coupling fF after scaling, slew ps)")
    report.append(header)
    for margin, victim, corner, level, instance, pin, worst, farthest, result in rows:
        aggressors = result["aggressors"]
        top = ", ".join(f"{net} ({value * 1e3:.2f}, {slew * 1e3:.0f})" for net, value, slew in aggressors[:3])
        every = ";".join(f"{net}:{value * 1e3:.3f}:{slew * 1e3:.1f}" for net, value, slew in aggressors[:10])
        (far_instance, far_pin), far = farthest
        lines.append("\t".join([
            f"{margin:.4f}", victim.kind, "+".join(sorted(victim.sources)), victim.net, corner, level,
            ",".join(sorted(result["modes"])),
            f"{instance}/{pin}", worst["cell"], f"{worst['peak']:.4f}", f"{worst['own']:.4f}",
            f"{worst['passed']:.4f}", f"{worst['ramp']:.4f}", f"{worst['share']:.4f}", f"{worst['width']:.1f}",
            f"{worst['limit']:.4f}", f"{worst['hold']:.3f}", f"{worst['wire']:.3f}",
            f"{result['total'] * 1e3:.3f}", f"{result['coupling'] * 1e3:.3f}", f"{far_instance}/{far_pin}",
            f"{far['peak']:.4f}", every]))
        report.append(f"{margin:7.3f} {victim.kind:8} {corner:6} {level:5} {worst['peak']:6.3f} "
                      f"{worst['width']:6.0f} {worst['limit']:6.3f}  {victim.net}")
        report.append(f"{'':44}{'+'.join(sorted(victim.sources))}: {instance}/{pin} ({worst['cell']}), own {worst['own']:.3f} passed "
                      f"{worst['passed']:.3f}, C {result['total'] * 1e3:.1f} fF, Cc {result['coupling'] * 1e3:.1f} fF")
        if top:
            report.append(f"{'':44}{top}")
    if args.table:
        Path(args.table).write_text("\n".join(lines) + "\n")
    if args.report:
        Path(args.report).write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
