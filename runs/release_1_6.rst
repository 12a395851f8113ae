Release 1.6: status before the first snapshot, and quiet nets spaced
=====================================================================

Release 1.6 mends one fault of the status crossing and lays the block out again with the main flow,
whose route stage now spaces the nets that must stay quiet. The closing run is ``signoff_24``:
``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit ``28bfb4a`` with an empty build folder,
started 15:59 UTC. It gave SIGNOFF PASS on ``demmin_rx`` with 29 checks (GDS SHA-256
``3808f790e86467ac5280b5981be93884493939fefcdc7f67e797e0fa7344dca9``), and the glitch analysis and its
failing case pass on the layout. The delay estimate and the current check still fail and stand in
``tb/pending``, so the release is not signed off. The kit's full DRC deck with its extra rules passed
on the same GDS in that run with no marker (862 rules, 6,393 s). The whole command took 1 hour 58
minutes; it ended 25 passed, 2 failed (delay, current).

Status before the first snapshot
--------------------------------

From power-up, with the ring reset released first and the core held in reset for 20 to 200 more ring
cycles, STATUS and the counters read the power-up values of the snapshot register ``hold`` in
``status_sync``. Since release 1.5 ``acknowledge`` has no reset and ``hold`` does not load while the core
is in reset, so the ring side's requests after its reset were acknowledged and ``ring_status`` took a
word that the core had never loaded. Release 1.4, whose acknowledge was reset, read 0 there.

The core side now returns ``snapshot_taken`` with each acknowledge, loaded with the core's reset state
in the cycle that loads ``hold``, and the ring side keeps ``snapshot_seen``, cleared by the ring reset and
set by the first acknowledge that carried a snapshot (commit ``615ab30``, names in ``b2e8492``). Until
then the copy loads zero; after it a core reset keeps the last snapshot as before. The configuration
word is loaded in the ring edge that raises its request, so no other held word can cross unloaded. The
new flag joins the qualified crossing of the status word in the sign-off's configuration.

The bench test ``core_held_after_power_up`` (commit ``c1a6b07``) reads STATUS, BIST_FAIL_LO,
BIST_FAIL_HI and the counters 0x08 to 0x11 back to back from the first frame after the ring release,
and requires 0 until the core pin rises. It leads the sixth bench run, which starts from random flop
values with a fixed seed.

============================== ============================== ===============================================
Input                          RTL before the mend            After
============================== ============================== ===============================================
seeds 1 to 12, random start    12 of 12 fail, 9 to 39 errors  12 of 12 pass
                               ("register 03 reads 06 after
                               ring edge 8", "register 08
                               reads 97 after ring edge 20")
seeds 13 to 60, hold times 20  78 of 78 fail                  78 of 78 pass
to 23 and 200 cycles
all-ones start                 fails, 14 errors               passes
all-zero start                 passes                         passes
sign-off bench, sixth run      fails, "register 03 reads 14   passes
                               after ring edge 8"
ring unit case, seeds 1 to 12  fails, 32 or 33 errors         passes
============================== ============================== ===============================================

``make bench-seeds`` passed 144 of 144 runs on the mended RTL. BIST_FAIL reads cannot show the fault,
since the run bit is 0 after a ring reset in both RTLs.

Quiet nets
----------

The 1.5 layout had 39 nets over their glitch limit at the fast corner: 33 of the ``scan_en`` tree, two
of ``scan_mode``, three of the macros' BIST select and the clock leaf
``clknet_leaf_0_clock_tap_lane0_bank2_1120667``. The test nets were driven by strength 1 and 2 buffers
(2.1 kohm holding resistance at the fast corner) and coupled by 40 to 50% of their capacitance to the
banks' data and address nets. Before global routing the route stage (``flow/rules.tcl``) now:

* raises the buffers and inverters that drive the ``scan_en``, ``scan_mode`` and BIST select trees to
  strength 4 (2,337 cells, dont_touch after), delay cells excepted;
* gives those nets and every clock net without the tree builder's rule the rule ``quiet_spacing``, twice
  the spacing on Metal2 to Metal5 (5,736 nets);
* bounds the test control routes to 1.3 times their pins' span plus 40 um, as the clock nets.

``trial_3`` had the first two. One net stayed over, ``net123813`` of ``scan_en`` at 0.320 of the supply:
its pins span 197 um, but the route went round a macro stack for 1,166 um (1.68 kohm of wire), and 42 test
nets ran longer than the bound. ``trial_4`` added the bound and left no net over. The global router
dropped the rule on 622 nets to relieve congestion (GRT-0273); the final DEF still marks them.

Runs
----

=============== ========== ========= ========= ======== ========= ============================================
Run             Commit     Setup     Hold      DRC      Area      Result
                           (ns)      (ns)               (mm2)
=============== ========== ========= ========= ======== ========= ============================================
``trial_3``     b2e8492    +0.980    +0.105    --       --        flow to GDS with the drivers and the rule;
                and rules                                         glitch 1 net over, delay 289 paths negative
``trial_4``     a8f9712    +0.675    +0.113    --       2.221     the bound added; glitch none over, delay
                                                                  243 paths negative (flow timing)
``signoff_23``  a8f9712    +0.674    +0.076    0        2.221     clean clone: SIGNOFF PASS (29); cell kinds
                                                                  failed on the remap cells, mended in
                                                                  ``38fcf8a``; stopped before the full DRC
``signoff_24``  28bfb4a    +0.674    +0.076    0        2.221     the closing run: SIGNOFF PASS (29)
=============== ========== ========= ========= ======== ========= ============================================

``trial_3`` and ``trial_4`` ran in the main checkout, with the flow's own timing at the final stage.
``trial_3`` ran on ``b2e8492`` with a first ``rules.tcl`` that was not committed; ``a8f9712`` holds it
with the bound added.
``signoff_23`` and ``signoff_24`` built the same GDS as ``trial_4``, byte for byte. The worst setup
path is lane 1's BIST expect register into ``bist_fail`` (+0.674 ns), and the worst hold +0.076 ns, a
scan input at the fast corner. Capture's worst setup path, ``scan_en`` into a flop's scan enable at
the slow corner, went from +9.9 ns on 1.5 to +15.4 ns with the stronger test control drivers.

Analyses of ``signoff_24``
--------------------------

=============================== ========================== ==========================================
Analysis                        1.5 (``signoff_22``)       1.6 (``signoff_24``)
=============================== ========================== ==========================================
Glitch, nets over (slow, fast)  22, 39                     0, 0 (worst margin +0.082, a crossing net)
Clock nets over                 1                          0
Delay estimate, paths negative  426                        243: 202 functional hold into the macros,
                                                           37 functional setup (worst -1.664 ns), 3
                                                           capture and 1 shift hold
Current, items over             1,151 (worst 3.79 times)   1,130 (worst 3.83 times): 535 clock driver
                                                           pins, 556 clock wires and vias, 39 signal
                                                           driver pins
Supply current, worst           0.712 of the limit         0.716 of the limit
=============================== ========================== ==========================================

Lines of the run's summary and of the failing checks' logs::

  pass  flow  (652 s)
  pass  signoff  (1973 s)
  SIGNOFF PASS demmin_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  pass  cell_kinds  (1 s)
  pass  glitch  (94 s)
  pass  glitch_fault  (47 s)
  FAIL  delay  (208 s)
        delay: 243 paths negative on the estimate, worst -1.664 ns (func slow
          u_lane1.u_buffer.g_bank[0].u_bank.bist_fail[0]$_DFF_PP0_/D)
  pass  delay_fault  (79 s)
  FAIL  current  (43 s)
        CURRENT FAIL 1130 wires or vias over their limit, worst 3.83 times
          (clknet_2_0_0_u_test_clocks_core_root_1_ driver pin Metal1)
  pass  current_fault  (44 s)

and from ``build/analysis/glitch/glitch.rpt``::

  victims: clock 3495, reset 133, test 2363, crossing 448
  over the limit at slow: 0 nets (clock 0, reset 0, test 0, crossing 0)
  over the limit at fast: 0 nets (clock 0, reset 0, test 0, crossing 0)

Not done
--------

- The delay estimate's 37 setup paths at slow (25 on 1.5) and the current check's clock wires and vias
  (556 against 464) and signal driver pins (39 against 21) rose; their totals fell. The worst current
  item rose from 3.79 to 3.83 times. No wide clock rule, cut array or larger clock driver was tried.
- The sign-off's routing check holds nets with a rule to the LEF's spacing only, so the spacing of
  ``quiet_spacing`` rests on the router, and on 622 nets the global router set it aside.
- A core reset in traffic followed by a ring reset released while the core is still held now reads 0
  rather than the last snapshot, as the specification's Resets table states; no test drives that order.
