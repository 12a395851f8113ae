Closing run
===========

Run ``signoff_9`` is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 9916f35 with an empty
build folder, on 15 cores with the flow at 8 threads. It rebuilt synthesis and every stage to GDS, ran
the whole ``signoff run signoff/demmin_rx.toml`` (recording ``runs/signoff.csv``, committed in
633b9e1), the drop at the shift peak and in the memory BIST, and the project's own checks on the final
layout and netlist. Every check passed. The lock check was not applicable in that clone, which has no
lock folder beside it; CI compares the lock.

The runs before it, ``signoff_7`` on 21cd5b5 and its exact repeat ``signoff_8`` on 62d8fee, passed the
sign-off with one project check failing: the flow's timing lay up to 268 ps from the sign-off's
(``make correlate``). Commit 9916f35 has OpenROAD extract the routed layout in every stage, as the
sign-off does (``extraction.rst``), so the ECO now repairs on the sign-off's parasitics.

Run ``signoff_9``
-----------------

::

  pass  flow  (1585 s)
  pass  floorplan  (11 s)
  pass  constraints  (4 s)
  pass  signoff  (1657 s)
  SIGNOFF PASS demmin_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  pass  drop_shift  (863 s)
  pass  drop_bist  (803 s)
  pass  correlation  (146 s)
  pass  cell_kinds  (1 s)
  pass  clocks  (54 s)
  pass  scan_shift  (10 s)
  pass  four_state  (4 s)
  pass  bist_netlist  (8 s)
  pass  ir_shift  (5 s)
  pass  views  (479 s)

  14 passed, 0 failed

The whole command took 94 minutes (wall); the flow took 26 minutes, 8 more than in ``signoff_8``, for
the five extractions by OpenROAD (about 3 minutes each, on one core).

==========================================  =========================  =========================
Figure                                      ``signoff_7`` (21cd5b5)    ``signoff_9`` (9916f35)
==========================================  =========================  =========================
Verdict                                     SIGNOFF PASS               SIGNOFF PASS
Setup, func slow                            +0.503 ns                  +0.395 ns
Setup, shift and capture slow               +12.6, +15.2 ns            +12.6, +15.2 ns
Hold, worst mode and corner                 +0.113 ns                  +0.113 ns
Sign-off clock_skew_ns                      0.243                      0.241
core_clk over every sink, slow / fast       0.239 / 0.133 ns           0.241 / 0.137 ns
Widest shift group, slow                    0.221 ns                   0.232 ns
Nearest stagger, slow                       2.75 ns                    2.73 ns
Power, functional workload                  121.0 mW                   121.0 mW
Drop, functional peak                       1.23%                      1.23%
Drop, shift peak                            0.45% at 50.4 mW           0.45% at 50.4 mW
Drop, memory BIST                           0.96% at 99.7 mW           0.96% at 99.7 mW
Placed cells (sign-off)                     87,735                     87,696
Router's own check, final                   0                          0
Flow's timing against the sign-off's        9 of 36 rows over 25 ps    all within 12.1 ps
==========================================  =========================  =========================

Setup fell by 0.11 ns because the ECO no longer repairs against the router's extra capacitance: its
0.3 ns setup margin now stands on the sign-off's parasitics, and the flow read +0.394 ns on the same
path. Cells added after synthesis, by kind (``scripts/cell_kinds.py``):

======================  =================  =================
Kind                    21cd5b5            9916f35
======================  =================  =================
Synthesized, kept       61,797             61,797
Clock tree              3,352              3,352
Hold repair             6,011              5,972
Setup and slew repair   13,949             13,948
Port buffers            545                545
Channel buffers         2                  2
Antenna diodes          31                 32
Tie cells               2,064              2,064
Placed                  87,751             87,712
======================  =================  =================

``make correlate`` on the final layout (slack in ns, differences in ps, flow minus sign-off; the port
rows are listed apart as in ``extraction.rst``)::

  func     slow   setup         100     0.395     0.394    -12.1     3.0  pass
  func     slow   hold          100     0.363     0.370      6.8     3.0  pass
  func     fast   setup         100     4.876     4.876      1.7     0.8  pass
  func     fast   hold          100     0.137     0.137     -0.3    -0.1  pass
  shift    slow   setup         100    32.885    32.885     -5.9    -0.9  pass
  shift    slow   hold          100     0.337     0.344      6.9     2.4  pass
  shift    fast   setup         100    36.766    36.766     -0.7    -0.2  pass
  shift    fast   hold          100     0.128     0.129      2.0     0.2  pass
  capture  slow   setup         100    31.865    31.867      6.7     3.7  pass
  capture  slow   hold          100     0.312     0.317      6.9     5.4  pass
  capture  fast   setup         100    36.331    36.331      1.6     0.8  pass
  capture  fast   hold          100     0.128     0.129      2.0     0.3  pass

=============================  ===================================================================
Check                          Result on the final layout of ``signoff_9``
=============================  ===================================================================
Drop, functional peak          121.0 mW, 1.23% (1.54% at 1.25 times); clock 29.1, sequential 58.7,
(sign-off)                     combinational 27.7, macros 5.6 mW
Drop, shift peak (sign-off)    50.4 mW, 0.45% (0.56% at 1.25 times), ``+test=shift_peak``, shift
Drop, memory BIST (sign-off)   99.7 mW, 0.96% (1.20% at 1.25 times), ``test=bist``; clock 28.5,
                               sequential 47.7, combinational 9.2, macros 14.3 mW
Drop, shift peak (own)         VDD 0.84%, VSS 0.79% (1.05% and 0.98% at 1.25 times), slow corner
Memory BIST, final netlist     ``BIST done after 10316 cycles``, BENCH PASS
Scan shift, final netlist      32 chains, pass
Four-state, final netlist      pass
Views                          15 files; Liberty within 10 ps of the block on every port check
                               (worst 5.3 ps) but those that the models' dropped exceptions explain
Extra DRC rules                862 rules, no marker, on the same GDS (``drc_full.rst``)
=============================  ===================================================================

The final GDS has SHA-256 1fb187eb...4a4902fc.

Release run
-----------

``signoff run signoff/demmin_rx.toml --release --out build/signoff_release`` then ran on the same
build, in a clean clone of commit 633b9e1 (9916f35 with the figures of ``signoff_9`` recorded), in 27
minutes::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS demmin_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That clone had no lock folder beside it, so the lock check was not applicable there. CI on a clean
clone of 633b9e1 with the lock beside it (``.ci/run`` with an empty environment and HOME) passed 13 of
13 checks in 21 minutes, the lock among them.

Earlier closing runs
--------------------

Run ``signoff_7`` is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 21cd5b5 with an empty
build folder, on 15 cores with the flow at 8 threads. It rebuilt synthesis and every stage to GDS,
ran the whole ``signoff run signoff/demmin_rx.toml`` (recording ``runs/signoff.csv``), the drop at the
shift peak and in the memory BIST, and the project's own checks on the final layout and netlist.
The lock check was not applicable in that clone, which has no lock folder beside it; CI compares the
lock.

::

  pass  flow  (731 s)
  pass  signoff  (1371 s)
  SIGNOFF PASS demmin_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The flow's stages repeat exactly: the final DEF of this run is byte for byte that of the ECO trial on
the same commit's route (``signoff_6`` layout with the new ECO).

What changed from ``signoff_5`` to ``signoff_7``
------------------------------------------------

- The clock tree is built by bank channel (``clock_channels.rst``, af90295).
- Every stage takes the technology LEF's via resistance, as the sign-off's extraction does
  (``extraction.rst``), and the final stage and the ECO read the constraints after the parasitics.
- The ECO no longer buffers macro inputs by distance and no longer repairs slew with a 40% margin.
  On the corrected extraction it repairs slew with 10%, buffers the two address nets that repair could
  not mend from their far driver (RSZ-9430), and repairs setup with 0.3 ns of margin.
- The router's final check leaves out the notch blockage, and reports no marker
  (``router_markers.rst``).

Figures of ``signoff_7``
------------------------

==========================================  =========================  =========================
Figure                                      ``signoff_5`` (37fa304)    ``signoff_7`` (21cd5b5)
==========================================  =========================  =========================
Verdict                                     SIGNOFF PASS               SIGNOFF PASS
Setup, func slow                            +0.829 ns                  +0.503 ns
Setup, shift and capture slow               +12.3, +14.0 ns            +12.6, +15.2 ns
Hold, worst mode and corner                 +0.067 ns                  +0.113 ns
Sign-off clock_skew_ns                      0.696                      0.243
core_clk over every sink, slow / fast       0.935 / 0.397 ns           0.239 / 0.133 ns
Widest shift group, slow                    0.617 ns                   0.221 ns
Nearest stagger, slow                       2.40 ns                    2.75 ns
Power, functional workload                  121.7 mW                   121.0 mW
Drop, functional peak                       1.23%                      1.23%
Placed cells                                88,116                     87,735
Router's own check, final                   164 markers                0
==========================================  =========================  =========================

Cells added after synthesis, by kind, from ``scripts/cell_kinds.py`` on the final DEF (the synthesized
netlist has 67,157 cells; repair removed or replaced the rest of them):

======================  =================  =================
Kind                    427a8e3 (before)   21cd5b5 (after)
======================  =================  =================
Synthesized, kept       61,681             61,797
Clock tree              2,950              3,352
Hold repair             6,932              6,011
Setup and slew repair   13,900             13,949
Port buffers            545                545
Channel buffers         25                 2
Antenna diodes          35                 31
Tie cells               2,064              2,064
Placed                  88,132             87,751
======================  =================  =================

The clock tree grew by 402 cells (the 32 channel taps and the tighter skew bound). Hold buffers fell by
921, since the macros' clock pins are no longer early against the flops' and the flow reads the
sign-off's resistance.

The margin left on each clock figure is 0.36 ns on ``core_clk`` (0.243 ns of 0.6 in the sign-off,
0.239 in the project's check), 0.38 ns on the widest shift group, and 0.75 ns on the stagger, against
the 50 ps aimed at.

Project checks of ``signoff_7``
-------------------------------

The whole command took 72 minutes (wall) and counted 13 passed and 1 failed::

  pass  flow  (731 s)
  pass  floorplan  (9 s)
  pass  constraints  (2 s)
  pass  signoff  (1371 s)
  pass  drop_shift  (998 s)
  pass  drop_bist  (583 s)
  FAIL  correlation  (141 s)
  pass  cell_kinds  (1 s)
  pass  clocks  (46 s)
  pass  scan_shift  (7 s)
  pass  four_state  (3 s)
  pass  bist_netlist  (6 s)
  pass  ir_shift  (4 s)
  pass  views  (442 s)
  13 passed, 1 failed: correlation

=============================  ===================================================================
Check                          Result on the final layout
=============================  ===================================================================
Drop, shift peak (sign-off)    50.4 mW, 0.45% (0.56% at 1.25 times), ``+test=shift_peak``, shift
Drop, memory BIST (sign-off)   99.7 mW, 0.96% (1.20% at 1.25 times), ``test=bist``; clock 28.5,
                               sequential 47.7, combinational 9.2, macros 14.3 mW
Drop, shift peak (own)         VDD 0.84%, VSS 0.79% (1.05% and 0.99% at 1.25 times), slow corner
Memory BIST, final netlist     ``BIST done after 10316 cycles``, BENCH PASS
Scan shift, final netlist      32 chains, pass
Four-state, final netlist      pass
Views                          15 files; Liberty within 10 ps of the block on every port check
                               but those that the models' dropped exceptions explain
Correlation                    9 of 36 rows over 25 ps: setup at slow, flow pessimistic by up to
                               268 ps on the worst 100 paths (62 ps on average); the worst path
                               itself reads +0.455 ns in the flow and +0.503 ns in the sign-off
=============================  ===================================================================

Repeat on 62d8fee
-----------------

Run ``signoff_8`` is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 62d8fee with an empty
build folder, on a replaced machine of the same kind. Since 21cd5b5 only the top-level bench changed
(``bench_seeds.rst``), with records and documents; the flow's files are the same. The run rebuilt the
layout and repeated every figure of ``signoff_7``: ``runs/signoff.csv`` was written again unchanged
(setup +0.503 ns, hold +0.113 ns, 121.0 mW), and the project's checks gave the same results, with the
same single miss::

  pass  flow  (1102 s)
  pass  signoff  (1471 s)
  SIGNOFF PASS demmin_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  pass  drop_shift  (914 s)
  pass  drop_bist  (767 s)
  FAIL  correlation  (192 s)
  ...
  pass  bist_netlist  (16 s)
  pass  views  (550 s)
  13 passed, 1 failed: correlation

The shift peak drew 50.411 mW and the BIST 99.676 mW, ``make ir`` read 0.84% on VDD and 0.79% on VSS,
and the BIST on the final netlist was done after 10,316 cycles, as in ``signoff_7``. The whole command
took 85 minutes (wall), the flow 18 and the sign-off 25; the flow took half as long again as in
``signoff_7``. The final GDS has SHA-256 2730aac2...38ccb8bb.

Release run of ``signoff_8``
----------------------------

``signoff run signoff/demmin_rx.toml --release --out build/signoff_release`` then ran on the same
build, in the clone of 62d8fee, in 27 minutes::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS demmin_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run of ``signoff_7``'s layout, in a clean clone of commit ea1d7f9, had given the same
verdict in 21 minutes. Neither clone had the lock folder beside it, so the lock check was not
applicable there; CI compares the lock.

