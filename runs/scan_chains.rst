Scan chain count
================

The RTL declares 16 chains (``SCAN_CHAINS`` in ``demmin_pkg``), fitted to about 6,000 flops. The first
synthesis has 12,445 flops, so 16 chains are 777 and 778 flops long, nearly twice the 400 that the
requirements allow, and the floorplan check fails::

  FAIL  scan chains: 16 for 12445 flops (want 32, a multiple of four)
  FAIL  chain lengths 777 to 778: at most 400, within 5%

The plan's rule of 16 chains up to 6,400 flops and 20 above does not reach this count: 20 chains of
400 hold 8,000 flops. The smallest multiple of four that holds 12,445 flops at 400 a chain is 32.

A trial on a copy of the RTL with ``SCAN_CHAINS = 32`` ran the same flow unchanged. Every rule of the
check then holds:

=============================  ===============  ===============
Figure                         16 chains        32 chains
=============================  ===============  ===============
Chain lengths                  777 to 778       388 to 389
Chains in their own group      yes              yes
Shift groups (flops)           3,111 to 3,112   3,111 to 3,112
Worst setup slack              +1.07 ns         +1.26 ns
=============================  ===============  ===============

A run is never cut just after a synchronizer's first stage, which can move a cut by a flop or two.
``SCAN_CHAINS`` must be 32 for this RTL, and must be derived again if the flop count changes by
more than a few hundred.
