#!/usr/bin/env python3
"""Find the longest m_axis_tready stop that loses no data at the widest skew, over the stop's phase."""
import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUPERFRAME_CYCLES = 105.6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--gap-cycles", type=int, default=8, help="gap cycles on top of 77 cycles of lane delay")
    parser.add_argument("--shortest", type=int, default=100)
    parser.add_argument("--longest", type=int, default=150)
    parser.add_argument("--phase-step", type=int, default=3)
    parser.add_argument("--require", type=int, help="the stop that must lose nothing at any phase")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    phases = range(0, int(SUPERFRAME_CYCLES) + 1, args.phase_step)
    stops = range(args.shortest, args.longest + 1)
    jobs = [(lane, phase, stop) for lane in (0, 1) for phase in phases for stop in stops]

    def run(job):
        lane, phase, stop = job
        command = [args.binary, "+test=stop", f"+late_lane={lane}", f"+gap_cycles={args.gap_cycles}",
                   f"+stop_cycles={stop}", f"+stop_phase={phase}", f"+period_ns={args.period}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
            lines = [line.strip() for line in text.splitlines()]
            if "stop of" not in text:
                outcome = "no stop"
            elif result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in text:
                outcome = "pass"
            else:
                outcome = "fail"
        except subprocess.TimeoutExpired:
            text = f"no end after {args.timeout} s\n"
            outcome = "time-out"
        if outcome != "pass":
            (logs / f"lane{lane}_phase{phase}_stop{stop}.log").write_text(" ".join(command) + "\n" + text)
        return lane, phase, stop, outcome

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run, jobs))

    broken = [result for result in results if result[3] in ("no stop", "time-out")]
    for lane, phase, stop, outcome in broken[:10]:
        print(f"{outcome}: later lane {lane}, phase {phase}, stop {stop}")
    if broken:
        sys.exit(f"stop search: {len(broken)} runs did not reach their verdict")

    failed = {}
    for lane, phase, stop, outcome in results:
        if outcome == "fail":
            failed.setdefault(stop, []).append((lane, phase))
    first_loss = {}
    for lane, phase, stop, outcome in results:
        if outcome == "fail" and stop < first_loss.get((lane, phase), stop + 1):
            first_loss[(lane, phase)] = stop

    print(f"skew {77 + args.gap_cycles} cycles, later lane 0 and 1, phases 0 to {phases[-1]} in steps of "
          f"{args.phase_step}, stops of {args.shortest} to {args.longest} cycles: {len(results)} runs")
    print("stop   runs that lost data")
    for stop in stops:
        print(f"{stop:4d}   {len(failed.get(stop, [])):4d} of {2 * len(phases)}")
    lossless = [stop for stop in stops if stop not in failed]
    longest = max((stop for stop in stops if all(s not in failed for s in range(args.shortest, stop + 1))),
                  default=None)
    if longest is None:
        sys.exit(f"stop search: a stop of {args.shortest} cycles already lost data")
    if longest == args.longest:
        sys.exit(f"stop search: no stop up to {args.longest} cycles lost data; search longer stops")
    worst = min(first_loss.values())
    print(f"longest stop that lost nothing at any phase: {longest} cycles")
    print(f"shortest stop that lost data: {worst} cycles, at "
          + ", ".join(f"lane {lane} late, phase {phase}" for (lane, phase), stop in sorted(first_loss.items())
                      if stop == worst))
    print(f"first loss over the phases: {min(first_loss.values())} to {max(first_loss.values())} cycles, and "
          f"{2 * len(phases) - len(first_loss)} of {2 * len(phases)} lost nothing up to {args.longest}")
    if any(stop > longest for stop in lossless):
        print("note: some longer stops lost nothing at every phase: "
              + " ".join(str(stop) for stop in lossless if stop > longest))
    if args.require is not None and longest < args.require:
        sys.exit(f"stop search: the longest stop without loss is {longest} cycles, under the required {args.require}")


if __name__ == "__main__":
    main()
