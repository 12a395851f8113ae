"""Puts the held nets' own wiring back after the route (see hold.py): their special wires leave the
routed DEF, and their entries in NETS are taken as they stand in the DEF before the route, so that
their wires are the start's to the database unit.

usage: python3 eco/metal/splice.py ROUTED_DEF BEFORE_DEF HELD_LIST OUT_DEF
"""
import sys


def plain(name):
    return name.replace("\\", "")


def sections(path):
    """Each line of the file, with the section it lies in and the net entry it belongs to."""
    section = None
    entry = []
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[:1] in (["SPECIALNETS"], ["NETS"]) and line.rstrip().endswith(";"):
                section = words[0]
                yield "head", section, [line]
                continue
            if words[:1] == ["END"] and words[1:2] in (["SPECIALNETS"], ["NETS"]):
                section = None
                yield "end", words[1], [line]
                continue
            if section is None:
                yield "other", None, [line]
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield "entry", section, entry
                entry = []


def main():
    routed, before, held_list, out_path = sys.argv[1:5]
    with open(held_list) as f:
        held = {line.strip() for line in f if line.strip()}
    if not held:
        sys.exit("splice: no held net listed")

    # the held nets' entries before the route
    start = {}
    for kind, section, lines in sections(before):
        if kind == "entry" and section == "NETS":
            name = plain(lines[0].split()[1])
            if name in held:
                start[name] = "".join(lines)
    missing = held - set(start)
    if missing:
        sys.exit(f"splice: {len(missing)} held nets are not in {before}, first {sorted(missing)[0]}")

    out_lines = []
    dropped = set()
    put_back = set()
    counts = {"SPECIALNETS": 0, "NETS": 0}
    heads = {}
    for kind, section, lines in sections(routed):
        if kind == "entry":
            name = plain(lines[0].split()[1])
            if name in held and section == "SPECIALNETS":
                dropped.add(name)
                continue
            if name in held and section == "NETS":
                if "ROUTED" in "".join(lines):
                    sys.exit(f"splice: held net {name} has regular wire in the routed DEF")
                lines = [start[name]]
                put_back.add(name)
            counts[section] += 1
        elif kind == "head":
            heads[section] = len(out_lines)
        out_lines.append("".join(lines))
    if dropped != held or put_back != held:
        sys.exit(f"splice: {len(held)} held nets, {len(dropped)} special entries dropped, "
                 f"{len(put_back)} put back")
    for section, index in heads.items():
        out_lines[index] = f"{section} {counts[section]} ;\n"
    with open(out_path, "w") as out:
        out.write("".join(out_lines))
    print(f"splice: {len(held)} held nets put back with their wiring before the route")


if __name__ == "__main__":
    main()
