#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

MODES = ['func', 'shift', 'capture']
CORNERS = ['slow', 'fast']
STAGES = [('cts', '4_cts.def'), ('grt', '5_1_grt.def'), ('route', '5_2_route.def'), ('eco', '5_3_eco.def')]
CLASSES = ['a_din', 'macro_other', 'scd', 'd', 'port', 'other']
HOLD = re.compile(r'^hold[0-9]+$')
SPARE_MARGIN = 0.1


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def stage_defs(build, start):
    if not start:
        return [(stage, os.path.join(build, stage_def)) for stage, stage_def in STAGES]
    # an ECO's layout: the start's stages, then the ECO's own
    late = sorted(glob.glob(os.path.join(build, '7_*.def')))
    return [(stage, os.path.join(start, stage_def)) for stage, stage_def in STAGES] + [('1.3', path) for path in late]


def hold_names(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS '):
                inside = True
            elif line.startswith('END COMPONENTS'):
                return names
            elif inside:
                match = re.match(r'\s*- (hold[0-9]+) ', line)
                if match:
                    names.add(match.group(1))
    fail(f'{path}: no COMPONENTS section')


def endpoint_class(master, pin):
    if master == 'port':
        return 'port'
    if master.startswith('RM_'):
        return 'a_din' if pin.startswith('A_DIN') else 'macro_other'
    if re.match(r'sg13g2_s?df', master):
        if pin == 'SCD':
            return 'scd'
        if pin == 'D':
            return 'd'
    return 'other'


# flow/hold_classes.tcl: hold NAME MASTER, load NAME PIN LOAD_MASTER LOAD_PIN, clock INST MASTER KIND NAME, done MODE CORNER
def read_table(path, mode, corner):
    loads = {}
    masters = {}
    clocks = {}
    done = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'hold' and len(fields) == 3:
                loads[fields[1]] = []
                masters[fields[1]] = fields[2]
            elif fields[0] == 'load' and len(fields) == 5 and fields[1] in loads:
                loads[fields[1]].append((fields[2], endpoint_class(fields[3], fields[4])))
            elif fields[0] == 'clock' and len(fields) == 5:
                clocks[fields[1]] = (fields[2], f'{fields[3]} {fields[4]}')
            elif line.startswith('done ') and line.split()[1:3] == [mode, corner]:
                done = [int(value) for value in line.split()[3:]]
            else:
                fail(f'{path}:{number}: cannot parse: {line.rstrip()}')
    if done is None:
        fail(f'{path}: incomplete, no done line')
    if done[0] != len(loads):
        fail(f'{path}: {done[0]} hold cells reported, {len(loads)} with loads')
    return loads, masters, clocks


PIN_LINE = re.compile(r'^\s*(-?[0-9.]+)\s+(-?[0-9.]+) ([\^v]) (\S+) \((\S+)\)$')
NOTE_LINE = re.compile(r'^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v] )?(clock \S+ \((rise|fall) edge\)|clock source latency|'
                       r'clock network delay \(\w+\)|clock uncertainty|clock reconvergence pessimism|'
                       r'library hold time|library removal time|input external delay|output external delay|time borrowed from endpoint)$')
TOTAL_LINE = re.compile(r'^\s+(-?[0-9.]+)\s+data (arrival|required) time$')
SLACK_LINE = re.compile(r'^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$')


def split_pin(name):
    if '/' not in name:
        return name, None
    return name.rsplit('/', 1)


def parse_path(lines, source):
    path = {'start': None, 'end': None, 'start_kind': None}
    section = 'head'
    launch = []
    capture = []
    for number, line in lines:
        where = f'{source}:{number}'
        text = line.strip()
        if section == 'head':
            if text.startswith('Startpoint: '):
                path['start'] = text.split()[1]
                last = 'start'
                if '(' in text:
                    path['start_kind'] = text[text.index('(') + 1:]
            elif text.startswith('Endpoint: '):
                path['end'] = text.split()[1]
                last = 'end'
            elif text.startswith('(') and last == 'start':
                path['start_kind'] = text[1:]
            elif text.startswith('(') and last == 'end':
                pass
            elif text.startswith('Path Group: '):
                pass
            elif text == 'Path Type: min':
                pass
            elif text.startswith('Path Type: '):
                fail(f'{where}: not a hold path: {text}')
            elif text.startswith('Delay') or set(text) == {'-'}:
                section = 'launch'
            elif text:
                fail(f'{where}: cannot parse: {text}')
            continue
        if not text or set(text) == {'-'}:
            continue
        match = TOTAL_LINE.match(line)
        if match:
            if match.group(2) == 'arrival':
                path['arrival'] = float(match.group(1))
                section = 'capture'
            else:
                path['required'] = float(match.group(1))
                section = 'summary'
            continue
        match = SLACK_LINE.match(line)
        if match:
            path['slack'] = float(match.group(1))
            continue
        if section == 'summary':
            fail(f'{where}: cannot parse: {text}')
        match = PIN_LINE.match(line)
        if match:
            entry = ('pin', float(match.group(1)), float(match.group(2)), match.group(4), match.group(5))
        else:
            match = NOTE_LINE.match(line)
            if not match:
                fail(f'{where}: cannot parse: {text}')
            entry = ('note', float(match.group(1)), float(match.group(2)), match.group(4), None)
        (launch if section == 'launch' else capture).append(entry)
    for key in ('start', 'end', 'start_kind', 'arrival', 'required', 'slack'):
        if path.get(key) is None:
            fail(f'{source}: path ending at line {lines[-1][0]} has no {key}')
    return summarize(path, launch, capture, source)


def clock_edge(entries, source):
    for kind, delay, time, text, cell in entries:
        if kind == 'note' and text.startswith('clock ') and text.endswith('edge)'):
            return text.split()[1], time
    return 'none', 0.0


def summarize(path, launch, capture, source):
    launch_clock, launch_edge = clock_edge(launch, source)
    capture_clock, capture_edge = clock_edge(capture, source)

    # launch clock pin, or the reference pin of an input delay
    launch_at = None
    data = []
    for index, entry in enumerate(launch):
        kind, delay, time, text, cell = entry
        if kind == 'pin' and split_pin(text)[0] == path['start'] and '/' in text:
            launch_at = time
            data = launch[index + 1:]
            break
        if kind == 'note' and text == 'input external delay':
            pins = [item for item in launch[:index] if item[0] == 'pin']
            launch_at = pins[-1][2] if pins else launch_edge
            data = launch[index:]
            break
    if launch_at is None:
        fail(f'{source}: no launch clock pin for {path["start"]}')
    pins = [entry for entry in data if entry[0] == 'pin']
    if not pins:
        fail(f'{source}: no data pins from {path["start"]}')
    end_pin = pins[-1][3]

    # hold cells and buffers on the data path, each by its cell arc
    hold_delay = 0.0
    buffer_delay = 0.0
    holds = []
    for previous, entry in zip(pins, pins[1:]):
        inst = split_pin(entry[3])[0]
        if split_pin(previous[3])[0] != inst:
            continue
        if HOLD.match(inst):
            hold_delay += entry[1]
            holds.append((inst, entry[1]))
        elif re.match(r'sg13g2_(buf|dlygate)', entry[4]):
            buffer_delay += entry[1]

    clock_pins = [entry for entry in capture if entry[0] == 'pin']
    capture_at = clock_pins[-1][2] if clock_pins else capture_edge
    requirement = 0.0
    uncertainty = 0.0
    crpr = 0.0
    for kind, delay, time, text, cell in capture:
        if text in ('library hold time', 'library removal time', 'output external delay'):
            requirement = delay
        elif text == 'clock uncertainty':
            uncertainty = delay
        elif text == 'clock reconvergence pessimism':
            crpr = delay

    if 'input port' in path['start_kind']:
        start_class = 'port'
    elif 'flip-flop' in path['start_kind'] or 'latch' in path['start_kind']:
        start_class = 'register'
    else:
        start_class = 'other'
    return {
        'end_pin': end_pin, 'slack': path['slack'], 'start': path['start'], 'start_class': start_class,
        'launch_clock': launch_clock, 'launch_edge': launch_edge, 'launch_latency': launch_at - launch_edge,
        'capture_clock': capture_clock, 'capture_edge': capture_edge, 'capture_latency': capture_at - capture_edge,
        'requirement': requirement, 'uncertainty': uncertainty, 'crpr': crpr,
        'hold_delay': hold_delay, 'buffer_delay': buffer_delay, 'holds': holds,
        'capture_inst': split_pin(end_pin)[0] if '/' in end_pin else None,
    }


def read_paths(path):
    paths = {}
    block = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('Startpoint: ') and block:
                parsed = parse_path(block, path)
                paths[parsed['end_pin']] = parsed
                block = []
            if block or line.startswith('Startpoint: '):
                block.append((number, line))
            elif line.strip() and line.strip() != 'No paths found.':
                fail(f'{path}:{number}: cannot parse: {line}')
    if block:
        parsed = parse_path(block, path)
        paths[parsed['end_pin']] = parsed
    return paths


def run_scenes(args, build, out):
    command = shlex.split(os.environ.get('PNR_RUN', ''))
    if not command:
        fail('PNR_RUN names no layout tool command')
    for name in ('PLATFORM_DIR', 'SRAM'):
        if not os.environ.get(name):
            fail(f'{name} is not set')
    sram = os.environ['SRAM']
    views = os.path.abspath(os.environ.get('SRAM_LIB_DIR') or os.path.join(build, 'views'))
    needed = [os.path.join(build, '6_final.odb')]
    needed += [os.path.join(build, f'6_final_{corner}.spef') for corner in CORNERS]
    needed += [path for stage, path in stage_defs(build, args.start)]
    needed += [os.path.join(views, f'{sram}_{macros}.lib') for macros in ('slow_1p08V_125C', 'fast_1p32V_m55C')]
    needed += [os.path.join(args.repo, f'constraints/{mode}.sdc') for mode in MODES]
    for path in needed:
        if not os.path.isfile(path) or not os.path.getsize(path):
            fail(f'missing input {path}')

    jobs = []
    for mode in MODES:
        for corner in CORNERS:
            scene = f'{mode}_{corner}'
            env = dict(os.environ, CORNER=corner, SDC=f'constraints/{mode}.sdc', SRAM_LIB_DIR=views,
                       INPUT_DB=os.path.join(build, '6_final.odb'), SPEF=os.path.join(build, f'6_final_{corner}.spef'),
                       HOLD_TABLE=os.path.join(out, f'{scene}.tsv'), HOLD_PATHS=os.path.join(out, f'{scene}.rpt'))
            for name in ('HOLD_TABLE', 'HOLD_PATHS'):
                if os.path.exists(env[name]):
                    os.remove(env[name])
            log = open(os.path.join(out, f'{scene}.log'), 'w')
            jobs.append((mode, corner, log, subprocess.Popen(command + ['flow/hold_classes.tcl'], cwd=args.repo, env=env,
                                                             stdout=log, stderr=subprocess.STDOUT)))
    failed = []
    for mode, corner, log, job in jobs:
        if job.wait() != 0:
            failed.append(f'{mode}_{corner} (see {log.name})')
        log.close()
    if failed:
        fail('timing failed in ' + ', '.join(failed))


def median(values):
    return statistics.median(values) if values else float('nan')


def main():
    parser = argparse.ArgumentParser(description='hold repair cells of a finished layout by cause')
    parser.add_argument('build', help='build folder with 6_final.odb, its SPEF and the stage DEFs')
    parser.add_argument('--out', help='folder for the reports (default BUILD/reports/hold_classes)')
    parser.add_argument('--repo', default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        help='checkout whose flow and constraints time the layout')
    parser.add_argument('--start', help='build folder of the start whose stage DEFs an ECO layout keeps')
    parser.add_argument('--reuse', action='store_true', help='merge the reports already in the folder')
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    if args.start:
        args.start = os.path.abspath(args.start)
    out = os.path.abspath(args.out or os.path.join(build, 'reports', 'hold_classes'))
    os.makedirs(out, exist_ok=True)

    try:
        if not args.reuse:
            run_scenes(args, build, out)
        report(build, out, args.start)
    except Failure as error:
        print(f'hold_classes: {error}', file=sys.stderr)
        return 1
    return 0


def report(build, out, start=None):
    # stage that added each cell
    stage_of = {}
    stages = stage_defs(build, start)
    for stage, path in stages:
        for name in hold_names(path):
            stage_of.setdefault(name, stage)

    loads = None
    paths = {}
    for mode in MODES:
        for corner in CORNERS:
            scene = f'{mode}_{corner}'
            scene_loads, scene_masters, scene_clocks = read_table(os.path.join(out, f'{scene}.tsv'), mode, corner)
            if loads is None:
                loads, masters, clocks = scene_loads, scene_masters, scene_clocks
            elif scene_loads != loads:
                fail(f'{scene}: hold cells differ from the first scene')
            paths[scene] = read_paths(os.path.join(out, f'{scene}.rpt'))
    missing = sorted(set(loads) - set(stage_of))
    if missing:
        fail(f'{len(missing)} hold cells in no stage DEF, such as {missing[0]}')

    def gate(inst):
        return clocks[inst][1] if inst in clocks else 'none'

    # binding endpoint and scene of each hold cell
    cells = []
    for name in sorted(loads, key=lambda item: int(item[4:])):
        best = None
        for pin, kind in loads[name]:
            for scene in paths:
                found = paths[scene].get(pin)
                if found and (best is None or found['slack'] < best[2]['slack']):
                    best = (pin, kind, found, scene)
        if best is None:
            kinds = [kind for pin, kind in loads[name]]
            kind = min(kinds, key=CLASSES.index) if kinds else 'other'
            cells.append({'name': name, 'stage': stage_of[name], 'class': kind, 'scene': 'none', 'path': None,
                          'master': masters[name]})
            continue
        pin, kind, found, scene = best

        # scenes within a picosecond of the worst are named together, as func+shift_fast
        tied = [other for other in paths if pin in paths[other] and paths[other][pin]['slack'] < found['slack'] + 0.001]
        corners = {name.split('_')[1] for name in tied}
        if len(corners) == 1:
            scene = '+'.join(name.split('_')[0] for name in tied) + '_' + corners.pop()
        else:
            scene = '+'.join(tied)
        own = [delay for inst, delay in found['holds'] if inst == name]
        if not own:
            fail(f'{name}: not on the worst hold path to {pin} in {scene}')
        start_inst = found['start'] if found['start_class'] != 'port' else None
        start_class = found['start_class']
        if start_class == 'register':
            if start_inst not in clocks:
                fail(f'{start_inst}: starts a hold path but has no clock pin')
            start_class = 'macro' if clocks[start_inst][0].startswith('RM_') else 'flop'
        cells.append({'name': name, 'stage': stage_of[name], 'class': kind, 'scene': scene, 'pin': pin,
                      'master': masters[name], 'delay': own[0],
                      'path': found, 'start_class': start_class, 'launch_gate': gate(start_inst),
                      'capture_gate': gate(found['capture_inst'])})

    spare_cells(cells)
    write_cells(os.path.join(out, 'hold_cells.tsv'), cells)
    text = summary(cells, list(dict.fromkeys(stage for stage, path in stages)))
    with open(os.path.join(out, 'hold_classes.rpt'), 'w') as handle:
        handle.write(text)
    print(text, end='')


# cells that the worst scene would not miss: on each binding path, the slowest cells whose delays
# together fit within the slack above the repair margin
def spare_cells(cells):
    by_path = defaultdict(list)
    for cell in cells:
        cell['spare'] = False
        if cell['path']:
            by_path[(cell['pin'], cell['scene'])].append(cell)
    for group in by_path.values():
        room = group[0]['path']['slack'] - SPARE_MARGIN
        for cell in sorted(group, key=lambda item: -item['delay']):
            if cell['delay'] <= room:
                cell['spare'] = True
                room -= cell['delay']


def write_cells(path, cells):
    columns = ['name', 'master', 'stage', 'class', 'scene', 'pin', 'slack', 'delay', 'spare', 'start', 'start_class', 'launch_clock', 'launch_edge',
               'launch_latency', 'capture_clock', 'capture_edge', 'capture_latency', 'skew', 'requirement',
               'hold_delay', 'buffer_delay', 'holds_on_path', 'launch_gate', 'capture_gate', 'same_gate']
    with open(path, 'w') as handle:
        handle.write('\t'.join(columns) + '\n')
        for cell in cells:
            found = cell['path']
            if found is None:
                row = [cell['name'], cell['master'], cell['stage'], cell['class'], 'none'] + [''] * (len(columns) - 5)
            else:
                row = [cell['name'], cell['master'], cell['stage'], cell['class'], cell['scene'], cell['pin'],
                       f'{found["slack"]:.4f}', f'{cell["delay"]:.4f}', 'yes' if cell['spare'] else 'no',
                       found['start'], cell['start_class'], found['launch_clock'], f'{found["launch_edge"]:.4f}',
                       f'{found["launch_latency"]:.4f}', found['capture_clock'], f'{found["capture_edge"]:.4f}',
                       f'{found["capture_latency"]:.4f}', f'{skew(found):.4f}', f'{found["requirement"]:.4f}',
                       f'{found["hold_delay"]:.4f}', f'{found["buffer_delay"]:.4f}', str(len(found['holds'])),
                       cell['launch_gate'], cell['capture_gate'], same_gate(cell)]
            handle.write('\t'.join(row) + '\n')


def skew(found):
    return found['capture_latency'] - found['launch_latency']


def same_gate(cell):
    if cell['path'] is None or cell['start_class'] == 'port' or cell['class'] == 'port':
        return ''
    return 'same' if cell['launch_gate'] == cell['capture_gate'] else 'apart'


def row_text(label, scene, values):
    return f'{label:<12} {scene:<22}' + ''.join(f'{value:>7}' for value in values) + f'{sum(values):>8}'


def summary(cells, stages):
    lines = []
    scenes = sorted({cell['scene'] for cell in cells}, key=lambda scene: (scene == 'none', scene.split('_')[-1], scene))

    lines.append('hold cells by class, binding scene and stage')
    lines.append(f'{"class":<12} {"scene":<22}' + ''.join(f'{stage:>7}' for stage in stages) + f'{"total":>8}')
    counts = Counter((cell['class'], cell['scene'], cell['stage']) for cell in cells)
    for kind in CLASSES:
        for scene in scenes:
            values = [counts[(kind, scene, stage)] for stage in stages]
            if sum(values):
                lines.append(row_text(kind, scene, values))
        lines.append(row_text(kind, 'all', [sum(counts[(kind, scene, stage)] for scene in scenes) for stage in stages]))
    lines.append(row_text('all', 'all', [sum(1 for cell in cells if cell['stage'] == stage) for stage in stages]))

    lines.append('')
    lines.append(f'worst path of each cell in its binding scene, medians in ns; spare: within the slack above {SPARE_MARGIN} ns')
    lines.append(f'{"class":<12} {"cells":>6} {"buffers":>8} {"delay":>6} {"spare":>6} {"slack":>7} {"launch":>7} {"capture":>8}'
                 f' {"skew":>7} {"hold req":>9} {"hold dly":>9} {"per path":>9} {"same gate":>10} {"from flop":>10}'
                 f' {"from macro":>11} {"from port":>10}')
    for kind in CLASSES:
        group = [cell for cell in cells if cell['class'] == kind and cell['path']]
        if not group:
            continue
        def pick(key):
            return median([cell['path'][key] for cell in group])
        buffers = sum(1 for cell in group if cell['master'].startswith('sg13g2_buf'))
        spare = sum(1 for cell in group if cell['spare'])
        same = sum(1 for cell in group if same_gate(cell) == 'same')
        starts = Counter(cell['start_class'] for cell in group)
        lines.append(f'{kind:<12} {len(group):>6} {buffers:>8} {len(group) - buffers:>6} {spare:>6} {pick("slack"):>7.3f}'
                     f' {pick("launch_latency"):>7.3f} {pick("capture_latency"):>8.3f}'
                     f' {median([skew(cell["path"]) for cell in group]):>7.3f} {pick("requirement"):>9.3f}'
                     f' {pick("hold_delay"):>9.3f} {median([len(cell["path"]["holds"]) for cell in group]):>9.1f}'
                     f' {same:>10} {starts["flop"]:>10} {starts["macro"]:>11} {starts["port"]:>10}')

    lines.append('')
    lines.append('scan shift paths (scd) by clock subtree of launch and capture flop, medians in ns')
    lines.append(f'{"subtrees":<10} {"scene":<22} {"cells":>6} {"skew":>7} {"hold dly":>9}'
                 + ''.join(f'{stage:>7}' for stage in stages))
    scan = [cell for cell in cells if cell['class'] == 'scd' and cell['path']]
    for where in ('same', 'apart'):
        for scene in scenes:
            group = [cell for cell in scan if same_gate(cell) == where and cell['scene'] == scene]
            if not group:
                continue
            values = [sum(1 for cell in group if cell['stage'] == stage) for stage in stages]
            lines.append(f'{where:<10} {scene:<22} {len(group):>6} {median([skew(cell["path"]) for cell in group]):>7.3f}'
                         f' {median([cell["path"]["hold_delay"] for cell in group]):>9.3f}'
                         + ''.join(f'{value:>7}' for value in values))

    lines.append('')
    lines.append('macro data inputs (a_din): macro A_CLK against the launching flop CLK, medians in ns')
    lines.append(f'{"scene":<22} {"cells":>6} {"flop clk":>9} {"a_clk":>7} {"skew":>7} {"skew min":>9} {"skew max":>9}'
                 f' {"hold req":>9} {"hold dly":>9}')
    macro = [cell for cell in cells if cell['class'] == 'a_din' and cell['path']]
    for scene in scenes:
        group = [cell for cell in macro if cell['scene'] == scene]
        if not group:
            continue
        skews = [skew(cell['path']) for cell in group]
        lines.append(f'{scene:<22} {len(group):>6} {median([cell["path"]["launch_latency"] for cell in group]):>9.3f}'
                     f' {median([cell["path"]["capture_latency"] for cell in group]):>7.3f} {median(skews):>7.3f}'
                     f' {min(skews):>9.3f} {max(skews):>9.3f}'
                     f' {median([cell["path"]["requirement"] for cell in group]):>9.3f}'
                     f' {median([cell["path"]["hold_delay"] for cell in group]):>9.3f}')
    return '\n'.join(lines) + '\n'


if __name__ == '__main__':
    sys.exit(main())
