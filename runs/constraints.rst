Constraints by mode
===================

The three modes were held to the specification's limits by the sign-off command's early run on a
placed stand-in with the real ports and macros, before the RTL was complete. Two forms failed there
and were changed.

Shift-mode cuts. The shift SDC first cut the scan flops' D checks and the clock gates' enable checks
with ``set_false_path -to``. That leaves the paths between the staggered scan clocks with no bound, and
the run failed::

  fail crossings/shift: scan_clk0 to scan_clk1: no bound on the paths to m_axis_tdata[111]$_DFFE_PP_/D ...

The cuts became ``set_max_delay -ignore_clock_latency 40.0`` (one scan period) with
``set_false_path -hold`` on the same pins. The 3 to 9 ns windows of the stagger are gone as before,
and every path between groups keeps a bound.

Scan pins in the functional mode. With no delay on ``scan_in`` and ``scan_out`` the run failed on
16 inputs and 16 outputs without a delay; with a delay it would fail on a port that no
``[[timing.port]]`` entry gives a budget in that mode. ``scan_in`` is now tied low by case analysis, as
the chip ties it in functional use, and ``scan_out``, which ``scan_mode`` holds low, gets a zero delay
against ``core_clk``; a constant port is not held to a budget.

Other choices, which passed as written:

- Both resets have only ``set_max_delay -ignore_clock_latency 7.757`` and ``set_false_path -hold``
  in the functional mode, and the tester holds them released in shift. In capture they are timed as
  tester pins, so no mode holds them at one value throughout.
- The macros are not clocked in the test modes, as the plan intends; their clock pins are timed in
  the functional mode, which is enough.
- In shift a reset timed as a tester pin against ``scan_clk0`` reached group 1's flops 3 ns later, a
  miss of 16 ns, which is why the resets are held in that mode.

The early run then passed every item of ``sdc``, ``constrained`` and ``exceptions`` in all three modes,
first on the stand-in and then on the complete RTL placed on the derived outline with 32 chains
(89,977 timed endpoints, 17 exceptions). ``make check-constraints`` finds no constraint that matches
nothing and no endpoint or register that every mode leaves untimed. The early run notes that the
bounds inside one clock at the shift-mode cuts need the project's own proof, which the scan shift
simulation is to give.
