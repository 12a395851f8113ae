#!/usr/bin/env python3

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from receiver import Receiver, beat_line, parse_words  # noqa: E402


def read_lane(path):
    with open(path) as handle:
        return parse_words(handle)


def receive(lane0_path, lane1_path):
    return Receiver(read_lane(lane0_path), read_lane(lane1_path))


def command_receive(options):
    receiver = receive(options.lane0, options.lane1)
    lines = [beat_line(beat) for beat in receiver.beats]
    if options.output:
        with open(options.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    if options.counters:
        for name, value in receiver.counters().items():
            print("%s = %d" % (name, value), file=sys.stderr)
    return 0


def command_check(options):
    failed = 0
    for case in options.cases:
        receiver = receive(os.path.join(case, "lane0.hex"), os.path.join(case, "lane1.hex"))
        with open(os.path.join(case, "expected.hex")) as handle:
            expected = [line.strip() for line in handle if line.strip()]
        lines = [beat_line(beat) for beat in receiver.beats]
        if lines == expected:
            print("%s: %d beats match" % (case, len(lines)))
        else:
            failed += 1
            first = next((n for n, (a, b) in enumerate(zip(lines, expected)) if a != b), min(len(lines), len(expected)))
            print("%s: mismatch at beat %d (model %d beats, file %d)" % (case, first, len(lines), len(expected)))
    return 1 if failed else 0


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if argv and argv[0] == "offsets":
        import offset_analysis
        sys.argv = [sys.argv[0]] + argv[1:]
        return offset_analysis.main()
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("receive")
    run.add_argument("lane0")
    run.add_argument("lane1")
    run.add_argument("-o", "--output")
    run.add_argument("--counters", action="store_true")
    check = commands.add_parser("check")
    check.add_argument("cases", nargs="+")
    options = parser.parse_args(argv)
    if options.command == "receive":
        return command_receive(options)
    return command_check(options)


if __name__ == "__main__":
    sys.exit(main())
