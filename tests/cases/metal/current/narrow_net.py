#!/usr/bin/env python3
"""Copy a routed DEF with one net's wires drawn narrower, by a non-default rule of its own."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--net", required=True)
    parser.add_argument("--scale", type=float, default=0.2)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # default widths of the routing layers, in microns
    widths = {}
    layer = kind = None
    for line in open(args.tech_lef):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer, kind = words[1], None
        elif layer and words[:1] == ["TYPE"]:
            kind = words[1]
        elif layer and kind == "ROUTING" and len(words) == 3 and words[0] == "WIDTH":
            widths[layer] = float(words[1])
            layer = None
    if not widths:
        print(f"narrow_net: no routing layer widths in {args.tech_lef}")
        return 1
    rule = "narrowed_by_hand"
    body = "\n".join(f"      + LAYER {layer} WIDTH {round(width * args.scale * units)}"
                     for layer, width in widths.items())

    # the rule
    section = re.search(r"^NONDEFAULTRULES (\d+) ;\n", text, re.M)
    if section:
        count = int(section.group(1)) + 1
        text = (text[:section.start()] + f"NONDEFAULTRULES {count} ;\n    - {rule}\n{body}\n    ;\n"
                + text[section.end():])
    else:
        nets = re.search(r"^COMPONENTS ", text, re.M)
        text = (text[:nets.start()] + f"NONDEFAULTRULES 1 ;\n    - {rule}\n{body}\n    ;\nEND NONDEFAULTRULES\n\n"
                + text[nets.start():])

    # the net takes it in place of its own
    start = re.search(rf"^    - {re.escape(args.net)} ", text, re.M)
    if not start:
        print(f"narrow_net: no net {args.net}")
        return 1
    end = text.index(";", start.end())
    statement = text[start.start():end]
    head_end = statement.find("+ ROUTED")
    if head_end < 0:
        print(f"narrow_net: {args.net} has no wires")
        return 1
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", statement[:head_end].rstrip())
    statement = f"{head} + NONDEFAULTRULE {rule}\n      {statement[head_end:]}"
    text = text[:start.start()] + statement + text[end:]
    open(args.output, "w").write(text)
    print(f"narrow_net: {args.net} drawn at {args.scale} of the default widths in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
