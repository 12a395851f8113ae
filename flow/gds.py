"""Stream the routed DEF to GDS with the layouts of the kit's cells and of the SRAM macro.

Usage: gds.py DEF OUTPUT.gds
The platform folder and the macro's name come from PLATFORM_DIR and SRAM.
"""

import os
import re
import sys

import klayout.db as db

# the macro's GDS holds empty cells of the bit array's periphery
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# the kit's map puts a port's shapes on the metal (datatype 0) and on its pin datatype (2), and its name
# on the label datatype (25), which are what the sign-off checks read
PIN, LABEL = 2, 25


def main(def_file, output):
    platform = os.environ["PLATFORM_DIR"]
    sram = os.environ["SRAM"]

    # reader options from the kit's technology, with every path given in full, since the technology file
    # counts them from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = [os.path.join(platform, "lef", name)
                                       for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", f"{sram}.lef")]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # the cells from LEF are abstracts: empty them and merge the real layouts in by name
    masters = {layout.cell(index).name for index in top.each_child_cell() if not layout.cell(index).name.startswith("VIA")}
    for name in masters:
        layout.cell(name).clear()
    for gds in (os.path.join(platform, "gds", "sg13g2_stdcell.gds"), os.path.join(platform, "gds", f"{sram}.gds")):
        layout.read(gds)

    missing = sorted(cell.name for cell in layout.each_cell()
                     if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name))
    if missing:
        sys.exit(f"cells without a layout: {' '.join(missing)}")

    # every port has a pin shape and a label
    pinned, labelled = set(), set()
    for index in layout.layer_indexes():
        datatype = layout.get_info(index).datatype
        for shape in top.shapes(index).each():
            if datatype == LABEL and shape.is_text():
                labelled.add(shape.text_string)
            elif datatype == PIN and not shape.is_text():
                pinned.add(index)
    with open(def_file) as text:
        ports = {match.group(1) for match in re.finditer(r"^\s*- (\S+) \+ NET", text.read(), re.M)}
    unlabelled = sorted(ports - labelled)
    if not pinned or unlabelled:
        sys.exit(f"ports without a pin shape or a label: {' '.join(unlabelled[:20]) or 'all'}")

    # the design's top cell and what it uses, nothing else from the cell libraries
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # no build time in the library and structure headers, so that one DEF always gives the same GDS
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(output, save)
    print(f"wrote {output}: top cell {top.name}, {len(masters)} masters, {len(labelled)} labelled ports")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
