"""Combinational equivalence of two cut netlists with eqcheck, for eco/cones.py.

Writes RESULT as tab-separated lines: 'verdict' with equal, differ or undecided, then one 'differ' line
per output with its counterexample as leaf=value words, and one 'undecided' line per output left open.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("result")
    parser.add_argument("--golden-top", required=True)
    parser.add_argument("--candidate-top", required=True)
    parser.add_argument("--outputs", type=int, required=True, help="outputs that both cuts must compare")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="seconds of search")
    args = parser.parse_args()

    if os.path.exists(args.result):
        os.remove(args.result)

    # eqcheck refuses a path through a symbolic link and inputs in its working folder
    folder = os.path.realpath(os.path.join(os.path.dirname(args.result), "eqcheck"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "inputs"))
    shutil.copy(args.golden, os.path.join(folder, "inputs", "golden.v"))
    shutil.copy(args.candidate, os.path.join(folder, "inputs", "candidate.v"))
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("input_paths: ['inputs/golden.v', 'inputs/candidate.v']\n")
        job.write(f"verilog_design1_top: '{args.golden_top}'\n")
        job.write(f"verilog_design2_top: '{args.candidate_top}'\n")
        job.write(f"liberty_files: ['{os.path.realpath(args.liberty)}']\n")
        job.write("registers: paired\n")
        job.write(f"max_reported_differences: {args.outputs}\n")
        job.write(f"threads: {args.threads}\n")
        job.write(f"budget_wall_s: {args.budget}\n")
        job.write("report_json: report.json\nlog_file: eqcheck.log\n")

    with open(os.path.join(folder, "eqcheck.out"), "w") as out:
        try:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 120).returncode
        except subprocess.TimeoutExpired:
            status = 2
    report_path = os.path.join(folder, "report.json")
    if status not in (0, 1, 2) or not os.path.exists(report_path):
        sys.exit(f"eqcheck did not judge the cuts (exit {status}), see {folder}")
    with open(report_path) as text:
        report = json.load(text)

    # every output must be a compare point on both sides, or a pass says nothing of the missing ones
    for design in report["designs"] if status != 2 else []:
        points = design["compare_points"]
        skipped = sum(points["skipped"].values())
        if points["common"] != args.outputs or points["one_sided"] or skipped or points["open"] or points["broken"]:
            sys.exit(f"eqcheck compared {points['common']} of {args.outputs} outputs of the {design['role']}"
                     f" ({points['one_sided']} one-sided, {skipped} skipped, {points['open']} open), see {folder}")

    lines = []
    if status == 0:
        lines.append(("verdict", "equal"))
    elif status == 1:
        lines.append(("verdict", "differ"))
        # the diagnosis gives the leaves of each failing cone, where a difference's witness may not
        failing = {entry["golden"]: entry["leaves"] for entry in report["diagnosis"]["failing"]}
        for difference in report["comparison"]["differences"]:
            if difference["golden"] != difference["candidate"]:
                sys.exit(f"eqcheck paired {difference['golden']} with {difference['candidate']}, see {folder}")
            example = failing.get(difference["golden"], difference["witness"])
            leaves = " ".join(f"{leaf}={value}" for leaf, value in sorted(example.items()))
            lines.append(("differ", difference["golden"], leaves))
        if len(lines) == 1:
            sys.exit(f"eqcheck found a difference but listed none, see {folder}")
    else:
        # a check that runs out of time names no output, so all are left open
        lines.append(("verdict", "undecided"))
        for name in report.get("diagnosis", {}).get("open", []):
            lines.append(("undecided", name if isinstance(name, str) else json.dumps(name)))

    with open(args.result, "w") as out:
        out.writelines("\t".join(line) + "\n" for line in lines)


if __name__ == "__main__":
    main()
