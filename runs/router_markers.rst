Router markers at the notch
===========================

On the final layout of commit ``427a8e3`` the router's own check (``final_drc.rpt``, and the detailed
router's ``route_drc.rpt``) reports 164 markers, while the sign-off's routing check reports none. They
are neither false markers at the checker's tile edges nor faults of the drawn layout. Each lies on
the outer edge of one pin on the notch, against the blockage that the floorplan puts over the notch.

The markers are one for each pin on the notch's inner edges: lane 0's 81 pins and ``core_clk`` on
Metal2 along the top edge (y = 1020 um), lane 1's 81 pins and ``core_rst_n`` on Metal3 along the right
edge (x = 1360 um)::

  violation type: Short
      srcs: net:lane0_data[0] obstruction:
      bbox = (799.1000, 1019.9990) - (799.3000, 1020.0010) on Layer Metal2

Every box is the width of a pin and 2 nm deep, centred on the notch edge. The pins run from the edge
1 um into the die, as ``flow/pins.tcl`` places them. The outline as a polygon leaves a blockage on
every layer over the notch, from (0, 0) to (1360, 1020) um, and the checker takes a blockage for
metal, so a pin that abuts it is a short. With the blockages moved 1 nm away from the pins in a test
session, the same 164 places came back as Metal Spacing markers, so the pins' position against the
blockage is the cause, not the tiling. The notch edges do not lie on the 7.2 um grid of global
routing cells either.

The sign-off reads the DEF, which carries no blockages, so its check never sees them. The kit's DRC of
the final GDS in the same sign-off run (front end, back end and wells) found nothing anywhere, and the
GDS holds nothing in the notch beside the pins: at ``lane0_data[0]`` there are only the pin
(799.1 to 799.3 by 1020.0 to 1021.0 um, drawing and pin purpose) and the router's stub to it.

No pin has to move. A pin on the notch must reach the die edge, where the PHY's wires meet it, and a
pin kept a spacing away from the blockage would leave a gap for the chip's router to close inside
this block. The flow's own report can leave these markers out instead, for example by removing the
notch blockages in the final stage's session after the database and DEF are written and before the
router's check runs, as the abstract view already does.

Not checked: the lane pins' access by the chip's router from the notch side, and the antenna rules at
the chip level.
