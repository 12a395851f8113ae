#!/usr/bin/env python3
"""Nets with a non-default rule in a routed DEF, by rule: how many carry it, the nearest approach of
their wiring to the block's outline (the DIEAREA polygon, which for this block is an L), how many
reach a port, and the nearest approach among the nets that reach none. The distance is from the
centre line of a wire or the centre of a via to the nearest edge of the outline, in um; the wire's
half width is not taken off. The script fails on a DEF without an outline, without a NONDEFAULTRULES
section, with a net whose rule that section does not define, or with a net of a rule that has no
routing."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from current import (CheckError, clean, def_sections, fail, parse_routes, read_def_vias,  # noqa: E402
                     read_tech_lef, statements)


def outline(path, units):
    text = open(path).read()
    match = re.search(r"^DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not match:
        fail(f"{path}: no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4:
        fail(f"{path}: DIEAREA with {len(points)} points")
    return [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]


def box_distance(a, b):
    """Distance between two axis-parallel segments, each given by two end points."""
    (ax1, ay1), (ax2, ay2) = a
    (bx1, by1), (bx2, by2) = b
    dx = max(0.0, min(bx1, bx2) - max(ax1, ax2), min(ax1, ax2) - max(bx1, bx2))
    dy = max(0.0, min(by1, by2) - max(ay1, ay2), min(ay1, ay2) - max(by1, by2))
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        layers, routing, vias = read_tech_lef(args.tech_lef)
        units, sections = def_sections(args.layout)
        read_def_vias(sections["VIAS"], vias, layers)
        edges = outline(args.layout, units)
        if not sections["NONDEFAULTRULES"].strip():
            fail(f"{args.layout}: no NONDEFAULTRULES section")
        rules = [body.split()[0] for body in statements(sections["NONDEFAULTRULES"])]
        table = {rule: {"nets": 0, "routed": 0, "ports": 0, "nearest": None, "net": None, "inner": None,
                        "inner_net": None} for rule in rules}
        for body in statements(sections["NETS"]):
            ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
            if not ndr:
                continue
            rule = ndr.group(1)
            if rule not in table:
                fail(f"net {body.split()[0]} carries rule {rule}, which NONDEFAULTRULES does not define")
            entry = table[rule]
            name = clean(body.split()[0])
            entry["nets"] += 1
            port = bool(re.search(r"\(\s*PIN\s", body))
            entry["ports"] += port
            if "+ ROUTED" not in body:
                continue
            pieces, placed = parse_routes(body[body.index("+ ROUTED"):], vias, units)
            shapes = [((x1, y1), (x2, y2)) for _, x1, y1, x2, y2, _ in pieces]
            shapes += [((x, y), (x, y)) for _, x, y, _ in placed]
            if not shapes:
                continue
            entry["routed"] += 1
            nearest = min(box_distance(shape, edge) for shape in shapes for edge in edges)
            if entry["nearest"] is None or nearest < entry["nearest"]:
                entry["nearest"], entry["net"] = nearest, name
            if not port and (entry["inner"] is None or nearest < entry["inner"]):
                entry["inner"], entry["inner_net"] = nearest, name
        for rule, entry in table.items():
            if entry["nets"] and not entry["routed"]:
                fail(f"rule {rule}: {entry['nets']} nets and none routed")
        if not any(entry["nets"] for entry in table.values()):
            fail("no net carries a non-default rule")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"ndr_edges: cannot measure: {error}")
        return 2
    with open(args.report, "w") as out:
        out.write(f"# non-default rules of {args.title or args.layout}; written by eco/metal/ndr_edges.py\n")
        out.write("rule\tnets\tports\tnearest_um\tnearest_net\tnearest_without_port_um\tnet_without_port\n")
        for rule, entry in table.items():
            nearest = "-" if entry["nearest"] is None else f"{entry['nearest']:.1f}"
            inner = "-" if entry["inner"] is None else f"{entry['inner']:.1f}"
            out.write(f"{rule}\t{entry['nets']}\t{entry['ports']}\t{nearest}\t{entry['net'] or '-'}\t{inner}\t"
                      f"{entry['inner_net'] or '-'}\n")
    for rule, entry in table.items():
        nearest = "no net" if entry["nearest"] is None else f"nearest {entry['nearest']:.1f} um ({entry['net']})"
        inner = "" if entry["inner"] is None else f", without a port {entry['inner']:.1f} um ({entry['inner_net']})"
        print(f"ndr_edges {rule}: {entry['nets']} nets, {entry['ports']} to a port, {nearest}{inner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
