Release 1.4: crosstalk and current density, fixed in metal only
================================================================

Release 1.4 measures crosstalk glitches, the delay that coupling can take and current density on the
routed layout of release 1.3, and mends what fails with non-default rules on the failing nets, as a
metal-only ECO on 1.3's routed database. The RTL, testbench, model, design description, constraints,
flow and 1.3's ``eco/`` stages are unchanged. ``signoff/demmin_rx.toml`` signs off 1.2,
``signoff/demmin_rx_eco.toml`` 1.3 and ``signoff/demmin_rx_metal.toml`` (``demmin_rx-metal``) 1.4.

The closing run is ``signoff_17``: ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit
``b3a17fe`` with an empty build folder, on 15 cores shared with a CI rehearsal for its first quarter
hour. It rebuilt 1.2 and 1.3 with their GDS hashes and gave SIGNOFF PASS on both. The 1.4 layout
passed every check of its sign-off but one: five pins of nets that the rules pushed aside are over
their load or slew limit, so ``demmin_rx-metal`` ends in SIGNOFF FAIL. The glitch analysis of 1.4 still
finds four test-control nets over their limit, against 51 on 1.3. The release is therefore not signed
off, and the sections below give what holds, what does not and why.

Start
-----

``make metal-start`` rebuilt 1.3's final database from the tree and found its GDS at 1.3's SHA-256
(06eea385c0031ea069cd01b0529505b2409b4daeb18f4fb3bc902a78a9ef7088, ``eco/metal/start.sha256``) before
any 1.4 stage. ``make metal-start-fault`` fails the check on a wrong GDS. The 1.2 start had 1.2's hash
(17458f82...1ce52fba) in the same run.

Findings on release 1.3
-----------------------

=============================== ============================================ =========================
Analysis                        1.3 layout                                   Target
=============================== ============================================ =========================
Glitch, clock (3,182 nets)      worst 0.136 of the supply, fast              at most the limit, 0.25
Glitch, reset (131)             worst 0.209 (``reset_tree_46104552``), fast  0.25
Glitch, crossing (235)          worst 0.174 (``u_config_sync.hold[1]``)      0.25
Glitch, test (2,395)            24 nets over at slow, 51 at fast; worst      0.25
                                0.513 (``net111952``, ``A_BIST_EN``)
``reset_tree_101104607``        0.039 fast, 0.025 slow                       0.25
Delay estimate                  311 endpoints negative; func setup at slow   no path negative
                                +0.779 to -1.194 ns, worst hold -0.300 ns
                                (func, slow, into macro inputs)
Current, clock wires and vias   366 nets over, worst 3.38 times (first vias  at most the limit
                                and Metal3 to Metal5 of clock leaves)
Current, clock driver pins      1,146 over, worst 5.20 times                 at most the limit
Current, signal                 29 driver pins and one net's wires over      at most the limit
Current, supply                 worst 0.71 of the limit (a TopVia1 array     at most the limit
                                at the middle top tap, functional peak)
=============================== ============================================ =========================

The router's warning that coupling could move ``reset_tree_101104607`` by two thirds of the supply is
printed from the placement stage on, before any wire is routed, and comes from an estimate. On the
routed 1.3 layout 237 of the net's 240 fF of wire capacitance goes to ground and 2.9 fF couples to
switching nets, so its glitch is 3.9% of the supply at the fast corner.

Every victim over its glitch limit is a test control held constant in the mode: nets of the
``scan_en`` tree, of ``scan_mode`` and the macros' BIST select, most in the frame buffer's banks,
driven by ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells beside the banks' read and write data. Every
limit stands at the 25% cap; the smallest height from ngspice is 0.453 of the supply.

The delay estimate doubles every coupling on the late side and removes it, or subtracts it against a
faster aggressor, on the early side. Its setup losses come from long buffered nets in lane 1's frame
buffer with up to 160 fF of coupling, and its hold losses from the clock taps and root branches of the
banks' macros. The worst capture hold of 1.3 (+0.086 ns) is a port path on ``scan_clk0``, not a path
between shift groups; the worst capture hold between two groups falls from +0.474 to +0.022 ns.

The clock leaves run at the default 0.2 um width and are driven by ``sg13g2_buf_16`` cells with slews
of about 45 ps at the fast corner, which puts up to 1.35 mA RMS through a wire whose average limit is
0.4 mA.

The fix
-------

``eco/metal/fixes.py`` writes the fix list from the three analyses of 1.3 and
``eco/metal/adjustments.tsv`` (``make metal-fixes`` checks the committed list against it):

================== ===== ========================================================================
Rule               Nets  Given to
================== ===== ========================================================================
``clock_wide``     419   nets with a wire or via at 0.9 of its current limit or more (417 clock
                         nets and two signal nets); 0.7 um on Metal2 to Metal5 at double spacing,
                         and after the route each cut of a wide path, and the stack above the
                         driver, becomes an array of four (or two) where the router's check stays
                         clean
``double_spacing`` 385   glitch victims within 0.08 of the supply of their limit, and the three
                         most coupled nets of each path that the delay estimate makes negative
``triple_spacing`` 3     three scan nets still over their glitch limit with double spacing in the
                         first route (run ``metal_r1``)
none               1     ``clknet_leaf_4_u_test_clocks_core_root_3_``, whose Metal5 side area under
                         the wide rule broke the antenna rule (ratio 451 against 200) in
                         ``metal_r1`` where no metal bridge could mend it
================== ===== ========================================================================

The route stage assigns the rules, destroys the listed nets' wires, routes them again incrementally
with antennas mended by metal bridges only, and checks that every cell, fillers included, keeps its
master, place and orientation. The repair stage then extracts the layout, finds every pin over a load
or slew limit at either corner and routes its net again alone, for at most three rounds. The final
stage and GDS are the start's own.

Trial routes were made before the closing run in the working build. The first full one, ``metal_r1``,
on the first list of the generator (420 wide nets and 277 at double spacing, never committed), put 24 pins over a limit and the repair left one; its glitch analysis found
16 test nets over, 13 of which had passed on 1.3 by up to 0.078 of the supply, and one wide net broke
the antenna rule. Those findings made the second list above. A glitch-only trial (51 nets) put three
neighbours over their load limit, which one repair round mended.

Results on release 1.4
----------------------

Run ``signoff_17``. The route took 1,254 s and the repair 1,191 s; the repair found 30 pins over a
limit, then 7, 9 and 5 after its three rounds.

=============================== =========================== =========================== ============
Target                          1.3 (``signoff_17``)        1.4 (``signoff_17``)        Limit
=============================== =========================== =========================== ============
Sign-off verdict                SIGNOFF PASS (30)           SIGNOFF FAIL: 29 passed,    PASS
                                                            electrical failed
Setup, every mode, sign-off     +0.776 ns                   +0.939 ns                   0
Hold, every mode, sign-off      +0.086 ns                   +0.046 ns                   0
Electrical (slew, load)         pass                        5 pins over                 none over
Antenna, DRC with extra rules   pass                        pass                        pass
in the sign-off, LVS
[frozen] (ports, pins, pin      pass                        pass, 0 cells added,        pass, goals
order, outline, clock tree,                                 removed, resized or moved   of 0
placement, base layers)
nets_rerouted                   1,266 (against 1.2)         9,557 (against 1.3)         recorded
Power, functional peak          83.9 mW                     84.7 mW                     100 mW
Paired skew, each skew run      85 cycles                   85 cycles                   at least 85
Skew over core_clk sinks, slow  0.317 ns                    0.391 ns                    0.55 ns
Widest shift group, slow        0.285 ns                    0.372 ns                    0.55 ns
Least stagger                   2.71 ns                     2.58 ns                     2.05 ns
Drop, functional peak, sign-off 0.94%                       0.95%                       1.6% (2% at
                                                                                        1.25x)
Drop at the shift peak, 1.25x,  0.94%                       0.95%                       2%
flow
Scan shift, four-state, BIST on pass                        pass                        pass
the netlist
Hand-off views                  15                          15                          15
Glitch, test nets over          24 slow, 51 fast            2 slow, 4 fast              none
Glitch, clock, worst            0.136                       0.228                       0.25
Glitch, reset, worst            0.209                       0.162                       0.25
``reset_tree_101104607``        0.039                       0.087                       0.25
=============================== =========================== =========================== ============

The five pins over a limit are the outputs of ``rebuffer117232`` (383 fF against 300 at slow),
``rebuffer117224`` (331 fF) and ``rebuffer115210`` (386 fF in capture), the input of
``rebuffer115211`` (2.64 ns against 2.51 ns), two flop data pins fed by those nets, and the macro pin
``u_lane0.u_buffer.g_bank[1].u_bank.u_half1.u_macro/A_DOUT[47]``. Their nets are repair buffers'
long nets in lane 0's frame buffer, which sat within a few percent of their limit in 1.3. The new
rules took tracks on Metal4 and Metal5 there, and the router moved these neighbours to lower layers
with more capacitance; routed again alone, they found no shorter way through the same crowding.

The four glitch victims left over their limit on 1.4 are ``scan_en`` nets ``net110655`` (0.334 of the
supply at fast), ``net115518`` (0.305, at triple spacing), ``net110654`` (0.256) and the BIST select
``net111946`` (0.257). Each was within its limit or under a spacing rule, and took new aggressors from
nets that the route moved.

Delay estimate and current density on release 1.4
-------------------------------------------------

Both ran in ``signoff_17`` after the sign-offs whose slacks and power they read, on the same scripts
as on 1.3.

=============================== ============================== ==============================
Delay estimate                  1.3                            1.4
=============================== ============================== ==============================
func setup, slow                +0.779 to -1.194 ns, 77 paths  +0.941 to -0.423 ns, 8 paths
func hold, slow                 -0.300 ns, 76 paths            -0.258 ns, 37 paths
func hold, fast                 -0.163 ns, 149 paths           -0.104 ns, 136 paths
shift hold, slow and fast       -0.105 ns, 4 paths             -0.033 ns, 3 paths
capture hold, slow and fast     -0.105 ns, 5 paths             -0.052 ns, 27 paths
Paths negative                  311                            212
=============================== ============================== ==============================

Spacing took most of the setup loss away (worst path from -1.194 to -0.423 ns). The hold losses into
the macros' inputs through the clock taps remain, and capture hold between shift groups grew from 5
to 27 paths, because the wide rule lengthened the scan-clock trees' leaves unequally (the widest shift
group spread rose from 0.285 to 0.372 ns) while the estimate moves the two trees of such a path apart
by their full coupling. The sign-off's own hold at the fast corner fell from +0.086 to +0.046 ns.

================================ ========================= =========================
Current density, over the limit  1.3                       1.4
================================ ========================= =========================
Clock nets with a wire or via    366 (worst 3.38 times)    244 (worst 3.26 times)
over
Clock Metal3 / Metal4 / Metal5   359 / 298 / 253           192 / 169 / 105
pieces
Clock Via1 / Via2 / Via3 / Via4  366 / 366 / 366 / 248     234 / 212 / 209 / 119
Clock driver pins                1,146 (worst 5.20)        1,190 (worst 5.37)
Signal                           29 driver pins, 1 net     29 driver pins, 1 net
Supply, worst share of limit     0.71 (TopVia1, func)      0.71 (TopVia1, func)
All items over                   3,440                     2,479
================================ ========================= =========================

The wide rule reached fewer clock nets' vias than in the trial that designed it (89 first vias left
over there), because in the closing run the clearing round, which routes again the nets that block the
cut arrays, left 826 violations against 164 and was taken back. The wider wires also add capacitance,
which raises the charge on the driver pins.

Closing run
-----------

``signoff_17`` took 1 hour 54 minutes: the start's flow 7 minutes, 1.3's stages 3, 1.4's stages 42
(route 21, repair 20), the three sign-offs 24 to 29 minutes each, 1.3's and 1.4's side by side. Its
lines, from ``build/signoff_checks``::

    SIGNOFF PASS demmin_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demmin_rx-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL demmin_rx-metal (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer117232/X 382.8 fF (at most 300), rebuffer117224/X 330.7 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer115211/A 2.644 ns (at most 2.507), ...g_write[1].data[52]$_DFF_P_/D 2.592 ns (at most 2.507)
    fail capacitance/capture/slow_1p08V_125C: 4 pins over; worst rebuffer115210/Y 385.9 fF (at most 300), rebuffer117232/X 382.8 fF (at most 300)
    start: 16 passed, 0 failed
    eco: 17 passed, 1 failed: eco_cell_kinds
    metal: 28 passed, 4 failed: metal_glitch metal_signoff metal_delay metal_current
    61 passed, 5 failed

``eco_cell_kinds`` failed on the stamp race named below and passed when run again alone on the same
build. Every fault case passed (the start check, glitch, threshold, limits, delay, current, fix list
and cone proof each fail on their bad input). ``.ci/run`` with an empty ``HOME`` passed 25 of 25
checks in 14 minutes on a clean clone of ``b3a17fe``.

What failed or went unchecked
-----------------------------

- The 1.4 sign-off fails its electrical check on the five pins above. Four attempts were made to keep
  the pushed neighbours off their limits: each violator routed again alone (three rounds, 30 to 5
  pins), the violators held to Metal4 and Metal5 (in a trial, 15 pins became 12, some of them further over), the violators' 1.3 wiring restored
  from the DEF and the block routed in full around it (21 minutes, four pins and five antenna
  violations), and dont_touch on the neighbours, which the router does not honour. Holding every other
  net's wires as obstructions, the method that keeps neighbours in place, was not tried for lack of
  time. After the closing run, one more trial on its repaired database (working build, not
  committed) routed the four violating nets again as the router's first nets, which give way last:
  in functional mode two pins stayed over (``rebuffer117235/X`` at 310 fF, a neighbour newly over, and
  ``A_DOUT[47]`` by under 1 fF), and the capture-mode pin was not checked. The repair stage checks the
  functional constraints only, which is why ``rebuffer115210/Y``, over its limit in capture mode, was
  not among its nets. The tb/ pending list is locked and takes no such row, so the item stands as a failure.
- Four test-control nets stay over their glitch limit on 1.4 (above).
- The delay estimate makes 212 endpoints negative on 1.4 and the current check finds 2,479 wires, vias
  and driver pins over their limit (above); ``make metal-delay`` and ``make metal-current`` fail on
  them in ``signoff_17``.
- The current check's driver-pin model charges the whole net to one 0.26 um finger of the output pin.
  1,146 clock driver pins are over on 1.3 in that model, and a metal strap across the fingers changes
  nothing in it. Spread over all fingers, three drivers would still be over (``sg13g2_buf_4`` at 1.26
  times, ``sg13g2_buf_2`` at 1.08, ``sg13g2_inv_1`` at 1.04), which needs a larger driver, a base-layer
  change that this release does not make.
- The current check cannot read the kit's two-cut vias (``Via*_DC*``), which the router did not use.
- No spare cell was used, so the cell-kind script's count of a used spare was not written (review row
  X5).
- The release run (``signoff run signoff/demmin_rx_metal.toml --release``) was not made, since the
  whole run already fails.
- In ``signoff_17`` the check ``eco_cell_kinds`` failed on a race between two make calls that renewed
  the ECO's source stamp side by side, not on the layout; ``scripts/signoff_checks.sh`` now takes the
  ECO's sources and synthesis as built in those calls.
