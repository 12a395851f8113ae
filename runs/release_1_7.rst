Release 1.7: functional setup held against the coupling delay estimate
=======================================================================

Release 1.7 changes the layout flow alone: its ECO stage repairs functional setup at the slow corner
against wires whose couplings count twice, the late side of the coupling delay estimate, until the
routed layout holds there. The RTL, constraints, floorplan and the earlier stages are those of release
1.6. The closing run is ``signoff_25``: ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit
``309d0de`` with an empty build folder, started 22:00 UTC. It gave SIGNOFF PASS on ``demmin_rx`` with 28 checks (GDS SHA-256
``7fbaee1e42b97a601d8ab8f01280dd13c5aca748faae0befd23a27520db7aad2``, the same as ``trial_17``'s), and
the glitch analysis and its failing case pass on the layout. The delay estimate and the current check
still fail and stand in ``tb/pending``, so the release is not signed off. The clone stood where no lock
copy lies beside it, so the sign-off's ``lock`` check found nothing to compare and counted as not
applicable; ``signoff_26`` ran the flow and the whole sign-off again on a clean clone of ``d9e20a2``
(the same sources, with the renewed ``runs/signoff.csv``) beside the lock, in 32 minutes: it built the
same GDS and gave SIGNOFF PASS with 30 checks, lock and record among them. The kit's full DRC deck with its extra rules passed on the same GDS in
``signoff_25`` with no marker (862 rules, 5,424 s). The whole command took 1 hour 44 minutes; it ended
25 passed, 2 failed (delay, current).

The estimate's functional setup paths
-------------------------------------

On the 1.6 layout (``signoff_24``) the delay estimate made 37 functional setup paths negative at the
slow corner, worst -1.664 ns into lane 1's ``bist_fail[0]``, against 17 and -1.031 ns on release 1.4.
Each runs through weak gates on long wires that the flow had left since they met timing on plain
wires. On the worst path a ``sg13g2_nand4_1`` drove 106 fF with a 1.9 ns edge (1.60 ns of delay), and
169 fF and 2.46 ns on the estimate's late wires; lane 1's read bank select
``read_bank_q[2][0]`` drove 349 fF from a flop and its fanout buffers 176 fF from strength 1. The
flow never timed such a path on wires whose couplings switch against it, so nothing mended them.

The ECO stage (``flow/eco.tcl``, settings in ``flow/settings.tcl``) now ends with rounds of their own.
Each extracts the routed layout and reads its slow file twice, the second time with each coupling
counted twice (``eco_coupling_factor``), as the scene ``func_slow_coupled``, whose early side is the plain
file. A round stops the stage once that scene's worst setup slack reaches ``eco_coupling_floor`` (0.05
ns) and no pin is over a load or slew limit on the plain wires; else it repairs the limits on the plain
wires, setup to ``eco_coupling_margin`` (0.1 ns) on the coupled scene, and hold, and routes again, at
most four times. The repair there may not use buffers or inverters of strength 8 or 16. The earlier
rounds of the stage are unchanged but for one fault: a scene keeps the parasitics that it was defined
with, and a file read again under the same name did not reach it, so every round after the first had
timed the previous round's extraction, with estimates for the nets that repair had changed. Each
round now gives every scene its new files.

Trials
------

Each ran in a worktree on a copy of a build, not on a clean clone.

============ =============================================== ========= ======== =========== ==================================
Trial        Flow                                            Estimate  Paths    Current     Result
                                                             setup     negative over
                                                             (ns)
============ =============================================== ========= ======== =========== ==================================
``trial_5``  coupled scene from the ECO stage's start        -0.245    215      --          sign-off: electrical failed (330.8
                                                                                            fF against 300); its limit repair
                                                                                            had buffered every net that the
                                                                                            coupled wires took over a limit
                                                                                            (226 buffers), four of them on a
                                                                                            macro's read data, and setup fell
                                                                                            from +0.674 to +0.412 ns
``trial_6``  ``92f1664``: two coupled rounds after the plain +0.296    215      1,154       sign-off passed but record; 975
             rounds, margin 0.3 ns                                                          buffers; 81 signal items over (39
                                                                                            on 1.6), 27 of the 59 driver pins
                                                                                            among them of strength 8 or 16
``trial_7``  as ``trial_6``, margin 0.1 ns                   --        --       --          826 buffers; not analysed
``trial_8``  margin 0.1 ns, no buffering                     --        --       --          stopped at -0.266 ns on the
                                                                                            coupled scene
``trial_9``  repair by few cells at a time, margin 0.1 ns    --        --       --          stopped at -0.277 ns on the
                                                                                            coupled scene
``trial_10`` as ``trial_9``, margin 0.2 ns                   --        --       --          stopped at -0.277 ns on the
                                                                                            coupled scene
``trial_11`` no strength 8 or 16, margin 0.3 ns              -0.685    218      1,151       720 buffers
``trial_12`` no strength 8 or 16, margin 0.1 ns              -0.444    214      1,119       625 buffers
``trial_13`` rounds until the floor holds, no strength 4, 8  -1.547    206      1,122       stopped after one repair at +0.138
             or 16                                                                          ns in the stage, on parasitics
                                                                                            that the fault above had left
                                                                                            stale
``trial_14`` as ``trial_13`` with strength 4                 -0.443    214      1,129       the worst path read +0.211 ns in
                                                                                            the stage and -0.399 ns in a fresh
                                                                                            session on the same files
``trial_15`` each scene given its new files; no strength 4,  --        --       --          did not close: -1.630, -0.267,
             8 or 16                                                                        -2.092, -0.620, -0.617 ns
``trial_16`` ``c41139d``: as ``trial_15`` with strength 4    +0.162    211      1,128       sign-off: electrical failed on
                                                                                            ``dout[110]`` Q, 316.4 fF against
                                                                                            300, loaded by the last repair
``trial_17`` ``309d0de``: limits checked and repaired in     +0.153    201      1,109       sign-off passed but record
             each coupled round too
============ =============================================== ========= ======== =========== ==================================

"Estimate setup" is the worst functional setup slack at the slow corner on the estimate; "paths
negative" counts every mode, corner and check; "current over" is ``make current``'s total. The glitch
analysis left no net over its limit on every trial analysed. ``trial_8`` to ``trial_10`` were stopped
at the ECO stage, since the coupled scene stayed negative in the stage's own report.
``trial_16``'s sign-off was stopped after its electrical check had failed.

``trial_17``'s coupled rounds: the first found 53 ends under the margin, worst -1.630 ns, and closed
them with 623 buffers; the second read +0.162 ns with one pin over its load limit, mended by 2 resized
cells and 1 buffer; the third read +0.153 ns with none over. Its whole sign-off passed every check but
record, whose setup figure (+0.889 ns) was over its tolerance from the 1.6 figure (+0.674 ns).

Runs
----

=============== ========== ========= ========= ======== ========= ============================================
Run             Commit     Setup     Hold      DRC      Area      Result
                           (ns)      (ns)               (mm2)
=============== ========== ========= ========= ======== ========= ============================================
``trial_5``     --         +0.412    +0.076    0        --        electrical failed; record
``trial_6``     92f1664    +0.894    +0.076    0        2.231     passed but record
``trial_17``    309d0de    +0.889    +0.076    0        2.227     passed but record
``signoff_25``  309d0de    +0.889    +0.076    0        2.227     the closing run: SIGNOFF PASS (28)
``signoff_26``  d9e20a2    +0.889    +0.076    0        2.227     flow and whole sign-off, clean clone beside
                                                                  the lock: same GDS, SIGNOFF PASS (30)
=============== ========== ========= ========= ======== ========= ============================================

Setup and hold are the sign-off's. ``trial_5`` ran an uncommitted form of ``92f1664`` that defined the
coupled scene at the start of the ECO stage. The worst setup path of ``signoff_25`` is a macro's read
data into its capture flop (``A_DOUT[3]`` of lane 1 bank 1 into ``dout[67]``, +0.889 ns), and the worst
hold +0.076 ns, ``scan_in[31]`` into a scan input at the fast corner.
The stage's coupled rounds added 624 buffers, besides their hold repair, and resized 16 cells; the
layout holds 73,893 cells (73,212 on 1.6), 5,365 of them hold cells, and draws 84.7 mW (84.6).

Analyses of ``signoff_25``
--------------------------

=============================== ========================== ==========================================
Analysis                        1.6 (``signoff_24``)       1.7 (``signoff_25``)
=============================== ========================== ==========================================
Glitch, nets over (slow, fast)  0, 0 (worst margin +0.082) 0, 0 (worst margin +0.069, a reset net)
Delay estimate, paths negative  243: 37 functional setup   201: 200 functional hold into the macros,
                                (worst -1.664 ns), 202     1 capture hold; no setup path (worst
                                functional hold, 3 capture functional setup +0.153 ns)
                                and 1 shift hold
Current, items over             1,130 (worst 3.834 times): 1,109 (worst 3.830 times): 533 clock
                                535 clock driver pins, 556 driver pins, 534 clock wires and vias,
                                clock wires and vias, 39   42 signal driver pins
                                signal driver pins
Supply current, worst           0.716 of the limit         0.717 of the limit
=============================== ========================== ==========================================

Lines of the run's summary and of the failing checks' logs::

  pass  flow  (813 s)
  pass  signoff  (1523 s)
  SIGNOFF PASS demmin_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  pass  cell_kinds  (0 s)
  pass  glitch  (61 s)
  pass  glitch_fault  (34 s)
  FAIL  delay  (175 s)
        delay: 201 paths negative on the estimate, worst -0.272 ns (func slow
          u_lane0.u_buffer.g_bank[0].u_bank.u_half0.u_macro/A_DIN[45])
  pass  delay_fault  (67 s)
  FAIL  current  (36 s)
        CURRENT FAIL 1109 wires or vias over their limit, worst 3.83 times
          (clknet_2_0_0_u_test_clocks_core_root_1_ driver pin Metal1)
  pass  current_fault  (36 s)

and from the ECO stage's log, the coupled rounds::

  coupled setup, round 1: worst slack -1.630 ns; pins over a limit: 0
  coupled setup, round 2: worst slack 0.162 ns; pins over a limit: 1
  coupled setup, round 3: worst slack 0.153 ns; pins over a limit: 0

Not done
--------

- The delay estimate still fails on 201 hold paths, nearly all into the macros' pins, whose clock
  taps the estimate makes later while it takes the data nets' coupling away. The flow repairs hold
  on plain wires alone; no hold repair against the estimate's early side was tried.
- The current check still fails on 1,109 items, most of them clock driver pins and the first wires
  and vias of clock nets; no wide clock rule, cut array or larger clock driver was tried.
- The coupled rounds time the capture clock on the same coupled wires as the launch clock, where the
  estimate takes the capture clock early; on ``trial_17`` the two agreed on the worst path (+0.153 ns),
  but a path with long clock wires on both sides can read up to about 0.1 ns lower on the estimate.
