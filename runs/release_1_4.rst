Release 1.4: crosstalk and current density, fixed in metal only
================================================================

Release 1.4 measures crosstalk glitches, the delay that coupling can take and current density on the
routed layout of release 1.3, and mends what fails with non-default rules on the failing nets, as a
metal-only ECO on 1.3's routed database. The RTL, testbench, model, design description, constraints,
flow and 1.3's ``eco/`` stages are unchanged. ``signoff/demmin_rx.toml`` signs off 1.2,
``signoff/demmin_rx_eco.toml`` 1.3 and ``signoff/demmin_rx_metal.toml`` (``demmin_rx-metal``) 1.4.

The closing run is ``signoff_20``: ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit
``cff773c`` with an empty build folder, alone on 15 cores, 16:16 to 18:42 UTC. It rebuilt 1.2 and 1.3
with their GDS hashes and gave SIGNOFF PASS on both, built 1.4 (GDS SHA-256 ``d12dd031...23b7``) and
gave SIGNOFF PASS on ``demmin_rx-metal`` with ``[frozen]`` and its goals; ``signoff run
signoff/demmin_rx_metal.toml --release`` on that layout, with the run's records committed
(``d540252``), gave SIGNOFF PASS as well. Three project analyses of 1.4 still find items over their
limit, two glitch victims, 497 paths of the delay estimate and 2,007 current items; each is listed
with its figure in ``runs/remaining_1_4/`` and their causes are in the section on that run below.
The earlier closing runs ``signoff_17`` to ``signoff_19`` and the trials between them are described in
order below.

Every 1.4 sign-off run used a configuration that sets ``[decks] extra_rules = false``, so the DRC of
each ran the kit's main rules only. The kit's extra rules (latch-up, devices, metals, vias and slits)
were never run on a 1.4 GDS, and the record of full-deck runs (``drc_full.rst``) holds none for it.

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
master, place and orientation. Since the router moves sound wires to make way, release 1.4's closing
run ``signoff_17`` pushed 30 neighbours over a load or slew limit, and five pins stayed over after the
repair. From commit ``a374468`` the route holds the nets that were near a limit in 1.3 in place, by the
method of the flow's closing notes:

- ``keep.tcl`` lists the nets of 1.3 whose wire capacitance, raised 1.8 times, breaks a load or slew
  limit in some mode (the case analysis lifted): 618 nets. All 37 nets that ``signoff_17``'s repair
  routed again are among them.
- ``hold.py`` (OpenROAD's Python, on the rules stage's DEF) makes the 594 of them outside the fix list
  special, with their wires as special wires of the same shapes, which the router takes as
  obstructions; ``load.tcl`` reads the DEF into the database for the route.
- After the route, ``splice.py`` takes the held nets' special wires out of the routed DEF and puts back
  their entries as they stood before the route, so their wiring is 1.3's to the database unit.

The repair stage then extracts the layout and finds every pin over a load or slew limit at either
corner with the case analysis lifted, so that every mode counts (``signoff_17``'s repair read the
functional constraints only and missed the capture-mode pin ``rebuffer115210/Y``). Each such net
loses its wire and is routed again as one of the router's first nets, which give way last; every net
routed again in an earlier round stays among the first nets, and a net of the fix list that is over a
limit a second time loses its rule, since the load and slew limits are the sign-off's and the rule
buys only crosstalk margin. It runs up to six rounds. The final stage and GDS are the start's own.

Trial routes were made before the closing run in the working build. The first full one, ``metal_r1``,
on the first list of the generator (420 wide nets and 277 at double spacing, never committed), put 24 pins over a limit and the repair left one; its glitch analysis found
16 test nets over, 13 of which had passed on 1.3 by up to 0.078 of the supply, and one wide net broke
the antenna rule. Those findings made the second list above. A glitch-only trial (51 nets) put three
neighbours over their load limit, which one repair round mended.

Three more trials ran on ``signoff_17``'s rules stage after that run, in the working build, each route
on 8 threads:

- ``metal_t1`` held the same 618 nets to their 1.3 length with the router's own length bound
  (never committed): after the route 40 pins were over a limit in some mode, 9 and 3 after two repair
  rounds. The router kept the lengths (``dout[72]`` of lane 1 bank 1: 1,464 um in 1.3, 1,478 um) but
  moved the nets off TopMetal1 and Metal5 onto lower layers, and their capacitance rose by about 29%
  (that net: 245 to 315 fF). The bound was reported missed on 578 of the nets.
- ``metal_t2`` held them in place as special wires (the stages above, commit ``a374468``, with
  four repair rounds and no carried first nets): 11 pins over after the route, then 6, 3, 2 and 1
  (``rebuffer117268/X`` at 310 fF) after four rounds. The splice left 63 spacing violations between
  held nets and new neighbours, which the first repair round's route settled (164 left, the same
  markers at the die's notch that 1.3's route leaves and the sign-off's DRC passes). A held net's
  wiring is 1.3's, yet its capacitance can still rise where the route fills the tracks beside it
  (``dout[61]`` of lane 1 bank 2: 254 to 287 fF). Nets of the fix list made the longest detours:
  ``net115211`` (double spacing) went from 295 to 3,542 um and took its load's input slew to 2.96 ns.
- ``metal_t3`` ran the repair of commit ``8cb54fe`` (first nets carried over the rounds, a rule dropped
  on a second miss, six rounds) on ``metal_t2``'s route: 11 pins, then 6 and 2 after two rounds
  then 2, 2 and 0 after rounds 2 to 4 (``net117218`` lost its double spacing in round 2). A check
  of each mode's own constraints on its result found no pin over in func, shift or capture.

Results on release 1.4
----------------------

Two closing runs. ``signoff_17`` (clean clone of ``b3a17fe``): route 1,254 s, repair 1,191 s; the
repair found 30 pins over a limit, then 7, 9 and 5 after its three rounds. ``signoff_18`` (clean clone
of ``8cb54fe``, the held route and the repair above): route 1,218 s with 594 nets held, the splice
left 227 markers by the router's check (164 of them the notch markers that 1.3 also has), repair
1,977 s, which found 11 pins over, then 6, 2, 2 and 0, the same sequence as trial ``metal_t3``; the
1.4 GDS has SHA-256 ``663e2bfb...a601``.

=============================== ==================== ==================== ==================== ============
Target                          1.3 (``signoff_18``) 1.4 (``signoff_17``) 1.4 (``signoff_18``) Limit
=============================== ==================== ==================== ==================== ============
Sign-off verdict                SIGNOFF PASS (30)    SIGNOFF FAIL: 29     SIGNOFF FAIL: 29     PASS
                                                     passed, electrical   passed, antenna
                                                     failed               failed
Setup, every mode, sign-off     +0.776 ns            +0.939 ns            +0.395 ns            0
Hold, every mode, sign-off      +0.086 ns            +0.046 ns            +0.063 ns            0
Electrical (slew, load)         pass                 5 pins over          pass                 none over
Antenna                         pass                 pass                 3 nets over          none over
DRC (main rules only), LVS      pass                 pass                 pass                 pass
[frozen] (ports, pins, pin      pass                 pass, 0 cells added, pass, 0 cells added, pass, goals
order, outline, clock tree,                          removed, resized or  removed, resized or  of 0
placement, base layers)                              moved                moved
nets_rerouted                   1,266 (against 1.2)  9,557 (against 1.3)  10,256 (against 1.3) recorded
Power, functional peak          83.9 mW              84.7 mW              84.7 mW              100 mW
Paired skew, each skew run      85 cycles            85 cycles            85 cycles            at least 85
Skew over core_clk sinks, slow  0.317 ns             0.391 ns             0.501 ns             0.55 ns
Widest shift group, slow        0.285 ns             0.372 ns             0.444 ns             0.55 ns
Least stagger                   2.71 ns              2.58 ns              2.48 ns              2.05 ns
Drop, functional peak, sign-off 0.94%                0.95%                0.95%                1.6% (2% at
                                                                                               1.25x)
Drop at the shift peak, 1.25x,  0.94%                0.95%                0.95%                2%
flow
Scan shift, four-state, BIST on pass                 pass                 pass                 pass
the netlist
Hand-off views                  15                   15                   15                   15
Glitch, victims over            24 slow, 51 fast     2 slow, 4 fast       1 slow, 7 fast       none
                                (test nets)          (test nets)          (5 test nets, 2
                                                                          reset nets)
Glitch, clock, worst            0.136                0.228                0.232                0.25
Glitch, reset, worst            0.209                0.162                0.324                0.25
``reset_tree_101104607``        0.039                0.087                0.324                0.25
=============================== ==================== ==================== ==================== ============

The 1.3 column of ``signoff_18`` equals ``signoff_16``'s and ``signoff_17``'s; its glitch figures are
the analysis of the start layout in each run.

In ``signoff_18`` the electrical check passes in every mode and corner: holding the near-limit nets
and carrying the first nets through the repair rounds cured the failure of ``signoff_17``. Three new
failures and losses came with it:

- Antenna: ``clknet_6_0__f_u_test_clocks_core_root_3_`` on Metal5 at
  ``clkbuf_7_5_0_u_test_clocks_core_root_3_/A`` (ratio 487 against 200) and
  ``clknet_8_0__f_u_test_clocks_core_root_2_`` at ``clkbuf_leaf_27_u_test_clocks_core_root_2_/A``
  (211), both under the wide rule, and ``u_lane0.u_buffer.g_bank[1].u_bank.addr_q[5]``, a held net, at
  ``hold119112/A`` (281). The route stage's own antenna check found four nets and the router left two
  of them (ANT-9406: wires under dont_touch keep their violations), but the stage writes that report
  without failing on it. In ``signoff_17`` the wide rule's clearing round was taken back; here it was
  kept (366 nets cleared), which widened more Metal5 under the two clock nets. Why the held signal
  net, whose wiring is 1.3's, breaks the rule after the route was not found.
- Glitch: the route moved other nets beside victims that were neither held nor under a rule.
  ``reset_tree_101104607`` kept its wires (Metal4 621 um, Metal5 937 um against 615 and 942 in 1.3)
  but its coupling rose from 2.9 to 193 fF, to lane 1's read-data nets and ``net111973``, and its peak
  at the fast corner from 0.039 to 0.324 of the supply, over the 0.25 limit; ``reset_tree_40104546``
  reaches 0.252. Five test nets are over (worst ``net110655``, at double spacing, 0.424). A reset net
  over its glitch limit is a functional risk that 1.3 did not have.
- Setup slack fell from +0.939 to +0.395 ns and core_clk skew rose from 0.391 to 0.501 ns, since nets of
  the fix list, clock nets among them, made longer detours round the held nets (``net115211`` from 295
  to 3,542 um in the trial of the same route).

In ``signoff_17`` the five pins over a limit were the outputs of ``rebuffer117232`` (383 fF against 300 at slow),
``rebuffer117224`` (331 fF) and ``rebuffer115210`` (386 fF in capture), the input of
``rebuffer115211`` (2.64 ns against 2.51 ns), two flop data pins fed by those nets, and the macro pin
``u_lane0.u_buffer.g_bank[1].u_bank.u_half1.u_macro/A_DOUT[47]``. Their nets are repair buffers'
long nets in lane 0's frame buffer, which sat within a few percent of their limit in 1.3. The new
rules took tracks on Metal4 and Metal5 there, and the router moved these neighbours to lower layers
with more capacitance; routed again alone, they found no shorter way through the same crowding.

The four glitch victims over their limit in ``signoff_17`` were ``scan_en`` nets ``net110655`` (0.334 of the
supply at fast), ``net115518`` (0.305, at triple spacing), ``net110654`` (0.256) and the BIST select
``net111946`` (0.257). Each was within its limit or under a spacing rule, and took new aggressors from
nets that the route moved.

Delay estimate and current density on release 1.4
-------------------------------------------------

Both ran in ``signoff_17`` and ``signoff_18`` after the sign-offs whose slacks and power they read,
on the same scripts as on 1.3.

=============================== ============================= ============================= =============================
Delay estimate                  1.3                           1.4, ``signoff_17``           1.4, ``signoff_18``
=============================== ============================= ============================= =============================
func setup, slow                +0.779 to -1.194 ns, 77 paths +0.941 to -0.423 ns, 8 paths  +0.395 to -0.856 ns
func hold, slow                 -0.300 ns, 76 paths           -0.258 ns, 37 paths           -0.231 ns
func hold, fast                 -0.163 ns, 149 paths          -0.104 ns, 136 paths          -0.166 ns
shift hold, slow and fast       -0.105 ns, 4 paths            -0.033 ns, 3 paths            -0.153 ns
capture hold, slow and fast     -0.105 ns, 5 paths            -0.052 ns, 27 paths           -0.153 ns
Paths negative                  311                           212                           528
=============================== ============================= ============================= =============================

In ``signoff_17`` spacing took most of the setup loss away (worst path from -1.194 to -0.423 ns). The
hold losses into the macros' inputs through the clock taps remained, and capture hold between shift
groups grew from 5 to 27 paths, because the wide rule lengthened the scan-clock trees' leaves
unequally (the widest shift group spread rose from 0.285 to 0.372 ns) while the estimate moves the
two trees of such a path apart by their full coupling. In ``signoff_18`` the held route gave 528
negative paths: the sign-off's own setup slack fell to +0.395 ns, the estimate's coupling loss on the
worst functional path is 1.244 ns, and the shift groups spread wider (0.444 ns), which moves more
shift and capture hold paths below zero. The per-mode path counts of ``signoff_18`` are in its
``metal_delay`` log and were not copied here.

================================ ===================== ===================== =====================
Current density, over the limit  1.3                   1.4, ``signoff_17``   1.4, ``signoff_18``
================================ ===================== ===================== =====================
Clock nets with a wire or via    366 (worst 3.38)      244 (worst 3.26)      155 (worst 3.45)
over
Clock Metal3 / Metal4 / Metal5   359 / 298 / 253       192 / 169 / 105       86 / 57 / 71
pieces
Clock Via1 / Via2 / Via3 / Via4  366 / 366 / 366 / 248 234 / 212 / 209 / 119 142 / 104 / 88 / 92
Clock driver pins                1,146 (worst 5.20)    1,190 (worst 5.37)    1,186 (worst 5.36)
Signal                           29 driver pins, 1 net 29 driver pins, 1 net 30 driver pins, 1 net
Supply, worst share of limit     0.71 (TopVia1, func)  0.71 (TopVia1, func)  0.71 (TopVia1, func)
All items over                   3,440                 2,479                 1,934
================================ ===================== ===================== =====================

In ``signoff_17`` the wide rule reached fewer clock nets' vias than in the trial that designed it (89
first vias left over there), because the clearing round, which routes again the nets that block the
cut arrays, left 826 violations against 164 and was taken back. In ``signoff_18`` the clearing round
was kept, and the clock vias over fell further; that round also widened the Metal5 that breaks the
antenna rule on two clock nets. The wider wires add capacitance, which raises the charge on the driver
pins.

Closing runs
------------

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
build. ``.ci/run`` with an empty ``HOME`` passed 25 of 25 checks in 14 minutes on a clean clone of
``b3a17fe``.

``signoff_18`` (``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``8cb54fe`` with an empty build
folder, 06:56 to 08:54 UTC, 1 hour 58 minutes) rebuilt 1.2 with GDS SHA-256 ``17458f82...2fba`` and
1.3 with ``06eea385...7088``, and built 1.4 in 54 minutes (route 20, repair 33)::

    SIGNOFF PASS demmin_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demmin_rx-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL demmin_rx-metal (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record
    fail nets: 3 nets break an antenna rule: clknet_6_0__f_u_test_clocks_core_root_3_ on Metal5 at clkbuf_7_5_0_u_test_clocks_core_root_3_/A (ratio 487.33, at most 200.00), clknet_8_0__f_u_test_clocks_core_root_2_ on Metal5 at clkbuf_leaf_27_u_test_clocks_core_root_2_/A (ratio 210.59, at most 200.00), u_lane0.u_buffer.g_bank[1].u_bank.addr_q[5] on Metal5 at hold119112/A (ratio 280.50, at most 200.00)
    PASS goals: 9 of 9 items passed; nets_rerouted = 10256
    start: 16 passed, 0 failed
    eco: 18 passed, 0 failed
    metal: 28 passed, 4 failed: metal_glitch metal_signoff metal_delay metal_current
    62 passed, 4 failed: metal_glitch metal_signoff metal_delay metal_current

``metal_1_4.png`` showed ``signoff_18``'s layout there; it now shows ``signoff_20``'s (below).

Every fault case passed in both runs (the start check, glitch, threshold, limits, delay, current, fix
list and cone proof each fail on their bad input). The run's ``runs/signoff.csv`` rows for
``demmin_rx-metal`` are committed. ``.ci/run`` with an empty ``HOME`` passed 25 of 25 checks on a
clean clone of ``8cb54fe``.

Antenna stage after the closing run
-----------------------------------

Commit ``37a36ec`` adds a stage after the repair (``eco/metal/antenna.tcl``): the router's antenna
check, each net over a rule routed again with jumpers and bridges (metal alone), and a failure if any
net stays over or any cell changes. Run ``metal_ant_1`` is **not a clean clone**: the clone of
``signoff_18`` was moved to ``37a36ec`` by ``git pull``, ``make metal-layout`` redid only the new stage
(98 s; the router's check found the three nets of ``signoff_18`` and none after), the final stage and
the GDS (SHA-256 ``d8e16a15...0a3a``), and ``signoff run signoff/demmin_rx_metal.toml --out
build/signoff/demmin_rx-metal-ant`` then gave::

    SIGNOFF PASS demmin_rx-metal: 31 passed; not applicable: rebuilt, levels, faults

with antenna, electrical, frozen, goals and record among the passes: setup +0.395 ns, hold +0.066 ns,
power 84.7 mW, drop 0.95%, core_clk skew 0.501 ns, 0 cells added, removed, resized or moved,
nets_rerouted 10,267. ``make metal-glitch`` on that layout: 2 victims over at slow and 7 at fast, the
same nets as ``signoff_18`` (``reset_tree_101104607`` 0.324, ``net110655`` 0.424). The shift and BIST
drop runs, the project checks, the delay and current analyses and the release run were not made on
this layout, and no clean-clone ``make signoff`` of ``37a36ec`` was run.

Clean-clone run of 158972a and the held quiet victims
-----------------------------------------------------

``signoff_19`` is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``158972a`` (the antenna stage
of ``37a36ec`` and its records) with an empty build folder, started 10:26 UTC. It rebuilt 1.2 and 1.3
with their GDS hashes and gave SIGNOFF PASS on both (29 and 30 checks), and built 1.4 with GDS SHA-256
``d8e16a15...0a3a``, the same as ``metal_ant_1``'s. Its 1.4 sign-off was **killed by the machine's
out-of-memory killer** after 2,000 s (four layout and sign-off runs side by side, ours), so the run's
summary counted it, and the three checks that read its output (correlation, gating share, current),
as failures. On the same build, with nothing rebuilt, the 1.4 sign-off was run again alone
(``signoff run signoff/demmin_rx_metal.toml -j 5 --out build/signoff/demmin_rx-metal --record``,
15:14 UTC)::

    SIGNOFF PASS demmin_rx-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    note: nets_rerouted = 10267, with no bound

and the three checks were run again: correlation and gating share pass (gating share 0.922 behind a
gate, and its fault case, a gate removed, fails as it must). The whole run is therefore a clean clone
with one sign-off resumed, not a single uninterrupted ``make signoff``. Project checks on 1.4: every
one passes but ``make metal-glitch`` (``reset_tree_101104607`` 0.324, ``net110655`` 0.424, as in
``signoff_18``), ``make metal-delay`` (545 paths negative, worst -0.856 ns) and ``make metal-current``
(1,954 wires, vias and driver pins over, worst 5.36 times at the driver pin of
``clknet_3_0__f_u_test_clocks_core_root_1_``). No release run was made of this layout, since the flow
moved on (below).

The reset-tree glitch of ``signoff_18`` came from the route moving a net that had no rule:
``reset_tree_101104607`` kept its length (Metal4 621 um, Metal5 937 um) but was routed again (Via4
cuts 27 to 50, wire resistance 0.62 to 1.07 kohm) beside lane 1's read-data nets, and its coupling
rose from 2.9 to 193 fF. Most of the 10,256 nets that ``signoff_18`` routed again had no reason to
move: the router takes up every net whose global route changed. Commit ``4a3441e`` therefore holds
the quiet victims too: ``fixes.py`` writes every reset, crossing, test and clock victim of the 1.3
glitch analysis that takes no rule as rule ``hold`` (5,360 nets), ``rules.tcl`` lists them and
``hold.py`` makes them special wires with the 594 near-limit nets, and ``net110655`` loses the double
spacing that sent it round a detour in ``signoff_18`` (Metal5 39 to 612 um, peak 0.208 to 0.424). Two
trials on copies of ``signoff_18``'s build (same start, route at eight threads):

=============================== =================== =================== =================== ==========
Figure                          ``signoff_18``      ``metal_t4``        ``metal_t5``        Limit
=============================== =================== =================== =================== ==========
Held as special wires           594                 3,194 (reset,       5,954 (and clock
                                                    crossing, test)     nets)
Repair rounds, pins over        11, 6, 2, 2, 0      15, 4, 7, 1, 0      13, 7, 3, 4, 0
core_clk skew, slow (flow)      0.501 ns            0.556 ns            0.513 ns            0.55 ns
Setup, slow (flow)              +0.388 ns           +0.470 ns           +0.291 ns           0
``reset_tree_101104607``, fast  0.324               not measured        0.121               0.25
Glitch victims over, fast/slow  7 / 2               not measured        2 / 2               none
=============================== =================== =================== =================== ==========

``metal_t4`` missed the skew target and was stopped. ``metal_t5``'s sign-off failed electrical on one
pin: ``u_lane1.u_buffer.g_bank[2].u_bank.dout[23]$_DFF_P_/Q`` at 300.4 fF against 300 in every mode at
the slow corner; every other check of the sign-off that ran passed (antenna, LVS, DRC, frozen, slack,
power and the rest). Its wiring is 1.3's; the antenna stage's route, which came after the repair's
last check, moved its neighbours (its extracted capacitance rose from 257.9 to 258.4 fF before the
corner's scale). Commit ``59c6707`` makes the antenna stage check the load and slew limits after its
route and route any net over again first, up to four rounds, failing on a pin still over. On
``metal_t5``'s build (``metal_t6``, the antenna stage onward redone) it found ``dout[23]``, then 3 and
3 other read-data nets pushed over, and 0 after the third round; the GDS has SHA-256
``d12dd031...23b7``, setup +0.231 ns and skew 0.512 ns in the flow's reports. Its sign-off (``signoff run
signoff/demmin_rx_metal.toml -j 3 --out build/signoff/trial`` on that working build, not a clean
clone)::

    PASS goals: 9 of 9 items passed; nets_rerouted = 11248
    FAIL record: 17 of 18 items passed; fail setup_slack_ns: 0.22667, recorded as 0.3947 (within 0.155)
    SIGNOFF FAIL demmin_rx-metal (not signed off): 30 passed; failed: record

Electrical, antenna, DRC, LVS, frozen, slack, skew and the goals pass (setup +0.227 ns, hold +0.061 ns,
power 84.7 mW); the one failure is the record, whose setup slack is ``signoff_19``'s layout's, the
layout that ``runs/signoff.csv`` holds. A closing run with ``SIGNOFF_RECORD=1`` writes the new
layout's figures.

The two victims over in ``metal_t5`` and ``metal_t6`` are ``scan_en`` nets:

- ``net110655`` at 0.388 of the supply (fast, 0.340 slow), held in its 1.3 wiring by the route
  (0.208 on 1.3), but routed again by the repair stage's route: 851 of the 5,954 held nets do not keep
  their 1.3 wiring to the end, since after the splice they are ordinary nets that the repair's routes
  take up like any other. Keeping them special through the repair and antenna stages too, and putting
  their wiring back only after those, is the next change.
- ``net115518`` at 0.315 (fast) under triple spacing, with 31 fF of coupling and a holding resistance
  of 2.6 kohm.

The delay estimate and current check were not run on the trials. No clean-clone ``make signoff`` of
``59c6707`` and no release run of any 1.4 layout were made in this session.

Closing run signoff_20 and the release run
------------------------------------------

``signoff_20`` is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``cff773c`` (the held-victim
route of ``4a3441e``, the antenna stage's limit check of ``59c6707`` and their records) with an empty
build folder, started 16:16 UTC with nothing else running on the machine and ended 18:42 UTC (2 hours
26 minutes). It rebuilt 1.2 with GDS SHA-256 ``17458f82...2fba`` and 1.3 with ``06eea385...7088``. The
1.4 stages took 63 minutes: the route with 5,954 held nets (594 near a limit, 5,360 quiet victims) 12
minutes; the repair 36 minutes, with 13 pins over a limit, then 7, 3, 4 and 0; the antenna stage 14
minutes, which found three nets over an antenna rule after the repair, mended them, and found 1, 3
and 3 pins over a load limit after its routes (lane 1's read-data flops) and 0 after the fourth. The
1.4 GDS has SHA-256 ``d12dd031b9db036f198e35ab23e7ff0ed271a51dfb4c2cacc00288fc2c4e23b7``, the same as
trial ``metal_t6``'s, so the route, repair and antenna stages repeat at their pinned thread count. The
run's summary, from ``build/signoff_checks``::

    SIGNOFF PASS demmin_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demmin_rx-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS demmin_rx-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS goals: 9 of 9 items passed; nets_rerouted = 11248, with no bound
    start: 16 passed, 0 failed
    eco: 18 passed, 0 failed
    metal: 29 passed, 3 failed: metal_glitch metal_delay metal_current
    63 passed, 3 failed: metal_glitch metal_delay metal_current

Every fault case passed (the start check, glitch, threshold, limits, delay, current, fix list and cone
proof each fail on their bad input). The record column was written by the run (``--record``) and
committed as ``d540252``. On that commit, in the same clone and on the same layout, ``signoff run
signoff/demmin_rx_metal.toml --release -j 8 --out build/signoff/release_metal`` beside the lock folder
gave::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS demmin_rx-metal: 31 passed; not applicable: rebuilt, levels, faults

=============================== ==================== ==================== ==================== ============
Target                          1.3 (``signoff_20``) 1.4 (``signoff_19``) 1.4 (``signoff_20``) Limit
=============================== ==================== ==================== ==================== ============
Sign-off verdict                SIGNOFF PASS (30)    SIGNOFF PASS (30),   SIGNOFF PASS (30);   PASS
                                                     run again alone      release run PASS
                                                                          (31)
Setup, every mode, sign-off     +0.776 ns            +0.395 ns            +0.227 ns            0
Hold, every mode, sign-off      +0.086 ns            +0.066 ns            +0.061 ns            0
Setup, shift / capture, slow    +12.3 / +11.1 ns     not copied           +12.3 / +10.9 ns     0
Electrical, antenna, DRC        pass                 pass                 pass                 pass
(main rules only), LVS
[frozen], cells added, removed, pass                 pass, 0              pass, 0              0
resized or moved
nets_rerouted                   1,266 (against 1.2)  10,267               11,248               recorded
Power, functional peak          83.9 mW              84.7 mW              84.7 mW              100 mW
Drop, functional / shift / BIST 0.94 / 0.40 / 0.51%  0.95 / 0.41 / 0.52%  0.95 / 0.41 / 0.52%  2% at 1.25x
Paired skew, each skew run      85 cycles            85 cycles            85 cycles            at least 85
Skew over core_clk sinks, slow  0.317 ns             0.501 ns             0.512 ns             0.55 ns
Widest shift group, slow        0.285 ns             0.444 ns             0.483 ns             0.55 ns
Least stagger, slow             2.71 ns              2.48 ns              2.56 ns              2.05 ns
Scan shift, four-state, BIST on pass                 pass                 pass                 pass
the netlist, hand-off views
Glitch victims over, slow/fast  24 / 51              2 / 7                2 / 2                none
Glitch worst: clock, reset,     0.136, 0.209, 0.174  0.232, 0.324, 0.124  0.218, 0.154, 0.128  0.25
crossing (fast)
``reset_tree_101104607``, fast  0.039                0.324                0.118                0.25
Delay estimate, paths negative  311 (worst -1.194)   545 (worst -0.856)   497 (worst -1.031)   none
Current, items over             3,440                1,954                2,007                none
=============================== ==================== ==================== ==================== ============

The 1.3 column is ``signoff_20``'s start layout, whose figures equal ``signoff_16``'s. ``signoff_19``'s
figures are from its clean-clone layout of ``158972a`` (the clock, drop and glitch figures from its project
checks' logs and reports, read again for this table).

Held quiet victims: the reset trees come back within their limit (``reset_tree_101104607`` 0.324 to
0.118, ``reset_tree_40104546`` 0.252 to 0.154), and the glitch victims over at the fast corner fall
from 7 to 2. The cost is timing margin: the nets of the fix list and the repair detour round 5,954
special nets, and setup falls from +0.395 to +0.227 ns, core_clk skew rises from 0.501 to 0.512 ns and
the widest shift group from 0.444 to 0.483 ns, each still within its target.

What remains over its limit on 1.4, each item listed with its figure in ``runs/remaining_1_4/``
(written by ``make metal-remaining REMAINING_RUN=...`` from the three reports of ``signoff_20``):

- Glitch (``glitch_over.txt``): ``net110655`` (``scan_en``, quiet low in func) 0.388 of the supply at
  fast and 0.340 at slow, at ``u_lane0.u_buffer.g_bank[3].u_bank.dout[66]$_DFF_P_/SCE``, 99.1 fF of
  coupling, largest aggressors ``_000357_`` (14.2 fF), ``net112650`` (10.9 fF) and ``_000360_``
  (10.7 fF). The route held it in its 1.3 wiring (0.208 on 1.3), but the repair stage's route took it
  up after the splice, one of the 851 held nets that did not keep their 1.3 wiring in ``metal_t5``,
  whose layout ``signoff_20`` repeats. ``net115518`` (``scan_en``, quiet high) 0.315 at fast and 0.276
  at slow at ``rebuffer115513/A``, under triple spacing, with 31.0 fF of coupling and the holding
  resistance of a one-finger driver; spacing alone does not bring it under 0.25.
- Delay estimate (``delay_negative.txt``, each path with its three most-coupled nets): 497 paths. 327
  functional hold paths into macro pins (data, address, enable and BIST inputs), at both corners, whose
  capture clock the estimate makes later through the coupling of the macros' clock taps while it
  removes the data nets' coupling; 97 capture and 8 shift hold paths between shift groups, whose two
  trees it moves apart by their full coupling (worst -0.102 ns at slow); 47 other functional hold paths
  into flops; 17 functional setup paths at the slow corner (worst -1.031 ns,
  ``expect_odd_q[1]`` to ``bist_fail[0]`` in lane 1's bank 0, through ``net116332`` with 68.3 fF of
  coupling); and one capture hold path to the port ``ring_out_data[7]``. The hold paths need more
  delay before their pins, hold cells being a base-layer change; longer wires in metal were not tried.
- Current (``current_over.txt``): 2,007 items. 1,178 clock driver pins (worst 5.60 times, at
  ``clkbuf_leaf_11_u_test_clocks_core_root_1_/X``) and 28 signal driver pins (worst 1.52 times), which
  the check charges to one 0.26 um finger of the output pin; only a larger driver, a base-layer change,
  would cure them. 801 wires and vias of 159 clock nets (worst 3.30 times, the first via of
  ``clknet_3_1__f_u_test_clocks_core_root_1_``); 157 of these nets carry the wide rule, and 565 of the
  709 pieces whose driver was found lie within 10 um of the driving buffer, at its pin access, where the
  router reaches the pin at the default width and with one cut. The supply stays at 0.71 of its limit
  at worst.

``metal_1_4.png`` (``make metal-picture`` on ``signoff_20``'s layout) shows the macros and the wires
of the 825 nets of the fix list and of the repair's list.

Repeat run signoff_21 on the release commit
-------------------------------------------

``signoff_21`` is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``8544374`` (``cff773c`` and the
record, excerpt and document commits after it, none of which changes an input of the flow or of a
check) with an empty build folder, on a replacement machine of the same kind, alone, started 19:55 UTC.
This machine routed about 2.7 times slower than ``signoff_20``'s (1.4's route 2,220 s against 711, the
repair 5,712 s against 2,141, the antenna stage 1,848 s against 817). By 01:25 UTC, when this record was
written, it had rebuilt 1.2 and 1.3 with their GDS hashes and built the 1.4 GDS with SHA-256
``d12dd031...23b7``, the same as ``signoff_20``'s, and gave::

    SIGNOFF PASS demmin_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demmin_rx-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS demmin_rx-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals        9 of 9 items passed; nets_rerouted = 11248, with no bound

with the same figures as ``signoff_20`` (setup +0.22667 ns, hold +0.060746 ns, power 84.686 mW): its
``--record`` left ``runs/signoff.csv`` unchanged. Of the project checks that had ended, all passed but
``make metal-glitch`` (the same two ``scan_en`` victims, 0.388 and 0.315 at fast) and ``make
metal-current`` (the same 2,007 items, worst 5.60 times), as in ``signoff_20``; the 1.4 delay estimate
and the checks after it were still running, and the session's end stopped the run before its summary,
so ``signoff_21`` is no complete run and the closing run stays ``signoff_20``.

What failed or went unchecked
-----------------------------

- Three project analyses of 1.4 fail in the closing run ``signoff_20``: ``make metal-glitch`` (two
  ``scan_en`` nets over their limit), ``make metal-delay`` (497 paths negative on the estimate) and
  ``make metal-current`` (2,007 items over). Each item is listed with its figure in
  ``runs/remaining_1_4/`` and its cause above. The tb/ pending list is locked and takes no such row,
  so they stand as failures of those checks.
- ``net110655`` is over because the held nets become ordinary nets at the splice, before the repair
  and antenna stages, whose routes take some of them up (851 in ``metal_t5``). Keeping them special
  until after the antenna stage was not made. ``net115518`` needs a stronger driver or a spare buffer
  splitting it (review row X5); no spare was used, so the cell-kind script's count of a used spare was
  not written either.
- Holding the quiet victims cost timing margin: setup +0.227 ns against +0.395 ns on ``signoff_19``'s
  layout and +0.776 ns on 1.3, core_clk skew 0.512 ns against 0.317 ns on 1.3 (target 0.55 ns).
- The sign-off's path before ``signoff_20``: ``signoff_17`` failed its electrical check on five pins of
  neighbours that the route pushed aside, which holding the near-limit nets cured in ``signoff_18``;
  ``signoff_18`` failed antenna on three nets, which the antenna stage of ``37a36ec`` cured
  (``metal_ant_1``, ``signoff_19``); ``signoff_19``'s 1.4 sign-off was stopped by the out-of-memory
  killer and passed run again alone; the held-victim flow's trial ``metal_t5`` failed electrical on one
  pin after the antenna stage's route, which the limit check of ``59c6707`` cures (``metal_t6``,
  ``signoff_20``).
- The current check's driver-pin model charges the whole net to one 0.26 um finger of the output pin.
  1,146 clock driver pins are over on 1.3 in that model (1,178 on 1.4), and a metal strap across the
  fingers changes nothing in it. Spread over all fingers, three drivers of 1.3 would still be over
  (``sg13g2_buf_4`` at 1.26 times, ``sg13g2_buf_2`` at 1.08, ``sg13g2_inv_1`` at 1.04), which needs a
  larger driver, a base-layer change that this release does not make.
- The current check cannot read the kit's two-cut vias (``Via*_DC*``), which the router did not use.
- The 1.4 layout's nets with a non-default rule were counted in ``signoff_20`` (``CTS_NDR_0`` 111,
  ``clock_wide`` 419, ``double_spacing`` 384, ``triple_spacing`` 3), and their distances to the block's
  edge were measured again on ``signoff_21``'s build of the same layout by ``make metal-ndr-edges``
  (``runs/ndr_1_4/ndr_edges.tsv``: nearest 0.5, 0.4, 0.5 and 1.9 um, wire centre lines). They replace
  ``signoff_17``'s figures in the integration notes, which came from a script that was not committed
  (``triple_spacing`` then 93.4 um).
- In ``signoff_17`` the check ``eco_cell_kinds`` failed on a race between two make calls that renewed
  the ECO's source stamp side by side, not on the layout; ``scripts/signoff_checks.sh`` now takes the
  ECO's sources and synthesis as built in those calls.
