First whole sign-off
====================

The first run of every stage to GDS (``make gds``) on the design of commit ``3613cdb``, followed by the
whole ``signoff run signoff/demmin_rx.toml`` in all three modes at the slow, typical and fast corners.
The run took 14.6 minutes. Its verdict was FAIL on five checks::

  FAIL  crossings    5 of 8 items passed
          fail unlisted/capture: 224322 crossings with no [[crossing]] entry: bist_run_q (scan_clk3) to
          u_status_sync.hold[20] (scan_clk1) ...
  ERROR electrical   0 of 1 items passed
          error run: [[timing.macro_pin]] */u_macro/A_DOUT* matches no macro or pad pin (INSTANCE/PIN)
  FAIL  slack        52 of 57 items passed
          fail hold/shift/fast_1p32V_m40C: -0.00595 ns ... 4 of 12445 endpoints miss
          fail removal/capture/slow_1p08V_125C: -0.15375 ns (at least 0), core_rst_n to
          u_core_reset.release_stages[0]$_DFF_PN0_/RESET_B; 2 of 770 endpoints miss
          fail hold/capture/fast_1p32V_m40C: -0.042523 ns ... 5 of 36357 endpoints miss
  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 1.6623 % (at most 1.6), 19.9 mV at hold26129 (1371.56, 355.527)
  ERROR record       runs/signoff.csv has no row for demmin_rx

DRC, LVS, routing, antennas, gate-level simulation of every bench run on the final netlist (the memory
BIST among them), equivalence and the functional timing passed.

Causes and fixes
----------------

Crossings. In capture the four scan clocks are separate clocks of the SDC, so every functional path
between two shift groups counted as a crossing. The tester drives them from one timing generator at one
period, and the SDC times them together, so they are declared related. The handshake entries of the
ring crossing are limited to the functional mode, where their clocks are unrelated.

Electrical. The layout is flat, and the macros' instance names carry dots, not a hierarchy separator.
The macro pin pattern is now ``*u_macro/A_DOUT*``.

Slack. The flow repaired hold in the functional mode alone. The shift misses are chain paths between
flops of one group, and the capture ones are the reset's removal from the tester pin and the status
handshake. A scripted ECO stage (``flow/eco.tcl``, ``make eco``) now times all three modes at both
corners in one session on the extracted routes, repairs slew and hold with a margin of 0.05 ns, and
routes the changes incrementally before the final stage.

Drop. The sign-off's power on the workload run was 121.6 mW, against the 80 mW that the plan estimated,
and VSS dropped 1.66% at that power. Most of the drop lay along the strap under each tap (``ir.rst``).
The strap under each tap is widened to 20 um wherever it is clear of the macro stacks and of the notch.

=============================  ==================  ==================
Figure                         First run           Widened taps, ECO
=============================  ==================  ==================
Setup, func, slow              +0.189 ns           +0.617 ns
Hold, worst of every mode      -0.154 ns           +0.071 ns
Drop at the workload's power   1.66% (VSS)         1.23%
Power, workload                121.6 mW            122.4 mW
Placed cells                   86,634              88,083
Crossings                      225,367             880
=============================  ==================  ==================

The second run then failed only electrical (two pins of one net at 2.514 ns slew against 2.507 at the
slow corner) and routing (one Metal5 spacing marker at 698.6, 1575.5 um), and the router's own check
showed supply straps of the widened taps against the notch and a pin without its metal. Slew repair was
added to the ECO, and the widened straps now stop at the notch and stay narrow where a piece would be
shorter than a pin.

Not fixed here: the spread of ``core_clk`` over its flops is 0.82 ns at the slow corner on the final
wires (``make check-clocks``), over the 0.6 ns limit. The late flops are lane 1's bank channel registers,
behind a trunk net that the tree builder saw as 0.2 pF and that routed at 0.74 pF around the stack.

Later runs
----------

The third run failed only electrical: the address pins of one lane 0 bank, driven from the next bank's
channel over the stack, read 1.15 ns of slew at the slow corner, where the flow's own extraction read
0.41 ns. A slew margin alone did not mend it (fourth run, 1.12 ns). The ECO stage now buffers each
macro input whose driver lies outside its bank's channel (25 nets), and the fifth run, on the layout
of commit 37fa304, gave::

  SIGNOFF PASS demmin_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.83 ns (func, slow), hold +0.067 ns (worst of every mode and corner), 121.7 mW and a drop
of 1.23% on the workload. On the same layout the project's own checks gave: scan shift through all 32
chains and the four-state check on the final netlist pass, the drop at 1.25 times the shift peak is
1.06%, the shift groups spread at most 0.589 ns and stand at least 2.43 ns apart, and ``core_clk``
spreads 0.617 ns over its flops at the slow corner, over the 0.6 ns limit (``signoff/pending``).
