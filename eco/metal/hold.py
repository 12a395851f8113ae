"""Holds nets in place for the route: each listed net's wires become special wires of the same shapes,
which the router takes as obstructions and never moves, as the flow's closing notes describe for
holding other wires in a metal-only ECO. Run by OpenROAD's Python on the DEF, since making nets
special in a session of the layout's own database fails. The held nets' own wiring is put back from
the input DEF by splice.py after the route.

Two lists are held: the nets near a load or slew limit in the start (HOLD_KEEP) less those of the fix
list, and the quiet victims that the fix list holds (HOLD_QUIET, rule "hold").

usage: openroad -python -exit eco/metal/hold.py  (HOLD_DEF_IN, HOLD_KEEP, HOLD_QUIET, HOLD_FIXES,
       HOLD_DEF_OUT, HOLD_LIST, PLATFORM_DIR, SRAM in the environment)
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
near = len(held)


def find(name):
    # the DEF reader keeps the escapes of a bus bit's brackets, which timing names drop
    return block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


# quiet victims without a rule; a victim with no routed wire of its own (a net of abutting pins) has
# nothing to hold and is listed
seen = set()
for name in held:
    net = find(name)
    if net is None:
        sys.exit(f"hold: net {name} is not in {env['HOLD_DEF_IN']}")
    seen.add(net.getName())
unwired = []
for name in names(env["HOLD_QUIET"]):
    if name in fixed:
        sys.exit(f"hold: quiet net {name} is also under a rule")
    net = find(name)
    if net is None:
        sys.exit(f"hold: quiet net {name} is not in {env['HOLD_DEF_IN']}")
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    if net.getWire() is None:
        unwired.append(name)
        continue
    held.append(name)
for name in unwired:
    print(f"hold: quiet net {name} has no routed wire, nothing held")

shapes = 0
for name in held:
    net = find(name)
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
    # timing's names, without the DEF's escapes, as splice.py compares them
    out.write("".join(f"{name.replace(chr(92), '')}\n" for name in held))
print(f"hold: {len(held)} nets held as special wires ({near} near a limit, {len(held) - near} quiet victims, "
      f"{len(unwired)} quiet victims without wire), {shapes} shapes")
