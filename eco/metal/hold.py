"""Holds nets in place for the route: each listed net's wires become special wires of the same shapes,
which the router takes as obstructions and never moves, as the flow's closing notes describe for
holding other wires in a metal-only ECO. Run by OpenROAD's Python on the DEF, since making nets
special in a session of the layout's own database fails. The held nets' own wiring is put back from
the input DEF by splice.py after the route.

usage: openroad -python -exit eco/metal/hold.py  (HOLD_DEF_IN, HOLD_KEEP, HOLD_FIXES, HOLD_DEF_OUT,
       HOLD_LIST, PLATFORM_DIR, SRAM in the environment)
"""
import os
import sys

import odb

env = os.environ
platform = env["PLATFORM_DIR"]
db = odb.dbDatabase.create()
for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", env["SRAM"] + ".lef"):
    odb.read_lef(db, f"{platform}/lef/{lef}")
chip = odb.read_def(db.getTech(), env["HOLD_DEF_IN"])
if chip is None:
    sys.exit(f"hold: {env['HOLD_DEF_IN']} was not read")
block = chip.getBlock()


def names(path):
    out = []
    with open(path) as f:
        for line in f:
            if line.startswith("#") or line.startswith("net\t") or not line.strip():
                continue
            out.append(line.split("\t")[0].strip())
    return out


# nets near a limit in the start, less those of the fix list, which the route takes up
fixed = set(names(env["HOLD_FIXES"]))
held = [name for name in names(env["HOLD_KEEP"]) if name not in fixed]
if not held:
    sys.exit("hold: no net to hold")

shapes = 0
for name in held:
    # the DEF reader keeps the escapes of a bus bit's brackets, which timing names drop
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None:
        sys.exit(f"hold: net {name} is not in {env['HOLD_DEF_IN']}")
    wire = net.getWire()
    if wire is None or net.isSpecial():
        sys.exit(f"hold: net {name} has no routed wire of its own")
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    paths.begin(wire)
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = via.getBBox()
                odb.dbSBox_create(swire, via, shape.xMin() - box.xMin(), shape.yMin() - box.yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            count += 1
    if not count:
        sys.exit(f"hold: net {name} gave no shape")
    shapes += count
    odb.dbWire_destroy(wire)
    net.setSpecial()

odb.write_def(block, env["HOLD_DEF_OUT"])
with open(env["HOLD_LIST"], "w") as out:
    out.write("".join(f"{name}\n" for name in held))
print(f"hold: {len(held)} nets held as special wires, {shapes} shapes")
