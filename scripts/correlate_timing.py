#!/usr/bin/env python3
"""Correlate the flow's timing of one layout with the sign-off's, mode by mode and corner by corner."""
import argparse
import glob
import os
import re
import sys


def plain(name):
    return name.replace('\\', '')


def keep_worst(table, pin, value):
    table[pin] = min(value, table.get(pin, value))


# flow/correlate.tcl: slack SIDE ROLE NS PIN, slew PIN NS, signoff_slew PIN NS
def read_flow(path):
    slacks = {'max': {}, 'min': {}}
    slews = {'slew': {}, 'signoff_slew': {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack':
                keep_worst(slacks[fields[1]], plain(fields[4]), float(fields[3]))
            elif fields[0] in slews:
                slews[fields[0]][plain(fields[1])] = float(fields[2])
    return slacks, slews


# the sign-off's sta.tsv: slack SIDE ROLE PORT NS PIN START; max_slew.rpt: its worst pin first. A path
# from or to a port is kept apart.
def read_signoff(folder):
    slacks = {'max': {}, 'min': {}}
    ports = {'max': set(), 'min': set()}
    with open(os.path.join(folder, 'sta.tsv')) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            side, value, pin = fields[1], float(fields[4]), plain(fields[5])
            if pin in slacks[side] and slacks[side][pin] <= value:
                continue
            slacks[side][pin] = value
            ports[side].discard(pin)
            if fields[3] == '1' or '/' not in fields[6]:
                ports[side].add(pin)
    worst_slew = None
    with open(os.path.join(folder, 'max_slew.rpt')) as handle:
        for line in handle:
            match = re.match(r'(\S+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)', line)
            if match:
                worst_slew = (plain(match.group(1)), float(match.group(3)))
                break
    return slacks, ports, worst_slew


def compare_slacks(flow, signoff, count):
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    found = [(pin, value) for pin, value in worst if pin in flow]
    if not found:
        return None
    differences = [flow[pin] - value for pin, value in found]
    return {
        'ends': len(found),
        'missing': len(worst) - len(found),
        'signoff': worst[0][1],
        'flow': min(flow[pin] for pin, _ in found),
        'largest': max(differences, key=abs),
        'mean': sum(differences) / len(differences),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--flow', required=True, help='folder of MODE_CORNER.tsv from flow/correlate.tcl')
    parser.add_argument('--signoff', required=True, help="the sign-off's output folder for the same layout")
    parser.add_argument('--modes', nargs='+', default=['func', 'shift', 'capture'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--count', type=int, default=100)
    parser.add_argument('--slack-ps', type=float, default=25.0)
    parser.add_argument('--slew-pct', type=float, default=10.0)
    args = parser.parse_args()

    header = f"{'mode':8} {'corner':6} {'check':11} {'count':>5} {'sign-off':>9} {'flow':>9} {'largest':>8} {'mean':>7}  result"
    print(header)
    print('-' * len(header))
    failed = 0

    def row(mode, corner, check, count, signoff, flow, largest, mean, result, note=''):
        print(f'{mode:8} {corner:6} {check:11} {count:5d} {signoff:9.3f} {flow:9.3f} {largest:>8} {mean:>7}  {result}{note}')

    for mode in args.modes:
        for corner in args.corners:
            folders = glob.glob(os.path.join(args.signoff, 'timing', mode, corner + '_*'))
            flow_file = os.path.join(args.flow, f'{mode}_{corner}.tsv')
            if len(folders) != 1 or not os.path.exists(flow_file):
                print(f'{mode:8} {corner:6} missing {flow_file} or the sign-off timing/{mode}/{corner}_*  FAIL')
                failed += 1
                continue
            flow_slacks, flow_slews = read_flow(flow_file)
            signoff_slacks, ports, worst_slew = read_signoff(folders[0])

            # registers and macros are judged; ports are listed, since their budgets count from a
            # reference register that the constraints pick anew in each timer
            for side, check in (('max', 'setup'), ('min', 'hold')):
                for judged, label in ((True, check), (False, check + ' port')):
                    signoff = {pin: value for pin, value in signoff_slacks[side].items() if (pin in ports[side]) != judged}
                    result = compare_slacks(flow_slacks[side], signoff, args.count)
                    if result is None:
                        if judged:
                            print(f'{mode:8} {corner:6} {label:11} no endpoints in common  FAIL')
                            failed += 1
                        continue
                    bad = judged and (abs(result['largest']) * 1000 > args.slack_ps or result['missing'] > 0)
                    failed += bad
                    row(mode, corner, label, result['ends'], result['signoff'], result['flow'],
                        f"{result['largest'] * 1000:.1f}", f"{result['mean'] * 1000:.1f}",
                        'FAIL' if bad else ('pass' if judged else 'listed'),
                        f" ({result['missing']} ends missing in the flow)" if result['missing'] else '')

            # macro input slews on the flow's wires against the sign-off's, in one timer
            flow_pins, signoff_pins = flow_slews['slew'], flow_slews['signoff_slew']
            common = [pin for pin in flow_pins if signoff_pins.get(pin, 0) > 0]
            if not common:
                print(f'{mode:8} {corner:6} slew        no macro pins on the sign-off wires  FAIL')
                failed += 1
            else:
                pin = max(common, key=lambda name: abs(flow_pins[name] / signoff_pins[name] - 1))
                largest = flow_pins[pin] / signoff_pins[pin] - 1
                mean = sum(flow_pins[name] / signoff_pins[name] - 1 for name in common) / len(common)
                bad = abs(largest) * 100 > args.slew_pct
                failed += bad
                row(mode, corner, 'slew', len(common), signoff_pins[pin], flow_pins[pin],
                    f'{largest * 100:.1f}%', f'{mean * 100:.1f}%', 'FAIL' if bad else 'pass', f' ({pin})')

            # the sign-off's own worst slew, where it lies on a macro input
            if worst_slew is None:
                print(f'{mode:8} {corner:6} worst slew  unread in max_slew.rpt  FAIL')
                failed += 1
            elif worst_slew[0] in flow_pins:
                pin, value = worst_slew
                largest = flow_pins[pin] / value - 1
                bad = abs(largest) * 100 > args.slew_pct
                failed += bad
                row(mode, corner, 'worst slew', 1, value, flow_pins[pin], f'{largest * 100:.1f}%', '',
                    'FAIL' if bad else 'pass', f' ({pin})')
            else:
                print(f'{mode:8} {corner:6} worst slew  {worst_slew[0]} is no macro input; not compared')

    print(f"{'FAIL' if failed else 'PASS'}: {failed} rows miss")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
