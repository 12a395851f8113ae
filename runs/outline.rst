Outline from the first synthesis
================================

The plan's first outline, 2,240 by 1,680 um with a 1,120 by 840 um notch, was sized for about
31,000 cells and 6,000 flops. The first synthesis of the complete RTL gave 66,615 cells and 12,437
flops, with 1.129 mm2 of cells against the 0.58 to 0.65 mm2 that the plan assumed. After the scan
swap and the first global placement the cells take 1.349 mm2.

On the plan's outline that is 77.7% of the L-shaped core with the macros, against the 52% that the
requirements set as the starting utilization, and the trial global route left 12% of the die short
of tracks, up to 162% over the lane 0 stack.

The outline was therefore derived again. The L's core must hold (1.349 + 0.808) / 0.52 = 4.15 mm2;
with the plan's 4:3 box and the notch a quarter of it, 0.75 W H = 4.16 mm2 gives 2,720 by 2,040 um and
a notch of 1,360 by 1,020 um. Both stacks (785 um square) still fit their arms, and each logic band
grows from about 330 to 570 um.

====================  =================  =================
Figure                2,240 x 1,680      2,720 x 2,040
====================  =================  =================
Core, the L           2.777 mm2          4.102 mm2
Utilization           77.7%              52.6%
Worst setup slack     +0.77 ns           +0.65 ns
Trial global route    12% short          5% short
====================  =================  =================

The L is a polygon die, not a box with a blockage in the notch: the floorplan takes its six corners,
the rows, placement and grid follow it, and the DEF carries it as the die area, which OpenROAD reads
back for the picture. ``die_width`` and ``die_height`` in ``flow/settings.tcl`` set the outline; the notch, core, pins and
supply taps follow from them. The outline should be derived once more at RTL freeze, when the cell
count settles. The remaining shortage of tracks came from the channels (``channels.rst``).

Not checked: routing, the clock tree and hold, and how the PHY's notch of 1,360 by 1,020 um suits the
chip.
