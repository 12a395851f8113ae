#!/usr/bin/env python3
"""Delay that coupling can take: bounding parasitics from the coupling extraction, and the report."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

MODES = ('func', 'shift', 'capture')
CORNERS = ('slow', 'fast')


def fail(message):
    sys.exit(f'delay: {message}')


def plain(name):
    return name.replace('\\', '')


def corner_scales(settings):
    with open(settings) as handle:
        match = re.search(r'set corner_capacitance \{([^}]*)\}', handle.read())
    if not match:
        fail(f'no corner_capacitance in {settings}')
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


class Spef:
    """A SPEF cut into its header and its nets, with each coupling kept once between two nets."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        self.pin_net = {}
        self.ground = {}
        self.read()
        self.resolve()

    def read(self):
        net = None
        section = None
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if net is None:
                    if words and words[0] == '*D_NET':
                        net = {'name': words[1], 'lines': [], 'caps': []}
                        section = None
                        continue
                    else:
                        self.header.append(line)
                        if len(words) == 2 and words[0].startswith('*') and words[0][1:].isdigit():
                            self.names[words[0]] = plain(words[1])
                        continue
                if not words:
                    continue
                if words[0] == '*D_NET':
                    fail(f'{self.path}: net {net["name"]} has no *END')
                if words[0] == '*END':
                    self.nets.append(net)
                    net = None
                    continue
                if words[0] in ('*CONN', '*CAP', '*RES'):
                    section = words[0]
                    net['lines'].append(line)
                    continue
                if section == '*CONN' and words[0] in ('*I', '*P'):
                    self.pin_net[words[1]] = net['name']
                if section == '*CAP':
                    try:
                        if len(words) == 3:
                            net['caps'].append((words[1], None, float(words[2])))
                        elif len(words) == 4:
                            net['caps'].append((words[1], words[2], float(words[3])))
                        else:
                            raise ValueError
                    except ValueError:
                        fail(f'{self.path}: unread capacitance line: {line.strip()}')
                    continue
                net['lines'].append(line)
        if net is not None:
            fail(f'{self.path}: ends inside net {net["name"]}')
        if not self.nets:
            fail(f'{self.path}: no nets')
        unit = [line.split() for line in self.header if line.startswith('*C_UNIT')]
        if not unit:
            fail(f'{self.path}: no *C_UNIT')
        self.farad = float(unit[0][1]) * {'PF': 1e-12, 'FF': 1e-15}[unit[0][2].upper()]

    def node_net(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        return node.rsplit(':', 1)[0] if ':' in node else node

    # each coupling is listed under both of its nets, so a net takes its own side of every line
    def resolve(self):
        self.coupled = defaultdict(list)
        pairs = defaultdict(float)
        for net in self.nets:
            name = net['name']
            ground = 0.0
            for node, other, value in net['caps']:
                if other is None:
                    ground += value
                    continue
                if value == 0:
                    continue
                first, second = self.node_net(node), self.node_net(other)
                if first == name and second != name:
                    self.coupled[name].append((node, second, value))
                    pairs[(name, second)] += value
                elif second == name and first != name:
                    self.coupled[name].append((other, first, value))
                    pairs[(name, first)] += value
                else:
                    fail(f'{self.path}: coupling {node} {other} listed under {self.name(name)}')
            self.ground[name] = ground
        self.one_sided = sum(1 for (one, two), value in pairs.items()
                             if abs(pairs.get((two, one), 0.0) - value) > 1e-6 * value)
        self.coupling_total = sum(pairs.values()) / 2

    def name(self, token):
        return self.names.get(token, plain(token))

    def femto(self, value):
        return value * self.farad * 1e15


def read_slews(paths):
    slews = {}
    for path in paths:
        count = 0
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 2:
                    fail(f'{path}: unread line: {line.strip()}')
                net, slew = plain(fields[0]), float(fields[1])
                slews[net] = max(slew, slews.get(net, 0.0))
                count += 1
        if not count:
            fail(f'{path}: no slews')
    return slews


def write_spef(spef, path, node_caps):
    with open(path, 'w') as out:
        out.writelines(spef.header)
        for net in spef.nets:
            caps = node_caps(net)
            out.write(f'*D_NET {net["name"]} {sum(caps.values()):.6g}\n')
            for line in net['lines']:
                out.write(line)
                if line.startswith('*CAP'):
                    for index, (node, value) in enumerate(caps.items(), 1):
                        out.write(f'{index} {node} {value:.6g}\n')
            out.write('*END\n\n')


def bounds(args):
    scales = corner_scales(args.settings)
    ground_scale = scales[args.corner]
    coupling_scale = max(scales.values())
    spef = Spef(args.spef)
    slews = read_slews(args.slews)
    slew_of = {token: slews.get(spef.name(token)) for token in spef.ground}

    def ground_caps(net, factor):
        caps = defaultdict(float)
        for node, other, value in net['caps']:
            if other is None:
                caps[node] += value * factor
        return caps

    def late(net):
        caps = ground_caps(net, ground_scale)
        for node, _, value in spef.coupled.get(net['name'], ()):
            caps[node] += 2 * coupling_scale * value
        return caps

    # the early wires lose each coupling to a faster aggressor; the loss is spread over the net's
    # ground capacitance so that no node goes negative, and a net whose loss passes its ground
    # capacitance is held at zero
    stats = {'nets': len(spef.nets), 'couplings': sum(map(len, spef.coupled.values())) // 2,
             'one_sided_pairs': spef.one_sided, 'subtracted': 0, 'unknown_slew': 0,
             'clamped': 0, 'clamped_nets': []}
    early_factor = {}
    for net in spef.nets:
        name = net['name']
        ground = spef.ground[name] * ground_scale
        loss = 0.0
        for _, other, value in spef.coupled.get(name, ()):
            mine, theirs = slew_of.get(name), slew_of.get(other)
            if mine is None or theirs is None:
                stats['unknown_slew'] += 1
            elif theirs < mine:
                loss += coupling_scale * value
                stats['subtracted'] += 1
        if loss > ground:
            stats['clamped'] += 1
            stats['clamped_nets'].append(spef.name(name))
        early_factor[name] = ground_scale * max(0.0, ground - loss) / ground if ground > 0 else 0.0

    def early(net):
        return ground_caps(net, early_factor[net['name']])

    write_spef(spef, args.late, late)
    write_spef(spef, args.early, early)

    total_ground = sum(spef.ground.values())
    total_coupling = spef.coupling_total
    stats.update({
        'corner': args.corner, 'ground_scale': ground_scale, 'coupling_scale': coupling_scale,
        'ground_ff': spef.femto(total_ground), 'coupling_ff': spef.femto(total_coupling),
        'nets_with_slew': sum(1 for value in slew_of.values() if value is not None),
    })
    stats['clamped_nets'] = sorted(stats['clamped_nets'])
    with open(args.summary, 'w') as out:
        json.dump(stats, out, indent=1)
    print(f'{args.corner}: {stats["couplings"]} couplings ({stats["coupling_ff"]:.0f} fF typical) on {stats["nets"]} nets; '
          f'{stats["subtracted"]} subtracted on the early side, {stats["unknown_slew"]} without a slew, '
          f'{stats["clamped"]} nets clamped at zero')


# endpoints.tsv of eco/metal/delay.tcl: SIDE ROLE SLACK END START LAUNCH CAPTURE LAUNCH_NS CAPTURE_NS CRPR_NS
def read_endpoints(path):
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 10:
                fail(f'{path}: unread line: {line.strip()}')
            side, role, slack, end, start, launch, capture = fields[:7]
            ends[(side, plain(end))] = {
                'role': role, 'slack': float(slack), 'start': plain(start), 'launch': launch, 'capture': capture,
                'launch_ns': None if fields[7] == '-' else float(fields[7]), 'capture_ns': float(fields[8]),
                'crpr_ns': float(fields[9])}
    if not any(side == 'max' for side, _ in ends) or not any(side == 'min' for side, _ in ends):
        fail(f'{path}: no setup or no hold paths')
    return ends


# paths.tsv of eco/metal/delay.tcl: SIDE END KIND ITEMS..., KIND data or capture (nets) or data_pins
def read_paths(path, kinds=('data', 'capture')):
    items = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 3:
                fail(f'{path}: unread line: {line.strip()}')
            if fields[2] in kinds:
                items[(fields[0], plain(fields[1]))].extend(plain(item) for item in fields[3:])
    return items


# the sign-off's timing/MODE/CORNER/sta.tsv: slack SIDE ROLE PORT NS PIN START
def signoff_slacks(folder, corners):
    found = {}
    if not folder:
        return found
    for mode in MODES:
        for corner, name in corners.items():
            path = os.path.join(folder, 'timing', mode, name, 'sta.tsv')
            if not os.path.exists(path):
                continue
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip('\n').split('\t')
                    if fields[0] != 'slack':
                        continue
                    key = (mode, corner, fields[1])
                    found[key] = min(float(fields[4]), found.get(key, float('inf')))
    return found


def is_scan_group(clock):
    return re.fullmatch(r'scan_clk\d+', clock) is not None


def worst(ends, side):
    values = [end['slack'] for (each, _), end in ends.items() if each == side]
    return min(values) if values else None


def ns(value, digits=3):
    return '--' if value is None else f'{value:+.{digits}f}'


def table(rows, heads):
    widths = [max(len(str(row[i])) for row in rows + [heads]) for i in range(len(heads))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(head).ljust(width) for head, width in zip(heads, widths)), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def report(args):
    runs = {}
    for mode in args.modes:
        for corner in args.corners:
            for kind in ('baseline', 'estimate'):
                folder = os.path.join(args.runs, kind, f'{mode}_{corner}')
                runs[(kind, mode, corner)] = read_endpoints(os.path.join(folder, 'endpoints.tsv'))
            runs[('paths', mode, corner)] = read_paths(os.path.join(args.runs, 'estimate', f'{mode}_{corner}', 'paths.tsv'))
    signoff = signoff_slacks(args.signoff, dict(item.split('=') for item in args.signoff_corners))
    spef = Spef(args.couple)
    by_name = {spef.name(token): token for token in spef.ground}

    lines = [f'Delay from coupling on {args.layout}, an estimate', '']
    for path in args.summaries:
        with open(path) as handle:
            stats = json.load(handle)
        lines.append(f'{stats["corner"]}: ground x{stats["ground_scale"]}, coupling x{stats["coupling_scale"]}; '
                     f'{stats["couplings"]} couplings, {stats["coupling_ff"]:.0f} fF typical, {stats["ground_ff"]:.0f} fF '
                     f'to ground; early side: {stats["subtracted"]} couplings subtracted, {stats["unknown_slew"]} '
                     f'without a slew on one net, {stats["clamped"]} nets clamped at zero')
    lines.append('')

    rows = []
    summary = []
    for mode in args.modes:
        for corner in args.corners:
            for side, check in (('max', 'setup'), ('min', 'hold')):
                base = worst(runs[('baseline', mode, corner)], side)
                estimate = worst(runs[('estimate', mode, corner)], side)
                official = signoff.get((mode, corner, side))
                lost = None if base is None or estimate is None else base - estimate
                rows.append([mode, corner, check, ns(official), ns(base), ns(estimate), ns(lost)])
                summary.append({'mode': mode, 'corner': corner, 'check': check, 'signoff_ns': official,
                                'baseline_ns': base, 'estimate_ns': estimate, 'lost_ns': lost})
    lines += table(rows, ['mode', 'corner', 'check', 'sign-off', 'baseline', 'estimate', 'lost'])
    if not signoff:
        lines.append("the sign-off's timing was not found, so its column is empty")
    lines.append('')

    def coupled_nets(nets):
        found = []
        for net in dict.fromkeys(nets):
            token = by_name.get(net)
            if token is None:
                continue
            aggressors = defaultdict(float)
            for _, other, value in spef.coupled.get(token, ()):
                aggressors[spef.name(other)] += spef.femto(value)
            if aggressors:
                ranked = sorted(aggressors.items(), key=lambda item: -item[1])
                found.append((sum(aggressors.values()), net, ranked[:args.aggressors]))
        found.sort(key=lambda item: -item[0])
        return found[:args.nets]

    negative = []
    for mode in args.modes:
        for corner in args.corners:
            base_ends = runs[('baseline', mode, corner)]
            for (side, end), path in runs[('estimate', mode, corner)].items():
                if path['slack'] < 0:
                    base = base_ends.get((side, end))
                    negative.append((path['slack'], mode, corner, side, end, path, base))
    negative.sort(key=lambda item: item[0])
    lines.append(f'Paths that the estimate makes negative: {len(negative)}')
    lines.append('')
    for slack, mode, corner, side, end, path, base in negative:
        lines.append(f'{mode} {corner} {path["role"]}: {path["start"]} ({path["launch"]}) -> {end} ({path["capture"]})')
        lines.append(f'  slack {ns(base["slack"] if base else None)} ns baseline, {ns(slack)} ns estimate; launch clock '
                     f'{ns(base["launch_ns"] if base else None)} -> {ns(path["launch_ns"])} ns, capture clock '
                     f'{ns(base["capture_ns"] if base else None)} -> {ns(path["capture_ns"])} ns')
        nets = runs[('paths', mode, corner)].get((side, end), [])
        if not nets:
            lines.append('  nets of the path not recorded')
        for total, net, aggressors in coupled_nets(nets):
            listed = ', '.join(f'{name} {value:.2f}' for name, value in aggressors)
            lines.append(f'  {net}: {total:.2f} fF coupled, most to {listed}')
        lines.append('')

    if 'capture' in args.modes:
        lines.append('Capture paths between shift groups, worst first')
        lines.append('')
        for corner in args.corners:
            base_ends = runs[('baseline', 'capture', corner)]
            for side, check in (('min', 'hold'), ('max', 'setup')):
                between = [(path['slack'], end, path) for (each, end), path in runs[('estimate', 'capture', corner)].items()
                           if each == side and path['launch'] != path['capture'] and path['launch_ns'] is not None
                           and is_scan_group(path['launch']) and is_scan_group(path['capture'])]
                between.sort(key=lambda item: item[0])
                rows = []
                for slack, end, path in between[:args.between]:
                    base = base_ends.get((side, end))
                    rows.append([f'{path["launch"]}->{path["capture"]}', end,
                                 ns(base['launch_ns'] if base else None), ns(path['launch_ns']),
                                 ns(base['capture_ns'] if base else None), ns(path['capture_ns']),
                                 ns(base['slack'] if base else None), ns(slack)])
                lines.append(f'{check} at {corner}: {len(between)} endpoints from a register of another group')
                if rows:
                    lines += table(rows, ['groups', 'endpoint', 'launch base', 'launch est', 'capture base',
                                          'capture est', 'slack base', 'slack est'])
                lines.append('')

    text = '\n'.join(lines) + '\n'
    with open(args.out, 'w') as out:
        out.write(text)
    with open(os.path.splitext(args.out)[0] + '.json', 'w') as out:
        json.dump({'layout': args.layout, 'slacks': summary, 'negative': len(negative)}, out, indent=1)
    print(text, end='')
    if negative and not args.report_only:
        fail(f'{len(negative)} paths negative on the estimate, worst {negative[0][0]:+.3f} ns '
             f'({negative[0][1]} {negative[0][2]} {negative[0][4]})')



def verilog_name(text):
    return plain(text).strip()


# the pin leaves the old net, whose wire to it stays as a stub, and joins the new net at its driver
def move_pin(source, target, old_net, new_net, instance, pin):
    spef = Spef(source)
    tokens = {name: token for token, name in spef.names.items()}
    old_token, new_token = tokens.get(old_net, old_net), tokens.get(new_net, new_net)
    pin_token = f'{tokens.get(instance, instance)}:{pin}'
    if spef.pin_net.get(pin_token) != old_token:
        fail(f'{source}: {pin_token} is not on {old_net}')
    stub = f'{old_token}:900000'
    moved = [line for net in spef.nets if net['name'] == old_token
             for line in net['lines'] if line.split()[:2] == ['*I', pin_token]]
    with open(target, 'w') as out:
        out.writelines(spef.header)
        for net in spef.nets:
            lines = list(net['lines'])
            if net['name'] == old_token:
                lines = [line for line in lines if line.split()[:2] != ['*I', pin_token]]
            caps = [(stub if node == pin_token else node, stub if other == pin_token else other, value)
                    for node, other, value in net['caps']]
            lines = [' '.join(stub if word == pin_token else word for word in line.split()) + '\n'
                     if pin_token in line.split() else line for line in lines]
            if net['name'] == new_token:
                conn = lines.index(next(line for line in lines if line.startswith('*CONN')))
                lines.insert(conn + 1, moved[0])
                driver = next((line.split()[1] for line in lines
                               if line.split()[:1] == ['*I'] and line.split()[2] == 'O'
                               or line.split()[:1] == ['*P'] and line.split()[2] == 'I'), None)
                if driver is None:
                    fail(f'{source}: {new_net} has no driver')
                if not any(line.startswith('*RES') for line in lines):
                    lines.append('*RES\n')
                lines.append(f'900000 {driver} {pin_token} 1\n')
            out.write(f'*D_NET {net["name"]} {sum(value for _, _, value in caps):.6g}\n')
            for line in lines:
                out.write(line)
                if line.startswith('*CAP'):
                    for number, (node, other, value) in enumerate(caps, 1):
                        out.write(f'{number} {node} {other + " " if other else ""}{value:.6g}\n')
            out.write('*END\n\n')


def short(args):
    """Bypass the hold buffers of the worst hold path in copies of netlist and SPEF."""
    ends = read_endpoints(args.endpoints)
    holds = [(end['slack'], name, end) for (side, name), end in ends.items() if side == 'min']
    paths = read_paths(args.paths, kinds=('data_pins',))

    with open(args.netlist) as handle:
        netlist = handle.read()
    statements = {}
    for match in re.finditer(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', netlist, re.M | re.S):
        statements[plain(match.group(2))] = match

    def connection(instance, pin):
        match = statements.get(instance)
        if match is None:
            fail(f'{args.netlist}: no instance {instance}')
        found = re.search(r'\.' + re.escape(pin) + r'\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', match.group(3))
        if not found:
            fail(f'{args.netlist}: {instance} has no pin {pin}')
        return found, match

    # the path's pins run from the endpoint back: D, then each cell's output and input
    def buffers(pins):
        chain = []
        index = 1
        while index + 1 < len(pins):
            instance, _ = pins[index].rsplit('/', 1)
            instance_in, input_pin = pins[index + 1].rsplit('/', 1)
            if instance_in != instance or instance not in statements:
                break
            master = statements[instance].group(1)
            if not re.match(args.buffers, master):
                break
            chain.append((instance, master, input_pin))
            index += 2
        return chain

    # the worst hold path whose last cells include a hold cell
    for slack, endpoint, path in sorted(holds, key=lambda item: item[0]):
        chain = buffers(paths.get(('min', endpoint), []))
        if any(re.match(args.hold_cells, master) for _, master, _ in chain):
            break
    else:
        fail(f'{args.paths}: no hold path ends in a hold cell')
    first, _, first_input = chain[-1]
    upstream, _ = connection(first, first_input)
    upstream_text = upstream.group(1)
    end_instance, end_pin = endpoint.rsplit('/', 1)
    old, statement = connection(end_instance, end_pin)
    old_net, new_net = verilog_name(old.group(1)), verilog_name(upstream_text)

    body = statement.group(3)
    body = body[:old.start(1)] + upstream_text + body[old.end(1):]
    netlist = netlist[:statement.start(3)] + body + netlist[statement.end(3):]
    with open(args.out_netlist, 'w') as out:
        out.write(netlist)

    for source, target in zip(args.spefs[::2], args.spefs[1::2]):
        move_pin(source, target, old_net, new_net, end_instance, end_pin)
    print(f'{endpoint} ({path["start"]}, {path["launch"]} to {path["capture"]}, hold {slack:+.3f} ns) now takes {new_net} '
          f'in place of {old_net}, bypassing {", ".join(f"{name} ({master})" for name, master, _ in chain)}')


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('bounds', help='late and early parasitics of one corner')
    command.add_argument('--spef', required=True, help='extraction with couplings kept')
    command.add_argument('--corner', required=True, choices=CORNERS)
    command.add_argument('--settings', default='flow/settings.tcl')
    command.add_argument('--slews', nargs='+', required=True, help="driver slews of that corner's timing runs")
    command.add_argument('--late', required=True)
    command.add_argument('--early', required=True)
    command.add_argument('--summary', required=True)
    command.set_defaults(run=bounds)

    command = commands.add_parser('report', help='slack lost against the baseline, and the paths it makes negative')
    command.add_argument('--layout', required=True)
    command.add_argument('--runs', required=True, help='folder of the baseline and estimate runs')
    command.add_argument('--couple', required=True, help='extraction with couplings kept')
    command.add_argument('--summaries', nargs='+', required=True, help='outputs of bounds')
    command.add_argument('--signoff', help="the sign-off's output folder of the same layout, where it exists")
    command.add_argument('--signoff-corners', nargs='+', default=['slow=slow_1p08V_125C', 'fast=fast_1p32V_m40C'],
                         help="the sign-off's names of the corners")
    command.add_argument('--modes', nargs='+', default=MODES)
    command.add_argument('--corners', nargs='+', default=CORNERS)
    command.add_argument('--nets', type=int, default=3, help='most-coupled nets listed per path')
    command.add_argument('--aggressors', type=int, default=3)
    command.add_argument('--between', type=int, default=10, help='paths between shift groups listed per check')
    command.add_argument('--out', required=True)
    command.add_argument('--report-only', action='store_true', help='exit 0 with negative paths')
    command.set_defaults(run=report)

    command = commands.add_parser('short', help='copies of netlist and extraction with one hold path made short')
    command.add_argument('--endpoints', required=True, help='endpoints.tsv of a capture run at the fast corner')
    command.add_argument('--paths', required=True, help='paths.tsv of the same run')
    command.add_argument('--netlist', required=True)
    command.add_argument('--spefs', nargs='+', required=True, help='pairs of extraction and its copy')
    command.add_argument('--buffers', default=r'sg13g2_(dly|buf_)', help='cells that the bypass passes over')
    command.add_argument('--hold-cells', default=r'sg13g2_dly', help='cells of which the path must pass one')
    command.add_argument('--out-netlist', required=True)
    command.set_defaults(run=short)

    arguments = parser.parse_args()
    arguments.run(arguments)
