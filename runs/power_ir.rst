Power and static drop at each peak
==================================

Each rail is fed at its five TopMetal1 taps as placed, and the drop is held to 2% at 1.25 times the
power of each peak. The sign-off's ``ir`` check scales nothing, so its limit is 1.6% at the measured
power. All figures below are on the final layout of commit 427a8e3, and come from the sign-off's own
``power`` and ``ir`` checks at the typical corner (1.2 V) with extracted parasitics, unless the table
says otherwise.

Peaks and runs
--------------

=================  ===========================================  ====================================
Peak               Bench run and mode                           Sign-off run
=================  ===========================================  ====================================
Functional         ``test=workload``, func (5,305 cycles)       whole run on commit 427a8e3
Shift              ``+test=shift_peak``, shift (1,200 periods)  ``build/signoff_shift``, commit 1186178
Memory BIST        ``test=bist``, func (15,288 cycles)          ``build/signoff_bist``, commit 1186178
=================  ===========================================  ====================================

The shift and BIST runs were::

  signoff run signoff/demmin_rx.toml --only power,ir -D workload=+test=shift_peak -D power_mode=shift --out build/signoff_shift
  signoff run signoff/demmin_rx.toml --only power,ir -D workload=test=bist --out build/signoff_bist

``shift_peak`` drives random data into all 32 chains with the four scan clocks at 40 ns, their rising
edges 3 ns apart, with ``scan_mode`` and ``scan_en`` high, and checks that every chain passes its data
on unchanged. The run on the final netlist reported ``longest chain 389 periods``. The BIST run starts
the March test from the ring in mid-traffic and reported ``BIST done after 10318 cycles``. Its macro
bus selects one bank of each lane at a time (both macros of that bank), so four of the sixteen
macros are active in each cycle of the test.

Drop per rail
-------------

==============  ========  ====================  ====================  ==========================
Peak            Power     VDD, at 1.25 times    VSS, at 1.25 times    Limit at the peak (1.25x)
==============  ========  ====================  ====================  ==========================
Functional      121.7 mW  1.186% (1.482%)       1.231% (1.538%)       1.6% (2%)
Shift           51.0 mW   0.439% (0.548%)       0.453% (0.566%)       1.6% (2%)
Memory BIST     99.8 mW   0.978% (1.222%)       0.979% (1.223%)       1.6% (2%)
==============  ========  ====================  ====================  ==========================

In millivolts the worst drops at the peak (and at 1.25 times) are 14.2 (17.8) and 14.8 (18.5) in the
functional run, 5.3 (6.6) and 5.4 (6.8) in shift, and 11.7 (14.7) on both rails in the BIST run.

Worst instances
---------------

=================  ====  ====================================================  ======================
Peak               Rail  Instance                                              Place (um)
=================  ====  ====================================================  ======================
Functional         VDD   ``clkbuf_9_5__f_u_test_clocks_core_root_0_``          (495.3, 1160.0)
Functional         VSS   ``_087122_``                                          (504.5, 1156.4)
Shift              VDD   ``_076672_``                                          (560.2, 1304.5)
Shift              VSS   ``_090613_``                                          (1435.7, 294.7)
Memory BIST        VDD   ``_076672_``                                          (560.2, 1304.5)
Memory BIST        VSS   ``_087150_``                                          (507.3, 1156.4)
=================  ====  ====================================================  ======================

The notch holds the lower left quarter of the 2,720 x 2,040 um box, and the taps lie on the top and
right edges. Most worst points lie in the left arm 140 to 280 um above the notch, the farthest logic
from every tap. In shift the worst VSS point lies in the lower arm, beside the notch's right edge.

Power by group
--------------

==============  ==========  ===========  =============  =========  ===========
Peak            Clock       Sequential   Combinational  Macro      Total
==============  ==========  ===========  =============  =========  ===========
Functional      29.2 mW     58.6 mW      28.2 mW        5.6 mW     121.7 mW
Shift           7.9 mW      25.4 mW      14.0 mW        3.7 mW     51.0 mW
Memory BIST     28.5 mW     47.6 mW      9.4 mW         14.3 mW    99.8 mW
==============  ==========  ===========  =============  =========  ===========

The four groups add up to the total. The BIST's macro power is 2.6 times the workload's, but the
lanes are muted while it runs, so its total stays below the functional peak that the grid is sized
for.

Project's own shift check
-------------------------

``make ir`` (flow/ir.tcl) on the same layout, at the slow corner (1.08 V) with the activity set on the
scan flops rather than simulated, gave 45.4 mW and::

  ir shift VDD: worst drop 9.1 mV (0.85%), at 1.25 times power 1.06%, limit 2.00%, pass
  ir shift VSS: worst drop 9.1 mV (0.85%), at 1.25 times power 1.06%, limit 2.00%, pass

It stays in the release checks as a second figure for the shift peak at the slow corner.

Caveats and what was not checked
--------------------------------

The sign-off averages power over the whole run. The BIST figure therefore mixes 10,318 cycles of the
test with the traffic before and after it, and the functional figure includes the lanes' lock and the
drain. The shift run starts from a reset, so a flop at place p of its chain sees random data only
after p periods: the scan flops' outputs toggled 0.42 times a period on average in the run's
activity, against 0.5 once the chains are full, and the shift figure is low by up to that share.
Even with its whole power raised by a fifth, the shift drop at 1.25 times stays under 0.7%.

The sign-off compared the workload's period only at the clocks that the design description lists
(``core_clk`` and ``ring_clk``), and noted that no period was compared at the scan clocks. The shift
run's activity shows each scan clock at 4.99e7 transitions a second, which is 40 ns.

Current density was not judged. The macro power rests on the kit's SRAM Liberty. The dynamic drop of
the staggered shift edges was not analysed.
