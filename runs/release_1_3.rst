Release 1.3: the pairing window widened by ECO
==============================================

Release 1.3 widens the aligner's pairing window from 78 to 86 cycles, so that the lanes pair at 600 ns
of skew with 8 cycles of valid gaps held back on the later lane (*Specification*, Release 1.3: pairing
window). It is an ECO on the routed layout of release 1.2. rtl/, tb/, the model, the design description,
the constraints and the flow stay at 1.2, and the main configuration ``signoff/demmin_rx.toml`` still
signs off 1.2. The changes of the function are patches in ``eco/`` that ``make eco-sources`` applies to
a copy in ``build/eco/src``, which ``make eco-synth`` synthesizes into ``build/eco/synth``. The layout
change is a chain of scripted stages in ``eco/`` after 1.2's final stage, and
``signoff/demmin_rx_eco.toml`` (``demmin_rx-eco``) signs it off with a ``[frozen]`` table against the
start and goals of its own.

The figures come from run ``eco_1``, the working build of commit 956abb9 with a whole sign-off of the
ECO configuration (every check passed but record, since ``runs/signoff.csv`` had no row for the ECO),
from run ``signoff_15``, ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the same commit with an
empty build folder, and from the closing run ``signoff_16``, the same command on that clone after the
two project checks that ``signoff_15`` failed were mended. The start's flow and the ECO's stages were not
redone in ``signoff_16``, since none of their inputs changed. The runs built the same ECO GDS (SHA-256
06eea385c0031ea069cd01b0529505b2409b4daeb18f4fb3bc902a78a9ef7088).

In ``signoff_15`` both sign-offs passed (the start's with 29 checks, the ECO's with 30) and 31 of the 33
project checks. Two checks of the ECO layout failed on the spares. The views' check of the delivered
parasitics counted 960 unannotated drivers, the spare cells' outputs, which have no net. It now fails
only on a driver whose net has no parasitics, and was seen to fail on a copy of the slow SPEF with one
net taken out (961 unannotated drivers, the missing net ``output104798/X`` reported). The share of
gated flops found 120 flops that trace to no input port, the spare flops, whose clocks are tied low.
It now counts flops whose name and clock roots all carry the spare prefix apart, and still fails on any
other flop that traces to no port. Both are check scripts outside the layout stages' inputs
(``flow/views.tcl`` serves only the hand-off views), so the start's database is unchanged.

Start
-----

``make eco-start`` holds ``build/demmin_rx/final.gds`` to release 1.2's SHA-256, kept in
``eco/start.sha256``, before any ECO stage runs, and ``make eco-start-fault`` needs a wrong GDS to fail
it. In ``signoff_15`` the main flow rebuilt the start from the tree in 8 minutes with the hash of 1.2,
17458f82ae71cbe6364cdc785a3cda9cdedf67cbea561251b04f626b1ce52fba, and the main configuration gave
SIGNOFF PASS on it (29 checks) with the figures of ``signoff_13``.

Patch
-----

The synthesis of the patched RTL differs in structure at 7,671 of the 42,582 register, macro and output
endpoints, because the mapper restructures logic far from the aligner. ``eco/cones.py`` compares these
by function with the equivalence check, with registers, macros, clock gates and ports as cut points.
The other 34,911 endpoints are equal in structure.

=========================================== ==========================================================
Endpoints                                   Count
=========================================== ==========================================================
equal in structure                          34,911
proved equal by function                    7,668
proved to differ, with a counterexample     3, the D pins of ``u_aligner.paired``,
                                            ``u_aligner.waiting[0]`` and ``u_aligner.waiting[1]``
not proved either way                       0
=========================================== ==========================================================

The script replays each counterexample on both netlists before it counts the endpoint as different, and
stops if any endpoint is left unproved or if the registers proved to differ are not exactly those that
it is given. The three are those that the plan names. Their fan-in cones are copied from the ECO netlist
into the start database by register name down to register outputs, and 134 start nets that compute the
same function from the same registers are reused. The patch stage rewires the three D pins, sweeps the
start gates that nothing reads any more and places the new cells with every start cell locked.

=========================================== ==========================================================
Item                                        Figure
=========================================== ==========================================================
cells copied from the ECO netlist           186 (``eco_*``), in one cluster about 80 um across beside
                                            the aligner's registers; largest legalisation move 11.8 um
start gates swept                           171, listed under ``[frozen] except``
start fillers removed                       209 under the new cells, 1,771 under the spares
buffers added by repair                     3 (``u_aligner.paired`` drives more than eight loads)
nets routed again                           693 (the patch's and the spares' tie nets), detailed
                                            routing in place on the routed start
hold or setup repair                        none needed
=========================================== ==========================================================

The start had no hold or repair buffer on the three D paths. The repair stage may change only the new
cells and the start nets that feed them, and the final outputs are written by the start's own final
stage and GDS script. The whole chain from the start's database to the ECO's GDS took 2 minutes in
``eco_1`` and 5 minutes in ``signoff_15``, beside the start's sign-off.

The changed registers' worst paths, slow corner, on each layout's extracted wires (``make eco-paths``):

==================== ================= ================= ============
Register             Setup, 1.2 / 1.3  Hold, 1.2 / 1.3   Cells
                     (ns)              (ns)
==================== ================= ================= ============
``paired``           2.817 / 2.669     0.702 / 0.900     22 / 19
``waiting[0]``       2.340 / 2.067     0.702 / 0.703     24 / 26
``waiting[1]``       2.645 / 2.158     0.704 / 0.810     23 / 27
==================== ================= ================= ============

Each path starts at a lane's ``lane_wait_time``, through the 12-bit difference and the window compare.

Spares
------

``eco/spares.tcl`` places 120 clusters over the logic space outside both stacks, 33 in lane 0's arm,
58 in the corner and 29 in lane 1's arm, no cluster more than 158 um from its nearest one and every bank
channel's mouth within 103 um of one. Each holds a scan flop, a 2:1 mux, an XOR, an AOI, a buffer, a
two-input NAND and NOR and an inverter, with three tie-low cells of its own: 1,320 cells, 1.85% of the
start's 71,386 placed cells, and 18,942 um\ :sup:`2`. Their places and contents are in *Integration*,
Spare cells, and their map is ``spares_1_3.png``. The cells were put on free sites, so no placer ran and
no start cell moved.

The spare flops are new clock-pin sinks, which ``[frozen]`` clock_tree reports, so ``spare_*_flop``
stands under except with the reason. ``make eco-scan-shift`` passed with the 32 chains of 388 and 389
flops and the 120 spare flops in none, and ``make eco-cell-kinds`` counts 1,320 spare cells and 189 ECO
patch cells apart. ``make spare-cases`` plants an unprefixed spare flop, a spare flop in a chain and an
unprefixed spare gate, and each fails its script.

In ``signoff_16`` the start's sign-off gave SIGNOFF PASS (29 checks), the ECO's SIGNOFF PASS (30
checks) with the same figures as ``signoff_15``, so ``runs/signoff.csv`` did not change, and all 33
project checks passed, 16 on the start and 17 on the ECO layout, the views (15 files on each layout)
and the gated-flop share (the 120 spare flops counted apart) among them.

Frozen
------

From the ECO sign-off of ``signoff_15`` (the same in ``eco_1``):

=================== ==========
Figure              Value
=================== ==========
cells_added         1,509
cells_removed       171
cells_resized       0
cells_moved         0
nets_rerouted       1,266
=================== ==========

Ports, pins, pin order, outline, clock tree and placement show no change beyond the listed names.

nets_rerouted equals the number of nets whose wires differ between the start's and the ECO's final DEF,
with the nets that only one of them has, compared net by net. The route stage destroyed the wires of 693
of them and routed them again (``nets routed again: 693`` in its log), and its detailed router moved 399
neighbours. The patch and the repair account for the rest:

=========================================================== ======== =================================
Nets                                                        Count    Changed by
=========================================================== ======== =================================
spares' tie nets (new)                                      360      route stage
nets of the copied cones (new, ``eco_net_*``)               186      route stage
start nets whose pins the patch changed                     147      route stage
nets of the three repair buffers (new)                      3        repair stage
start nets removed with the 171 swept gates                 171      patch stage
start nets with the same pins and moved wires               399      route stage, detailed router
Total                                                       1,266
=========================================================== ======== =================================

Of the 147 start nets whose pins changed, 134 now feed the copied cones (117 of them also lost loads of
swept gates, and ``u_aligner.paired`` and ``u_aligner.result_valid[1]`` gave loads to the repair
buffers), and 13 only lost loads of swept gates. The 399 nets with moved wires are neighbours that the
route stage's detailed router shifted while it cleared the 549 shorts and spacing faults of its first
pass over the new wires, and all were already moved in ``7_3_route.def``. Every changed piece of them
lies within 10.6 um of a new cell (388 within 5 um). 383 of them lie beside spare clusters, whose tie
nets are most of the new wiring, and 16 beside the patch. 18 are leaf nets of the clock tree (16 beside
spares, 2 beside the patch), which keep their pins and buffers. The moved wires grew by 343 um in all,
and by 0.96 um on the median net.

Targets against 1.2
-------------------

=================================== =================== =================== ===========================
Target                              1.2, ``signoff_13`` 1.3, ``signoff_15`` From
=================================== =================== =================== ===========================
Paired skew, gaps included, in      --                  85 cycles (goal 85) bench FIGURE
each skew run                                                               paired_skew_cycles
Power at the functional peak        83.9 mW             83.9 mW             sign-off power
Setup, func, slow                   +0.779 ns           +0.776 ns           sign-off
Hold, every mode, both corners      +0.086 ns           +0.086 ns           sign-off
Setup, shift and capture, slow      +12.3, +11.1 ns     +12.3, +11.1 ns     sign-off
Skew over every core_clk sink       0.318 ns            0.317 ns            sign-off clock_skew
Static drop, functional peak        0.94%               0.94%               sign-off ir
Die area                            5,272,176 um2       5,272,176 um2       sign-off
Placed cells                        71,386              72,724              ``make eco-cell-kinds``
Coverage, lines and branches        99.8%, 98.8%        99.8%, 98.8%        sign-off
Mutants                             27 of 30, 16 of 20  27 of 30, 16 of 20  sign-off
=================================== =================== =================== ===========================

The remaining rows (shift-group skew and stagger, chains, drop at the shift peak and in the BIST, BIST
on the netlist, DRC with the extra rules, the views) are in the README's table of targets.

The ECO layout with the patch's cells (green) and the spares (yellow) marked is ``eco_1_3.png``;
``eco_patch.png`` shows the patch cluster.

Release run and CI
------------------

``signoff run signoff/demmin_rx_eco.toml --release`` on the clean clone at 7b84448, beside the lock
folder and on the ECO layout of ``signoff_15``, gave SIGNOFF PASS with 31 checks, lock, goals, frozen
and record among them. The extra rules of the DRC deck ran on the ECO's GDS with no marker
(``drc_full.rst``). ``.ci/run`` with an empty ``HOME`` on a clean clone of 3cd6d26 passed 23 of 23
checks in 13 minutes, the ECO's among them.

What failed or went unchecked
-----------------------------

- The first integration of the spares stopped the incremental route: a spare's tie cell is
  dont_touch, which forbids the disconnection and reconnection by which the route stage marks a net
  for routing. The stage now lifts dont_touch for that moment only.
- The ECO sign-off of ``eco_1`` failed record only, since ``runs/signoff.csv`` held no row for
  ``demmin_rx-eco``; ``signoff_15`` recorded them.
- The skew runs now take 16,000 to 18,000 cycles, about 6,000 more, which lengthens gatesim and
  mutants; the twelve runs of the sign-off's bench took 2.2 s against 40 s.
- The stop search ran at 85 cycles of skew, the widest that the bench pairs, and not at 86; the rows
  held in each lane were not measured.
- The spare flops' clocks are tied low, so a later change that uses one must give it a clock from a
  tree tap and route its clock pin in metal.
- The cone proof of the runs above used the open synthesis tool's equivalence, which lists the
  endpoints that it could not prove equal and gives no counterexample, and this record called those
  three endpoints different in function. In release 1.4 the proof moved to the project's equivalence
  check, which gave the counts above on the same syntheses in 16 s on 4 threads, where the open tool
  took 2 minutes, and ``build/eco/demmin_rx/cones.tcl`` came out byte for byte the same (SHA-256
  ae9ed4818b3ce31298178d335fdba4ebe644b5cb5073283193a5f58975cf6053), so the ECO's GDS kept its hash. In the
  runs above, the sign-off's equiv proved all 12,453 register next states of the ECO layout equal to
  the ECO's synthesis.
- The paired-skew goal of these runs took the largest figure over the bench's runs
  (``bench_max_paired_skew_cycles``), so one skew run could have paired short of 85 cycles unseen. It now
  takes the smallest (``bench_min_paired_skew_cycles``). In release 1.4, ``signoff run
  signoff/demmin_rx_eco.toml --only lock,design,bench,goals`` gave ``FIGURE paired_skew_cycles 85`` in
  both ``skew_late_lane0`` and ``skew_late_lane1`` and passed the goal, and a copy of the configuration
  with the goal at 86 failed it (``85 (at least 86)``).
