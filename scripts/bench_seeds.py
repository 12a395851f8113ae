#!/usr/bin/env python3
"""Run every run of the top-level bench over several seeds, each from a random start state."""
import argparse
import json
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def verdict(text):
    lines = [line.strip() for line in text.splitlines()]
    if "BENCH FAIL" in text:
        return "fail"
    if "BENCH PASS" in lines:
        return "pass"
    return "no verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--start", required=True, help="arguments for a random start, with {seed}")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    runs = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    if not runs:
        sys.exit("no bench runs in " + args.design)
    if "{seed}" not in args.start:
        sys.exit("--start has no {seed}")
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    def run(job):
        plusargs, seed = job
        command = [args.binary, *shlex.split(plusargs), f"+seed={seed}",
                   *shlex.split(args.start.format(seed=seed)), f"+period_ns={args.period}"]
        name = plusargs.lstrip("+").replace(" +", ",").replace("=", "_") + f"_seed_{seed}"
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
            outcome = verdict(text) if result.returncode == 0 else "fail"
        except subprocess.TimeoutExpired:
            text = f"no end after {args.timeout} s\n"
            outcome = "time-out"
        (logs / f"{name}.log").write_text(" ".join(command) + "\n" + text)
        return plusargs, seed, outcome, name

    jobs = [(plusargs, seed) for plusargs in runs for seed in args.seeds]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run, jobs))

    misses = [result for result in results if result[2] != "pass"]
    for plusargs, seed, outcome, name in misses:
        print(f"{outcome:10s} {plusargs} +seed={seed}  ({logs / name}.log)")
    print(f"bench seeds: {len(results) - len(misses)} of {len(results)} runs pass "
          f"({len(runs)} runs, seeds {' '.join(map(str, args.seeds))}, random start)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
