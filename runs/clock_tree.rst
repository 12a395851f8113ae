Clock tree across the modes
===========================

The placed design of ``placement.rst`` with its four core roots moved to the notch's inner corner,
beside the ``core_clk`` pin. Spreads are the clock arrival at the flops, midway between early and
late, with placement parasitics.

Functional tree alone
---------------------

Built with the functional constraints, the tree met the core clock easily (0.14 ns over 12,284
flops) but left every shift group 1.4 to 1.6 ns wide. In shift a group holds a core root and a ring
root, whose branches the builder had balanced as two unrelated clocks, and the scan clocks' wires
from the right edge to the core roots were not built at all::

  shift scan_clk0 flops 3111 min 2.413279 max 3.960734 skew 1.5474549999999998
        (u_status_sync.ring_status[74]$_DFFE_PP0P_/CLK .. u_splice.u_queue.head_entry[79]$_DFFE_PP_/CLK)

The tree is now built with the clocks of every mode at once: ``scan_mode`` is left free, so each root
passes its scan clock too, and the four scan clocks are declared with their stagger. The builder
then buffers each scan clock's trunk and delays the ring branch of each group to meet the core
branch.

Trunks after repair
-------------------

In the functional mode the scan clocks' trunks are plain nets, and the repair after the tree sized
their buffers down. The groups widened again to 0.84 to 0.88 ns at the slow corner (0.30 to 0.34 at
the fast one). The 55 cells of the trunks are now kept with ``dont_touch``.

=============================  ===============  ===============  ===============
Spread at the slow corner      Functional tree  Every mode,      Every mode,
                                                trunks repaired  trunks kept
=============================  ===============  ===============  ===============
``core_clk``, flops            0.14 ns          0.13 ns          0.13 ns
Widest shift group             1.59 ns          0.88 ns          0.13 ns
Nearest shift edges            --               2.08 ns          2.76 ns
=============================  ===============  ===============  ===============

The macros' clock pins come 0.3 to 0.45 ns ahead of the flops, which the builder chose for hold into
the macro inputs within its skew bound of 0.5 ns. Setup then met by 1.18 ns and hold by 0.16 ns
(slow) and 0.10 ns (fast) after repair, with 2,806 hold buffers, most of them at the macros'
``A_DIN`` pins.

Not checked here: the spread on routed wires, which ``global_route.rst`` and ``routed.rst`` take up.
