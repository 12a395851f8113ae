Static drop on the supply grid
==============================

The grid was built as the supply grid record describes: Metal1 rails, Metal4 straps under the
TopMetal1 ones, Metal5 straps 2.0 um wide at 40.32 um and TopMetal1 straps 3.2 um wide at 50.16 um.
Each rail is fed at five TopMetal1 taps, three on the top edge and two on the right.

The first whole sign-off run (``first_signoff.rst``) measured 121.6 mW on the testbench's sustained
workload, against the plan's estimate of about 80 mW, and failed the drop::

  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 1.6623 % (at most 1.6), 19.9 mV at hold26129 (1371.56, 355.527)

Cause
-----

The project's own estimate with analyze_power_grid, on the database after the clock tree with
placement parasitics and the workload's activity, put most of the drop along the straps under the
taps. Each tap feeds one 3.2 um TopMetal1 strap that takes about a fifth of the rail's current and
loses 8 to 11 mV in its first 200 um. The current then spreads sideways only on Metal5, which is
horizontal and about six times more resistive per square than TopMetal1 at these widths. Doubling
the Metal4 straps moved the estimate by 0.05%. The estimate reads about twice the sign-off's drop for
the same grid (2.53% on VSS at 81 mW against 1.66% at 122 mW), so only its differences between grids
were used.

Fix
---

The strap under each tap is widened to 20 um wherever it is clear of the macro stacks and of the
notch, and its supply pin with it. Over the stacks the strap keeps its width, so the routing over the
macros, where TopMetal1 is the only upright layer, loses no track. The tap at a quarter of the right
edge and the one at a sixth of the top edge lie over a stack and gain only outside it.

Widening the Metal5 straps clear of the stacks to 10 um as well cut the estimate further (1.32% on VSS
against about 1.8% for the taps alone) but takes half of Metal5's tracks in the logic bands, and it
was not adopted, since the taps alone bring the sign-off figure under the limit.

=================================  ===============  ===============  ===========================
Figure                             Plan's grid      Widened taps     Source
=================================  ===============  ===============  ===========================
Workload power                     121.6 mW         122.4 mW         sign-off, ``power``
Drop at the workload's power       1.66% (VSS)      1.23%            sign-off, ``ir``
Same at 1.25 times power           2.08%            1.54%            scaled
=================================  ===============  ===============  ===========================

Shift peak
----------

The sign-off judges the functional workload alone. ``make ir`` runs ``flow/ir.tcl`` on the final
database with the slow corner's extracted parasitics: every scan flop output, scan data pin and scan
input toggles half the shift cycles of the 40 ns scan clocks with ``scan_en`` and ``scan_mode`` high,
the drop is computed from the five TopMetal1 taps a rail as placed, scaled to 1.25 times power and held
to 2%. On the placed design it read 1.20% and 1.29% (VDD, VSS) with the plan's grid. The figure on
the final layout is in the README's table.

The check was seen to fail on the placed design with a limit of 0.1% (``IR_LIMIT_PCT=0.1``) and with
one tap a rail (``IR_TAPS_DIR`` holding one source for each net, 2.19% and 2.45%). Without an
activity file its functional and memory test modes stop with an error.

Not checked
-----------

The memory test workload's drop was not measured, since nothing yet writes the activity file that
``ir-bist`` reads. Current density was not checked. In shift mode the clock tree buffers take the
activity that propagates through the clock root multiplexers, about half that of the scan clocks,
which leaves out about 1 mW.
