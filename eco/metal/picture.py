#!/usr/bin/env python3
"""A copy of a final DEF that keeps the macros and the wires of the nets that 1.4 routed again."""

import re
import sys


def main():
    layout, nets_files, output = sys.argv[1], sys.argv[2:-1], sys.argv[-1]
    names = set()
    for path in nets_files:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                names.add((fields[1] if fields[0].isdigit() else fields[0]).replace("\\", ""))
    if not names:
        sys.exit("picture: no net to draw")

    kept = 0
    section = None
    entry = []
    with open(layout) as source, open(output, "w") as out:
        for line in source:
            head = line.split()
            if head and head[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(head) > 1:
                section = head[0]
                out.write(line)
                continue
            if head and head[0] == "END" and len(head) > 1 and head[1] == section:
                section = None
                out.write(line)
                continue
            if head and head[0] in ("TRACKS", "GCELLGRID", "ROW"):
                continue
            if section is None:
                out.write(line)
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            words = text.split()
            if section == "COMPONENTS" and len(words) > 2 and words[2].startswith("RM_"):
                out.write(text)
            elif section == "NETS" and len(words) > 1 and words[1].replace("\\", "") in names:
                # the cells are left out, so the net keeps its wires and its ports alone
                head, plus, rest = text.partition("+")
                head = re.sub(r"\(\s*(?!PIN\s)\S+\s+\S+\s*\)", "", head)
                out.write(head + plus + rest)
                kept += 1
    if not kept:
        sys.exit("picture: none of the nets is in the layout")
    print(f"picture: {kept} nets drawn")


if __name__ == "__main__":
    main()
