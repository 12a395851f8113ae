Release 1.1
===========

Release 1.1 gates the clock of every register group that the rule of *Specification*, Clock gating,
selects, and brings the functional peak from 121.0 mW to 86.4 mW against a goal of 100 mW. Function,
outline, macros, floorplan regions, clocks, modes, port names and the locked limits are those of 1.0.

The figures of 1.0 come from its closing run ``signoff_9`` (commit 9916f35, the layout of release 1.0).
Those of 1.1 come from ``work_10``, ``make gds`` and ``signoff run signoff/demmin_rx.toml`` in the
working build of commit 8e81238, and from the clean-clone runs ``signoff_10`` (commit 140526c) and
``signoff_11`` (commit 7639d50, the closing run). Those commits differ from 8e81238 only in
``scripts/cell_kinds.py`` and ``scripts/signoff_checks.sh``, which are no input of the flow, and all
three builds gave the same final DEF and GDS (section Closing run).

.. image:: placed_1_1.png
   :width: 480
   :alt: placed layout of 1.1, bank channels holding their own cells, band logic outside them

The routed layout is ``routed.png``. In the placed picture the channels between each bank's two macros
hold only their bank's cells.

Power by part
-------------

By ``scripts/power_breakdown.py`` on the sign-off's power per instance (``+test=workload``, typical
corner, the final layout's parasitics).

========================== ========= ========= ========= =========
Part                       1.0 cells 1.0 mW    1.1 cells 1.1 mW
========================== ========= ========= ========= =========
Flops                      12,445    58.66     12,445    39.51
Clock tree                 3,360     28.96     3,117     14.53
Synthesized logic          51,350    17.31     45,060    16.09
Repair buffers             13,948    8.96      8,071     5.29
Macros                     16        5.60      16        8.97
Hold buffers               3,589     0.52      4,857     0.79
Delay cells                2,383     0.55      1,895     0.42
Clock gates                42        0.13      155       0.48
Port and channel buffers   547       0.33      545       0.35
Reset tree                 --        --        115       0.00
Total                                121.02              86.43
========================== ========= ========= ========= =========

The macros draw 3.4 mW more, although they are clocked exactly as in 1.0. The macro's Liberty gives its
clock power under conditions on ``A_MEN``, ``A_WEN`` and ``A_REN`` together, and the power analysis
takes the pins' probabilities as independent. The channel's write and read enables now load only with
a memory enable and keep their last value in between, so they are high in 64% and 33% of the cycles
(15% and 13% in 1.0), and the analysis counts more write and read cycles than take place. The function
is unchanged, since the macro reads the enables only with ``A_MEN``.

Power by unit
-------------

Flat cells (logic, tree and repair buffers) are given to the unit of the named cells that they drive,
so every figure includes the unit's share of the clock tree.

=========================== ======= =======
Unit                        1.0 mW  1.1 mW
=========================== ======= =======
Frame buffers, both lanes   30.14   24.75
Front ends, both lanes      25.12   20.39
Splice queue                13.94   4.03
Readouts, both lanes        13.26   13.26
Locators, both lanes        12.88   9.93
Splice emit                 6.34    4.33
Splice output               5.63    2.19
Splice pack                 4.44    2.85
Top-level registers         2.72    1.62
Located-superframe queues   1.86    0.66
Status synchronizer         1.07    0.15
Event counters              0.97    0.53
Aligner                     0.91    0.46
Memory BIST                 0.49    0.01
Top level, other            0.99    0.98
Ring and config sync        0.17    0.18
Clock roots and core reset  0.06    0.10
=========================== ======= =======

Gating, estimated against measured
----------------------------------

The estimate (``gating_estimate.rst``, ``make gating-estimate``) was made from 1.0's power report and
the enable duties of 1.0's register groups, before the RTL change. The measured change is the unit's
power in 1.0 less that in 1.1, from the table above.

=========================== ========= ========= ===============================================
Unit                        Estimate  Measured  Difference
=========================== ========= ========= ===============================================
Splice queue                8.57      9.91      store entries narrowed (they load only when the
                                                pair does not go straight to the head)
Frame buffers, both lanes   7.71      5.39      8.76 without the macros' 3.37 mW rise
Front ends, both lanes      4.43      4.73
Splice output               3.50      3.44
Locators, both lanes        2.11      2.95
Splice emit                 0.00      2.01      enable narrowed to a valid beat (duty 0.42), so
                                                the group the estimate left ungated is gated
Splice pack                 1.14      1.59
Top-level registers         0.95      1.10
Status synchronizer         0.77      0.92
Event counters              0.72      0.44
Located-superframe queues   0.53      1.20
Aligner                     0.50      0.45
Memory BIST                 0.50      0.48
Readouts, both lanes        0.22      0.00      issue address left ungated (duty 0.94)
Ring                        0.01      0.00
All                         31.65     34.59
=========================== ========= ========= ===============================================

``scripts/gating_measured.py`` gives each gate's group on the final layout. The largest:

================================================== ===== ===== ======== ========
Gate                                               Flops Duty  Tree mW  Flops mW
================================================== ===== ===== ======== ========
``u_splice.u_emit.u_held_gate``                    513   0.421 0.394    2.026
``u_splice.u_queue.u_head_gate``                   288   0.507 0.388    1.339
``u_lane1.u_readout.u_window_gate``                263   0.527 0.258    1.346
``u_splice.u_pack.u_pass_gate``                    288   0.507 0.316    1.282
``u_lane1.u_front_end.u_syndrome_gate``            187   0.608 0.250    1.228
``u_splice.u_output.u_out_gate``                   290   0.431 0.213    1.189
``u_lane1.u_front_end.u_older_gate``               136   0.608 0.187    0.862
``u_lane1.u_buffer.u_data_gate``                   128   0.528 0.123    0.611
``g_blk[0].u_blk_gate``                            134   0.507 0.122    0.602
``u_lane1.u_locator.g_codeword[3]``                53    0.885 0.102    0.488
``.u_searcher.u_state_gate``
All 142 gates of flops on ``core_clk``             11458       6.130    32.622
================================================== ===== ===== ======== ========

``make gating-share`` on the final netlist and the sign-off's activity:

=============================================== ============== ==============
Figure                                          1.0            1.1
=============================================== ============== ==============
Flops of ``core_clk`` behind a gate             4,402 (35.8%)  11,324 (92.2%)
Flops clocked per cycle at the functional peak  8,600 (70.0%)  3,755 (30.6%)
=============================================== ============== ==============

A flop is counted as clocked in a cycle by its gate's duty, the toggle rate of the gate's output over
that of its clock pin. With ``g_blk[0].u_blk_gate`` taken out of the netlist (``tests/power/
gate_removed.sh``) the script failed: 91.1% behind a gate, under the 92.2% it was given, and 31.1%
clocked, over 30.6%.

No gate's enable comes only from flops behind it (``make gate-enables``, 155 gates). The check found
the sequencer gated by ``bist_enable`` (review finding G1) in a build of that version.

Cells added by kind
-------------------

``scripts/cell_kinds.py`` on the synthesized netlist and the final DEF.

======================== ======= =======
Kind                     1.0     1.1
======================== ======= =======
Synthesized, kept        61,797  54,089
Clock tree               3,352   3,109
Hold repair              5,972   6,752
Setup and slew repair    13,948  8,071
Tie cells                2,064   3,595
Port buffers             545     545
Reset tree               --      115
Channel buffers          2       0
Antenna diodes           32      38
Placed                   87,712  76,314
======================== ======= =======

Synthesis gives 55,485 cells against 67,173, since a gated flop needs no enable multiplexer. Repair
spent its 1.0 cells mostly during global placement: the placer repaired timing on a half-spread
placement and kept about 12,000 buffers and inverters, 2,650 of them on one tie-high net. The flow now
takes that repair back (``-keep_resize_below_overflow 0``), and repair after placement splits the tie
net into tie cells instead (3,595 against 2,064). The resets are built as buffer trees after placement,
each load 4 buffers deep on the core reset (1 to 13 in 1.0, 5 ns through about 30 small buffers at the
bank channels), so the worst recovery slack rose from +1.90 to +4.76 ns. Hold repair added 780 cells
more; where they went was not analysed. A maximum transition of 1 ns on data nets was tried at placement on 1.0's netlist and
added 1,290 buffers for 400 ps less slack, so it was not taken. The repair margins were left as they
were, since setup closed with 0.68 ns to spare.

Worst paths of func at the slow corner
--------------------------------------

From the sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``.

======= ======= ============================================= =============================================
Release Slack   Startpoint                                    Endpoint
======= ======= ============================================= =============================================
1.0     +0.395  ``u_lane0.u_buffer.read_q[2]``                ``u_lane0.u_buffer.rd_data[45]``
1.0     +0.552  ``u_lane0.u_buffer.g_bank[2].u_bank``         ``u_lane0.u_buffer.g_bank[2].u_bank``
                ``.expect_odd_q[1]``                          ``.bist_fail[0]``
1.0     +0.710  ``u_lane1.u_buffer.read_q[2]``                ``u_lane1.u_buffer.rd_data[86]``
1.1     +0.681  ``u_lane0.u_readout.rd_row[1]``               ``u_lane0.u_buffer.g_bank[3].u_bank``
                                                              ``.g_write[0].data[13]``
1.1     +0.790  ``u_lane1.u_buffer.g_bank[3].u_bank``         ``u_lane1.u_buffer.g_bank[3].u_bank``
                ``.expect_even_q[1]``                         ``.bist_fail[0]``
1.1     +0.835  ``u_lane1.u_buffer.g_bank[2].u_bank.u_half1`` ``u_lane1.u_buffer.g_bank[2].u_bank``
                ``.u_macro``                                  ``.dout[90]``
======= ======= ============================================= =============================================

1.0's worst path ran from the bank select ``read_q[2]``, which fanned out to every bit of the 512-bit
read-data multiplexer, through an ``a22oi_1`` driving 164 fF at 2.14 ns of slew. In 1.1 the frame
buffer's ``rd_data`` sits behind a gate opened by ``read_q[2]``, so that bit left the multiplexer's
select, and the path is gone. The worst path is now the front end's write data into the farthest bank
(bank 3), through the write arbitration that compares the read and write rows.

Margins against 1.0
-------------------

================================== ========== ========== ==================================================
Figure                             1.0        1.1        Why it moved
================================== ========== ========== ==================================================
Setup, func slow                   +0.395 ns  +0.681 ns
Hold, worst of every mode          +0.113 ns  +0.103 ns  10 ps less, shift and capture at the fast corner;
                                                         the cause was not analysed
Capture setup, slow                +15.21 ns  +8.83 ns   ``scan_en``, an input in capture, now also reaches
                                                         the gates' test enables
Skew over every core_clk sink      0.241 ns   0.355 ns   the builder balances the subtrees below the gates
                                                         coarsely against the free branches; limit 0.55 ns
Widest shift group                 0.232 ns   0.401 ns   as above, within a group (scan_clk0)
Nearest stagger                    2.725 ns   2.569 ns   the wider groups; limit 2.05 ns
Drop at the functional peak        1.23%      0.93%      less power (86.4 against 121.0 mW)
Drop at the shift peak             0.45%      0.41%      46.8 against 50.4 mW
Drop in the memory BIST            0.96%      0.50%      42.0 against 99.7 mW
================================== ========== ========== ==================================================

Closing run
-----------

Run ``signoff_11`` is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 7639d50 with an
empty build folder, on 15 cores with the flow at 8 threads. It rebuilt synthesis and every stage to
GDS, ran the whole ``signoff run signoff/demmin_rx.toml`` (recording ``runs/signoff.csv``), the drop at
the shift peak and in the memory BIST beside it, and the project's own checks on the final layout and
netlist. The lock check is not applicable in a clone without the lock folder beside it; CI and the
release run compare the lock.

::

  pass  flow  (2951 s)
  pass  floorplan  (8 s)
  pass  constraints  (4 s)
  pass  signoff  (1807 s)
  SIGNOFF PASS demmin_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  pass  drop_shift  (1408 s)
  pass  drop_bist  (1166 s)
  pass  cell_kinds  (1 s)
  pass  clocks  (128 s)
  pass  scan_shift  (22 s)
  pass  four_state  (8 s)
  pass  bist_netlist  (17 s)
  pass  ir_shift  (10 s)
  pass  views  (1233 s)
  pass  correlation  (182 s)
  pass  gating_share  (11 s)

  15 passed, 0 failed

The whole command took 83 minutes (wall), the flow 49 of them, while other runs shared the cores. Its
``runs/signoff.csv`` equals the one committed in 0286e84, and every figure of its report equals that of
``work_10`` but the simulator's run time. Among its checks: ``make check-clocks`` gave core_clk 0.355 ns
slow and 0.118 ns fast, scan_clk0 0.401 ns, and 2.569 ns between the nearest groups; ``make
bist-netlist`` BIST done after 10,316 cycles; ``make ir`` 1.00% at 1.25 times the shift power;
``make correlate`` no row missed, every register row within 12.5 ps; ``make views`` 15 files.

The run before it, ``signoff_10`` on 140526c, gave the same sign-off verdict (``SIGNOFF PASS
demmin_rx: 28 passed``) and 14 of 15 project checks: the correlation had been moved beside the
sign-off, which empties its folder when it starts, and found no extraction to read
(``cannot read build/signoff/demmin_rx/parasitics/slow_1p08V_125C.spef``). Commit 7639d50 runs the
correlation after the sign-off. On the same layout in ``work_10`` it passed, every register row
within 12.5 ps of the sign-off's.

The final GDS of ``work_10``, ``signoff_10`` and ``signoff_11`` has the same SHA-256,
936ccd37...ad737583f, now that it is written without dates.

``signoff run signoff/demmin_rx.toml --release`` on commit 0286e84, in a clone beside the lock folder
with the build of ``signoff_10`` (the same final DEF and GDS as ``signoff_11``), gave:

::

  PASS  lock, design, size, bench, placement, structure, coverage, antenna, grid, macros, equiv,
        parasitics, electrical, slack, corners, crossings, gatesim, rtl, power, mutants, ir, routing,
        exceptions, drc, clocks, sdc, constrained, lvs, goals, record
  figures: ... power_mw=86.43 period_ns=7.757 setup_slack_ns=0.68112 hold_slack_ns=0.10316 ...
  SIGNOFF PASS demmin_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 36 minutes. The goals check holds the power goal (86.43 mW against at most 100), and the record
check compares the figures with ``runs/signoff.csv`` of 0286e84. The rows of ``tb/pending`` are the
project's own, with keys that name no check, and left the release run nothing open.

Extra-rule DRC
--------------

The drc check was run with the kit's extra rules on the 1.1 GDS (SHA-256 936ccd37...ad737583f, the
GDS of ``work_10``, ``signoff_10`` and ``signoff_11``), from a copy of ``signoff/demmin_rx.toml`` with
``extra_rules = true`` in the build folder, as for 1.0 (``drc_full.rst``)::

  signoff run build/full_drc.toml --only drc --out build/signoff_drc_full
  PASS  drc          3 of 3 items passed, 7025 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The deck ran 862 rules and found no marker. Since the GDS no longer carries a date, its SHA-256 is the
one that the closing and release runs read.

Not done, and weaknesses
------------------------

- The power analysis takes the macros' pin probabilities as independent, which raises their figure by
  3.4 mW for held enables (section Power by part). Loading the write and read enables in every cycle
  again would return it, at the cost of 8 flops a bank clocked in every cycle.
- The gate-removed case is built by a script from the final netlist in the build folder rather than
  committed, since the netlist is 12 MB.
- Seven mutants survive the 1.1 RTL (``tb/pending``); the bench is locked in this release, so no test
  was added for them. The mutants check passes (its thresholds are met).
- The duties of the estimate and of the gates come from one workload run of 41 us with ``tready`` high;
  store entries 1 to 3 and the skid register never load in it, so their saving depends on an output
  without backpressure.
