#!/usr/bin/env python3
"""Couplings kept by the extraction's threshold on each victim, and each victim's capacitance against the
sign-off's extraction."""

import argparse
import sys
from pathlib import Path

KEPT_SHARE = 0.95


def read_spef(path, wanted):
    """Total, ground and coupling capacitance (fF) of each wanted net."""
    nets = {}
    names = {}
    scale = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = None
                if name in wanted:
                    current = nets[name] = {"total": float(fields[2]) * scale, "ground": 0.0, "coupling": 0.0}
                section = None
            elif current is not None:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith(("*RES", "*END", "*CONN")):
                    section = None
                elif section == "cap":
                    fields = line.split()
                    if len(fields) == 3:
                        current["ground"] += float(fields[2]) * scale
                    elif len(fields) == 4:
                        current["coupling"] += float(fields[3]) * scale
            elif line.startswith("*") and not line.startswith(("*NAME_MAP", "*PORTS", "*SPEF", "*DESIGN")):
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
    if scale is None:
        sys.exit(f"FAIL {path}: no capacitance unit")
    missing = sorted(wanted - set(nets))
    if missing:
        sys.exit(f"FAIL {path} lacks {len(missing)} victims, first {missing[0]}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--victims", required=True, help="victim list from the glitch script")
    parser.add_argument("--full", required=True, help="extraction with every coupling kept")
    parser.add_argument("--kept", required=True, help="extraction at the chosen threshold")
    parser.add_argument("--signoff", required=True, help="the sign-off's extraction, couplings lumped")
    parser.add_argument("--threshold", required=True, help="the chosen threshold in fF, for the report")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    victims = {}
    for line in Path(args.victims).read_text().splitlines():
        net, kind = line.split("\t")[:2]
        victims[net] = kind
    if not victims:
        sys.exit(f"FAIL {args.victims} lists no victim")
    wanted = set(victims)
    full = read_spef(args.full, wanted)
    kept = read_spef(args.kept, wanted)
    signoff = read_spef(args.signoff, wanted)

    rows = []
    for net, kind in victims.items():
        total_coupling = full[net]["coupling"]
        share = kept[net]["coupling"] / total_coupling if total_coupling > 0 else 1.0
        difference = (kept[net]["total"] - signoff[net]["total"]) / signoff[net]["total"] if signoff[net]["total"] else 0.0
        rows.append((share, net, kind, total_coupling, kept[net]["coupling"], kept[net]["total"],
                     signoff[net]["total"], difference))
    rows.sort(key=lambda row: (row[0], -row[3]))
    with open(args.table, "w") as out:
        out.write("net\tclass\tcoupling_ff\tkept_ff\tkept_share\ttotal_ff\tsignoff_total_ff\tdifference\n")
        for share, net, kind, total_coupling, kept_coupling, total, signoff_total, difference in rows:
            out.write(f"{net}\t{kind}\t{total_coupling:.4f}\t{kept_coupling:.4f}\t{share:.4f}\t{total:.4f}\t"
                      f"{signoff_total:.4f}\t{difference:.5f}\n")

    share, net, kind, total_coupling, kept_coupling = rows[0][:5]
    print(f"threshold {args.threshold} fF, {len(rows)} victims: worst kept share {share:.4f} on {net} ({kind}, "
          f"{kept_coupling:.3f} of {total_coupling:.3f} fF)")
    spread = max(rows, key=lambda row: abs(row[7]))
    print(f"total capacitance against {args.signoff}: largest difference {spread[7] * 100:+.2f}% on "
          f"{spread[1]} ({spread[5]:.3f} against {spread[6]:.3f} fF)")
    short = [row for row in rows if row[0] < KEPT_SHARE]
    if short:
        print(f"FAIL {len(short)} victims keep less than {KEPT_SHARE:.0%} of their coupling")
        return 1
    print("PASS threshold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
