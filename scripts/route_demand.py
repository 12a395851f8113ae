#!/usr/bin/env python3
"""Routing demand of each region of the L: the routed wire length on each layer against the tracks that
the region's logic space offers, and the same length set against the regions of another outline."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import read_lef, read_settings, box_of  # noqa: E402

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
OVER_MACROS = {"Metal5", "TopMetal1"}
REGIONS = ["lane 0 arm", "lane 1 arm", "corner"]


def region_boxes(settings):
    core = settings["core_polygon"]
    xs, ys = core[0::2], core[1::2]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    notch_x, notch_y = settings["core_notch_x"], settings["core_notch_y"]
    return {
        "lane 0 arm": (left, notch_y, notch_x, top),
        "lane 1 arm": (notch_x, bottom, right, notch_y),
        "corner": (notch_x, notch_y, right, top),
    }


def clipped_area(box, other):
    dx = min(box[2], other[2]) - max(box[0], other[0])
    dy = min(box[3], other[3]) - max(box[1], other[1])
    return max(dx, 0.0) * max(dy, 0.0)


def read_layout(path, cells, sram, want_wires):
    """Macro keep-out boxes and, if asked, every routed signal segment, in microns."""
    units, macros, segments = 1000.0, [], []
    section = None
    layer = None
    last = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
                if not want_wires:
                    break
            elif line.startswith("END "):
                section = None
            elif section == "components" and f" {sram} " in line:
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", line)
                if not place:
                    raise SystemExit(f"{path}: macro without a place: {line.strip()}")
                component = {"master": sram, "orient": place.group(3),
                             "at": (int(place.group(1)) / units, int(place.group(2)) / units)}
                box = box_of(component, cells)
                h = [int(v) / units for v in halo.groups()] if halo else [0, 0, 0, 0]
                macros.append((box[0] - h[0], box[1] - h[1], box[2] + h[2], box[3] + h[3]))
            elif section == "nets":
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    layer = None
                    continue
                if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED") + tuple(LAYERS) + ("Metal1",):
                    layer = words[2] if words[1] in ("ROUTED", "FIXED") else words[1]
                    last = None
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
                for x, y in points:
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    if last is not None and layer in LAYERS:
                        segments.append((layer, last[0], last[1], x, y))
                    last = (x, y)
    return macros, segments


def logic_area(box, macros):
    width, height = box[2] - box[0], box[3] - box[1]
    return width * height - sum(clipped_area(box, m) for m in macros)


def clip_length(segment, box):
    _, x0, y0, x1, y1 = segment
    if y0 == y1:
        if not box[1] <= y0 < box[3]:
            return 0.0
        return max(min(max(x0, x1), box[2]) - max(min(x0, x1), box[0]), 0.0)
    if x0 == x1:
        if not box[0] <= x0 < box[2]:
            return 0.0
        return max(min(max(y0, y1), box[3]) - max(min(y0, y1), box[1]), 0.0)
    raise SystemExit(f"diagonal segment {segment}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings of the routed layout")
    parser.add_argument("--floorplan", help="floorplan DEF of the other outline")
    parser.add_argument("--new-settings", help="flow settings of the other outline")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    cells = read_lef([platform / "lef/sg13g2_stdcell.lef", platform / f"lef/{args.sram}.lef"])
    settings = read_settings(args.settings)
    pitch = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 2.28}
    macros, segments = read_layout(args.routed, cells, args.sram, True)
    if not segments:
        raise SystemExit(f"{args.routed}: no routed wires")
    boxes = region_boxes(settings)

    outlines = [("routed", boxes, macros)]
    if args.floorplan:
        new_macros, _ = read_layout(args.floorplan, cells, args.sram, False)
        outlines.append(("other", region_boxes(read_settings(args.new_settings)), new_macros))

    length = {(r, l): 0.0 for r in REGIONS for l in LAYERS}
    for segment in segments:
        for region, box in boxes.items():
            length[(region, segment[0])] += clip_length(segment, box)

    print(f"{'region':12} {'outline':8} {'logic mm2':>9} {'M2-M4 use':>9} {'M5 use':>7} {'TM1 use':>7}")
    for region in REGIONS:
        for name, region_box, region_macros in outlines:
            box = region_box[region]
            free = logic_area(box, region_macros)
            whole = (box[2] - box[0]) * (box[3] - box[1])
            low = sum(length[(region, l)] for l in ("Metal2", "Metal3", "Metal4"))
            low_capacity = free / pitch["Metal2"] + free / pitch["Metal3"] + free / pitch["Metal4"]
            m5 = length[(region, "Metal5")] / (whole / pitch["Metal5"])
            tm1 = length[(region, "TopMetal1")] / (whole / pitch["TopMetal1"])
            print(f"{region:12} {name:8} {free / 1e6:9.3f} {100 * low / low_capacity:8.1f}% {100 * m5:6.1f}% {100 * tm1:6.1f}%")
    print("wire length by layer (mm): " + ", ".join(
        f"{l} {sum(length[(r, l)] for r in REGIONS) / 1000:.0f}" for l in LAYERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
