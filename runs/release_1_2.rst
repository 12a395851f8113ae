Release 1.2: area recovery
==========================

Release 1.2 derives the outline again from the 1.1 netlist for 52% starting utilization and takes out
the repair cells that had no cause in the design. The RTL, function, macros and stacks, floorplan
regions, pin sides, clocks, modes, port names and scan structure are those of 1.1. The figures of 1.1
come from its closing run ``signoff_11`` (commit 7639d50). The 1.2 figures come from the working builds
of commits 1d32f37 and b8185af (runs ``area_1`` and ``area_2``), from the clean-clone run
``signoff_12`` (commit b8185af), which failed on one routing marker and on the abstract's supply pin
check, and from the closing run ``signoff_13`` (commit b54762f), whose layout differs from
``signoff_12``'s only in the one net that the ECO routes again.

Outline
-------

The first placement of 1.1 holds 2.028 mm\ :sup:`2` of cells and macros (1.220 mm\ :sup:`2` of cells),
which at 52% needs 3.90 mm\ :sup:`2` of L. At 4:3 that is a 2,652 by 1,988 um box with a 1,326 by 994 um
notch (*Specification*, Floorplan).

=============================== ====================== ====================== ======================
Figure                          Derivation             1.1                    1.2, measured
=============================== ====================== ====================== ======================
Box (um)                        2,652 x 1,988          2,720 x 2,040          2,652 x 1,988
Die area (um\ :sup:`2`)         5,272,176              5,548,800              5,272,176 (bound
                                                                              5,330,000)
Core of the L (mm\ :sup:`2`)    3.895                  4.102                  3.895
First placement                 52.05%                 49.4%                  52.1%
Final placement, cells and      --                     2.223 mm\ :sup:`2`     2.187 mm\ :sup:`2`
macros                                                 (54.2%)                (56.1%)
Lane 0 arm, height to spare     109.1 um               136 um                 109.1 um
under the stack
Lane 1 arm, height to spare     124.3 um               150 um                 124.3 um
Pin pitch: lane 0, lane 1,      6.3, 8.7, 4.45, 10.5   6.7, 8.9, 4.6, 10.7    6.3, 8.7, 4.45, 10.5
stream, test (um)
=============================== ====================== ====================== ======================

The floorplan check now holds the first placement within one point of 52% and tests each arm against
its stack and keep-out. ``make floorplan-faults`` plants each fault and needs each to fail: 1.1's
outline fails at 49.4%, and a 3,037 by 1,735 um box of the same area fails the arm test with 15.6 um
too little under lane 0's stack.

Routing demand and the trial global route
-----------------------------------------

``scripts/route_demand.py`` on 1.1's routed wires estimated Metal2 to Metal4 use at 24.5% in lane 0's
arm, 27.5% in lane 1's and 19.2% in the corner of 1.2 (22.7%, 25.5% and 18.3% in 1.1), so no region was
given a density of its own (*Specification*, Routing demand by region).

On the new outline alone (``area_1``, commit 1d32f37) the trial route at placement passed, but the
flow's global route after the clock tree stopped::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 188% near
    (748.8, 1267.2) um. With 2494 tracks over 115% and 300 gcell edges short of free tracks ...
    [WARNING GRT-1285] 580 nets must cross the edge of the area from (0.0, 1389.6) to (777.6, 1483.2)
    um, but at these settings the router counts 433 tracks across it, so the route can't finish.

The area is lane 0's bank 1 channel. Of the 575 nets with pins inside the bank and outside it, 165
crossed only for scan links (in 1.1, 146 of 557 at the same bank). The chains were stitched after the
first placement, while the soft blockages still held each channel's flops at its mouth, and by
location, so every chain ran in and out of each channel with the band's flops. In 1.1 the channels
carried the same load with a little more room and ended with one gcell edge short.

The stitch now orders a channel's flops at the channel's middle line, where they are placed after the
band, and keeps each gate's flops together as one run of a chain (``area_2``, commit b8185af). Global
route then ended with no edge short and no GRT-9012 warning at all.

======================================== ======================= =======================
Global route (edges over the adjusted    1.1, ``signoff_11``     1.2, ``signoff_12``
capacity, tracks over it)
======================================== ======================= =======================
Trial after placement, lane 0 arm        1,624 (2,746)           758 (1,182)
Trial after placement, lane 1 arm        874 (1,295)             720 (1,005)
Trial after placement, corner            1 (1)                   9 (9)
Flow's last global route, lane 0 arm     4,810 (10,130)          1,603 (1,876)
Flow's last global route, lane 1 arm     4,079 (6,526)           1,701 (2,121)
Flow's last global route, corner         7 (8)                   2 (2)
Edges short of free tracks               1                       0
Slow setup at global route               +0.831 ns               +0.973 ns
======================================== ======================= =======================

The flow to GDS took 10 minutes in ``signoff_12`` against 49 in ``signoff_11``, most of the difference in
detailed routing.

Repair cells by cause
---------------------

``make hold-classes`` times each mode and corner of a finished layout in a session of its own and
counts every hold cell by the stage that added it, its endpoint's class and the scene with the least
slack there. Every hold cell is bound at the fast corner.

================================ ====================== ====================== ===============================
Class                            1.1, ``signoff_11``    1.2, ``signoff_12``    Binding scene in 1.2
================================ ====================== ====================== ===============================
Macro data inputs (A_DIN)        2,316                  2,345                  func, fast
Other macro inputs               298                    239                    func, fast
Scan shift links (SCD)           855                    22                     shift and capture, fast
Flop data pins (D)               2,644                  1,932                  capture 1,325, func 606
Output ports                     602                    157                    capture, fast
Other                            37                     2                      --
Total                            6,752                  4,697
================================ ====================== ====================== ===============================

Three causes were fixed:

* Scan links. 823 of 1.1's 855 scan-shift cells sat on links between different gated subtrees, whose
  clocks arrive about 0.09 ns apart. With each gate's flops in one run, 22 remain.
* Padding on extracted wires. The routed repair used the placement's hold margin of 0.1 ns and added
  3,315 cells in 1.1, while the flow's hold slack on extracted wires lies within 3.2 ps of the
  sign-off's (1.1's correlation). It now uses the ECO's 0.05 ns. The routed stage added 1,113 cells.
* Tie cells. Repair shares a tie cell among up to eight flops, but gave each of a macro's 129 tied
  pins (the bit masks and the delay select) a cell of its own. Neighbouring pins within 50 um now share
  one up to the fanout limit of eight, 2,064 cells become 308, and dont_touch keeps later repair from
  parting them.

Two classes keep their cause. The macro data inputs need about 0.35 ns more than the launching flop's
clock to output at the fast corner (hold requirement 0.389 ns, skew +0.028 ns), which takes two cells
a pin with the kit's longest delay cell. A macro clock earlier by that much would use most of the
0.55 ns skew limit over every sink of ``core_clk``, so it was not tried. Capture's functional paths
between shift groups see the skew of the four scan clock trees (median 0.117 ns), for which the ECO
added 1,159 cells. Balancing the four scan roots against each other was not tried in this release.

Cells added by kind
-------------------

``scripts/cell_kinds.py`` on the synthesized netlist and the final DEF. The 1.0 and 1.1 figures are
those of ``release_1_1.rst``.

======================== ======= ======= =======
Kind                     1.0     1.1     1.2
======================== ======= ======= =======
Synthesized, kept        61,797  54,089  53,792
Clock tree               3,352   3,109   3,009
Hold repair              5,972   6,752   4,697
Setup and slew repair    13,948  8,071   7,363
Tie cells                2,064   3,595   1,846
Port buffers             545     545     545
Reset tree               --      115     115
Channel buffers          2       0       0
Antenna diodes           32      38      19
Placed                   87,712  76,314  71,386
======================== ======= ======= =======

The final cell area fell from 1.415 to 1.379 mm\ :sup:`2` (sign-off's ``cell_area_um2``, macros
excluded).

Sign-off
--------

Run ``signoff_12`` (``SIGNOFF_RECORD=1 make signoff`` on a clean clone of b8185af) failed on two items:

* routing: ``fail rules/Metal_Spacing/Metal5: 1 ... u_lane0.u_buffer.g_bank[0].u_bank.dout[81] at
  513.735 1188.915 um``. The router had left a Metal5 patch of 0.21 by 0.01 um beside the net's own
  wire, which its own check passes. The ECO now routes the nets that the sign-off marked again, each
  listed with its run and fault in ``flow/eco.tcl``; the net then took another way, and the sign-off's
  routing check passed on that layout (6 of 6 items).
* views: ``FAIL VSS: shape at (2598.44 492.00 2601.64 502.00) is not on the outer edge``. On the
  narrower die VSS's outermost TopMetal1 strap stands 52 um from the die's edge and the abstract's
  check allowed one strap pitch (50.16 um) from it. Both the abstract's check and the floorplan check now
  count that pitch from the core's edge, since the straps end there; VDD's right-edge taps stand 27 um
  in.

========================================== ======================= =======================
Figure                                     1.1, ``signoff_11``     1.2, ``signoff_13``
========================================== ======================= =======================
Power at the functional peak               86.4 mW                 83.9 mW
Clock, sequential, combinational,          15.0, 39.5, 22.9,       14.1, 39.5, 21.3,
macros (sign-off's parts)                  9.0 mW                  9.0 mW
Setup, func slow                           +0.681 ns               +0.779 ns
Hold, worst mode and corner                +0.103 ns               +0.086 ns (capture, fast)
Setup, shift and capture slow              +12.7, +8.8 ns          +12.3, +11.1 ns
Skew over every core_clk sink              0.355 / 0.118 ns        0.318 / 0.124 ns
Widest shift group (slow)                  0.401 ns                0.285 ns
Nearest stagger (slow)                     2.57 ns                 2.71 ns
Drop, functional peak (at 1.25 times)      0.93% (1.16%)           0.94% (1.18%)
Shift peak, drop (at 1.25 times)           46.8 mW, 0.41% (0.51%)  45.6 mW, 0.41% (0.51%)
Memory BIST, drop (at 1.25 times)          42.0 mW, 0.50% (0.63%)  40.5 mW, 0.51% (0.64%)
Own shift drop at 1.25 times (make ir)     --                      0.94%
BIST on the final netlist                  done after 10,316       done after 10,316
                                           cycles                  cycles
Flops behind a gate, clocked a cycle       92.2%, 30.6%            92.2%, 30.6%
Mutants                                    27/30, 16/20            27/30, 16/20
========================================== ======================= =======================

The closing run ``signoff_13`` (``SIGNOFF_RECORD=1 make signoff`` on a clean clone of b54762f beside
the lock, empty build folder, 36 minutes) gave **SIGNOFF PASS** (29 passed, the lock and both goals
among them, die area 5,272,176 um\ :sup:`2` and power 83.9 mW) and 15 of 15 project checks. Its
figures equal ``signoff_12``'s, since only one net's route differs::

    SIGNOFF PASS demmin_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    15 passed, 0 failed

The worst setup path of func slow in ``signoff_13`` runs from lane 1's readout (``tag_valid[0]``) to the
write data of lane 1's bank 3 (+0.779 ns), the next ones from the BIST comparators' expected data to
their fail flags in lane 1's bank channels (+0.809 and +0.881 ns). In 1.1 the worst ran from lane 0's
readout (``rd_row[1]``) to the write data of lane 0's bank 3 (+0.681 ns). Hold falls by
17 ps to +0.086 ns in capture at the fast corner, since the routed repair no longer pads functional
ends by 0.1 ns and the ECO holds every mode to 0.05 ns.

Rebuild, release run and CI
---------------------------

Run ``signoff_14`` repeated the closing run on the release record's commit a132370 (``SIGNOFF_RECORD=1
make signoff`` on a clean clone beside the lock folder, empty build folder, 26 minutes, 8 threads):
**SIGNOFF PASS**, 29 passed, and 15 of 15 project checks. Its recorded figures equal ``signoff_13``'s
(``runs/signoff.csv`` came out unchanged), and its final GDS has SHA-256 17458f82...b1ce52fba. On that
layout ``signoff run signoff/demmin_rx.toml --release --out build/signoff_release`` gave::

    SIGNOFF PASS demmin_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock, the goals (die area and power) and the record among the 30; it took 940 s.

``.ci/run`` on another clean clone of a132370, started with ``env -i`` (an empty ``HOME`` and only a
default ``PATH``) and a plain empty build folder, passed in 9 minutes 49 seconds::

    15 passed, 0 failed

The drc check with the kit's extra rules (``drc_full.rst``) ran on the GDS of ``signoff_14``: 862
rules, no marker, 2,732 s. LVS passes in every sign-off run above.

Not done or not checked
-----------------------

* The macros' data-input hold cells and capture's cross-group hold cells keep their cause (above).
* The routing marker was fixed by listing its net. A new layout can leave such a patch on another
  net, which only the sign-off's routing check finds.
* Release 1.0 and 1.1 were not rebuilt. Their sign-off is against the limits of their own release.
