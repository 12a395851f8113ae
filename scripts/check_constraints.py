#!/usr/bin/env python3
"""Fails on a constraint that matches nothing, and on an endpoint or register that no mode times."""

import re
import sys
from pathlib import Path

# categories of check_setup that only signoff judges: port delays follow its port budgets
BUDGETS = ("input ports missing set_input_delay", "output ports missing set_output_delay")


def sections(report):
    """{category: set of names} from a check_setup -verbose report."""
    found, current = {}, None
    for line in Path(report).read_text().splitlines():
        match = re.match(r"Warning: There (?:are|is) \d+ (.*?)\.?$", line)
        if match:
            current = match.group(1)
            found[current] = set()
        elif current and line.startswith("  "):
            found[current].add(line.strip())
        else:
            current = None
    return found


def main(arguments):
    failures = []
    by_mode = {}
    for argument in arguments:
        log, _, report = argument.partition(":")
        for line in Path(log).read_text(errors="replace").splitlines():
            if re.search(r"\[(WARNING|ERROR) STA-\d+\]", line):
                failures.append(f"{Path(log).name}: {line.strip()}")
        if report:
            by_mode[Path(report).stem] = sections(report)

    categories = {category for found in by_mode.values() for category in found}
    for category in sorted(categories):
        if category in BUDGETS:
            continue
        # a mode may stop a clock (the macros in the test modes); another mode must time what it leaves
        everywhere = set.intersection(*(found.get(category, set()) for found in by_mode.values()))
        if everywhere:
            failures.append(f"{category} in every mode: {', '.join(sorted(everywhere)[:5])}")
    for failure in failures:
        print("FAIL  " + failure)
    print(f"constraints: {len(failures)} problems in {len(by_mode)} modes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
