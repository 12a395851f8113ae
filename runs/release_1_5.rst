Release 1.5: functional mends in a new layout
==============================================

Release 1.5 mends five functional faults that simulation of releases 1.2 to 1.4 showed in the lane
queue, the aligner and the two status crossings, and lays the design out again with the main flow. The
sources first took release 1.3's function from ``eco/*.patch`` (commit ``520709d``), so that rtl/, tb/,
the model and the unit benches carry the pairing window of 86 cycles. The mends reach every lane unit
and both crossings, which an ECO on the routed 1.4 database would have had to patch by hand in
thousands of cells, so the block is routed again from synthesis. The 1.3 ECO's spare clusters and the
1.4 ECO's non-default rules named the cells and nets of those layouts and are not in the new one; their
stages stay in ``eco/`` and run at commit ``85751fc``.

The closing run is ``signoff_22``: ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit
``ae623b6`` beside the lock folder, with an empty build folder, started 11:41 UTC. The flow took 8
minutes, the sign-off 34 and the whole command 1 hour 58 minutes, most of it the kit's extra DRC rules
on one core. It gave SIGNOFF PASS on ``demmin_rx`` with 29 checks (GDS SHA-256
``a697c4d4651014194c3d29a263230d7a0ac916ecdc9b05d569faa1ac8d3f1b32``), and the full DRC deck with the
extra rules passed on that GDS with no marker. Three of the project's analyses fail on the layout and
stand in ``tb/pending``, so the release is not signed off.

Faults and mends
----------------

=== ========================================== ========================================== ====================================
No. Fault, as the bench first showed it        Cause                                      Mend
=== ========================================== ========================================== ====================================
1   A stop of ``m_axis_tready`` that drops     The queue held a run of dropped            The run count wraps modulo 256 with
    more than 255 pairs: DROPPED short, then   superframes as a saturating 8-bit count,   a flag that keeps a wrapped run from
    the lanes read one superframe apart        and the lanes' counts saturated at         reading as empty. Once paired, the
                                               different superframes                      lane that ends a superframe second
                                                                                          copies the first lane's keep or drop
                                                                                          decision, so both queues hold the
                                                                                          same runs
2   A marker pair in slot 0 after a one-lane   The readout marks block 0 after a bad      A superframe whose block 0 will be
    uncorrectable superframe: a marker alarm,  superframe bad and reports no marker from  marked bad counts as bad for the
    a cut and two clean pairs lost             it, while the aligner compared markers     aligner, whose pair is then not
                                               whenever neither superframe was            compared
                                               uncorrectable
3   Failed marker pairings: a pair dropped     A waiting lane read nothing more for up    The wait gives up once the other
    with ``m_axis_tready`` high, or the lanes  to two superframe times, and a lone skip   lane has read a superframe that ends
    paired one superframe apart                of a dropped head while the lane was       too late to pair; a lone skip waits
                                               reading moved one lane ahead               until the readout is idle
4   A core reset during a status snapshot:     The reset cleared ``acknowledge`` while    ``acknowledge`` has no reset, and
    PACKETS and STATUS read 0 for the whole    ``request`` was high, which opened the     ``hold`` does not load while the
    reset                                      hold gate again                            core is in reset
5   A finished BIST read done again after a    The core's copy of run stays 1 until the   The ring side shows done, fail and
    ring reset                                 default configuration has crossed, and     the fail map as 0 until the
                                               the first snapshot after the reset         transfer that carried run = 1 has
                                               brought the stale results back             ended (``run_taken``)
=== ========================================== ========================================== ====================================

The first mend of faults 1 and 3 paired kept heads by their arrival times within 52 cycles of the
last started pair. A design review of it found two faults that legal inputs trigger
(``doc/design_review.rst``, rows L1 and L2): a short stop followed by a long one put the lanes 39
superframes apart, and a valid gap of 60 cycles on the earlier lane while paired put them one
superframe apart. Both pass on the RTL before the mends. The shared keep-or-drop decision replaced the
arrival times, and a second review of it ran about 1,600 probe runs (sign changes of the skew during
an overflow, ties, random gaps, lane disables, loss of lock and pairing inside a stop) without finding
a fault. Neither review covered a BIST or a reset inside a stop.

Tests
-----

Each new test failed on the RTL before its mend and passes on ``ae623b6``. The sign-off allows twelve
bench runs, all in use, so the new top-level tests are chained after existing tests in one run
(*Specification*, Verification).

================================ ================================================ ============
Test                             Failure on the RTL before the mend               Fault
================================ ================================================ ============
``long_stop_late_lane1``,        "counter 0e went from 0 to 3, expected a step of 1
``long_stop_late_lane0``         271"; 130 orphan beats
``slot_zero_marker``             a cut packet, two pairs lost, "counter 0f went   2
                                 from 0 to 2"
``bad_markers_three``,           DROPPED reads 01; a later pairing and the        3
``bad_markers_four``,            packets of pair 13 lost; beats that match no
``late_pairing``                 packet
``core_reset_snapshot``          "PACKETS reads 0 19 ring cycles in, expected     4
                                 26", "STATUS reads 00"
``bist_ring_reset``              "first STATUS after the release 20, expected 00  5
                                 or 08"
``two_stops_late_lane1``,        "counter 0e went from 0 to 30, expected a step   review L1
``two_stops_late_lane0``,        of 0"; 46 cut packets
``random_ready_stop``
``early_lane_gap``,              "counter 0f went from 0 to 1"; data mismatches   review L2
``early_lane_gaps_stop``
``unpaired_drops``,              kill mutants 4, 99 and 108 of the first mend's   mutants
``drop_runs_late_lane1``,        RTL, which the bench let through
``drop_runs_late_lane0``
================================ ================================================ ============

The unit benches gained the aligner cases ``slot0``, ``waits``, ``gap``, ``solo``, ``long``, ``lone``
and ``move``, a queue bench, a lane check of the bad report, and the ring cases ``core_reset_status``
and ``bist_ring_reset``; the reference model does not compare the markers of a pair after a one-lane
discontinuity, with a case that gives one marker alarm on the model before the change. The bench's
ring monitor now holds ``ring_out_data`` steady while ``ring_out_valid`` is low, which the interface
states and mutant 91 broke.

Two faults of the bench itself showed once the runs were chained: the sign-off's build gave 0 for a
random reset length written inside an assignment pattern, which held ``ring_rst_n`` low, and
``core_reset_snapshot``'s watchdog counted from the start of the run. Both were mended in the bench.

The sign-off's mutants check on ``ae623b6`` catches 27 of 30 and 19 of 20 control mutants. The four
survivors (9, 10, 29 and 103) each change only what a defective macro or an unreachable state would
show, and stand in ``tb/pending`` with the argument.

Runs
----

======================= ========== ========= ========= ======== ========= =====================================
Run                     Commit     Setup     Hold      DRC      Area      Result
                                   (ns)      (ns)               (mm2)
======================= ========== ========= ========= ======== ========= =====================================
``trial_1``             520709d    +0.875    +0.104    0        2.190     the 1.3 sources laid out by the main
                                                                          flow: every sign-off check passed
                                                                          but record
``trial_2``             16fbbbf    +0.346    +0.109    0        2.191     the first lane mends: every layout
                                                                          check passed; design failed on 14
                                                                          bench runs (at most 12), and bench,
                                                                          coverage, mutants and gatesim on a
                                                                          fault of the bench
``rehearsal``           838909a    +0.346    +0.109    0        2.191     the new ``make signoff`` on trial_2's
                                                                          sources: every check but record, the
                                                                          glitch fault case, and the three
                                                                          analyses
``signoff_22``          ae623b6    +0.894    +0.089    0        2.199     the closing run: SIGNOFF PASS (29)
======================= ========== ========= ========= ======== ========= =====================================

The worst setup path of ``trial_2`` ran from lane 1's BIST expect register into ``bist_fail`` (+0.346
ns). In ``signoff_22`` it is a macro's read data into its capture register (+0.894 ns), and the
worst hold is +0.089 ns in shift and capture at the fast corner. The runs are whole sign-offs on the
GDS of ``make gds``. ``trial_1`` ran in a clone without the lock folder beside it, so its lock check
had nothing to compare.

Project checks of ``signoff_22``
--------------------------------

Every project check passed except the glitch, delay and current analyses and the glitch failing case.
Lines of the run's summary and of the failing checks' logs::

  pass  flow  (467 s)
  pass  signoff  (2053 s)
  SIGNOFF PASS demmin_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  FAIL  glitch  (83 s)
        slow: 22 victims over their limit
        fast: 39 victims over their limit
        worst: net114516 (test, fast, quiet high) peak 0.400 against limit 0.250 of the supply at
          u_lane0.u_buffer.g_bank[0].u_bank.u_capture_gate.u_cell/SCE
  FAIL  glitch_fault  (31 s)
        reset_tree_60110323 has no coupling to u_status_sync.request
  FAIL  delay  (203 s)
        delay: 426 paths negative on the estimate, worst -1.306 ns (func slow
          u_lane1.u_buffer.g_bank[3].u_bank.bist_fail[0]$_DFF_PP0_/D)
  FAIL  current  (42 s)
        CURRENT FAIL 1151 wires or vias over their limit, worst 3.79 times
          (clknet_3_1__f_u_test_clocks_core_root_0_ driver pin Metal1)

The other 22 checks besides the sign-off passed, among them the full DRC deck with the extra rules
(6,607 s, 862 rules, no marker; ``drc_full.rst``), the shift-peak and BIST power runs, the scan shift,
four-state and BIST netlist simulations, the views, the glitch limits, the threshold, and the failing
cases of the delay, current, threshold and glitch limits. The run ended with "23 passed, 4 failed:
glitch glitch_fault delay current".

The glitch failing case raises the coupling between the reset net nearest its limit and its largest
aggressor. On this layout that aggressor couples through its pins, which the case's script did not
match, so it stopped before the glitch script ran. Commit ``60b3fe5`` matches the coupling in either
net's section and at either net's pins; on ``signoff_22``'s layout the raised net
(``reset_tree_60110323``, coupling raised 74.8 times) then peaks at 0.471 of the supply at fast against
0.25, and the case fails as it must. That rerun is on the same layout with the script of the later
commit, not a clean run.

=========================== ============ ============ ============ ===================================
Analysis                    1.3          1.4          1.5          Where it stands
                            (signoff_16) (signoff_20) (signoff_22)
=========================== ============ ============ ============ ===================================
Glitch, nets over           51           2            39           ``tb/pending`` row ``glitch``
Delay estimate, negative    311          497          426          ``tb/pending`` row ``delay``
Current, items over         3,440        2,007        1,151        ``tb/pending`` row ``current``
=========================== ============ ============ ============ ===================================

The glitch victims over their limit are 38 test controls held constant in the functional mode (33
``scan_en`` nets, two ``scan_mode``, three of the macros' BIST select) and one clock leaf,
``clknet_leaf_0_clock_tap_lane0_bank2_1120667``, at 0.289 of the supply at fast. Of the delay
estimate's negative paths, 374 are functional hold paths into the macros' pins, 4 other functional
hold paths, 25 functional setup paths at the slow corner, 20 capture and 3 shift hold paths. Of the current items, 666 are clock
driver pins, 464 wires and vias of clock leaves and 21 signal driver pins; the supply stays within 0.72
of its limit (0.712 at a TopVia1 in the functional workload; this record and the README first gave 0.41,
the BIST workload's figure). No rule, hold cell or wider wire was added for them in this release.

Not done
--------

- The 1.3 spare clusters and the 1.4 non-default rules were not carried into the new layout.
- The glitch, delay and current items were not mended.
