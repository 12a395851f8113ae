Clock tree by bank channel
==========================

The layout of 37fa304 passed the whole sign-off, but ``core_clk`` spread 0.617 ns over its flops at the
slow corner, and once ``make check-clocks`` also counted the macros' clock pins (f8dad2b) it failed at
0.935 ns. The sign-off's own clock_skew read 0.696 ns. Run ``clock_channels`` is the layout of the same
placement with the clock tree stage of af90295, built by ``make gds`` and timed by ``make check-clocks``
and by ``signoff run --only slack,clocks,electrical``.

Cause
-----

Tracing the latest sinks back to the root showed two faults of structure, not of routing settings:

- upper levels of the tree joined two bank channels of one stack. In lane 1 a level-7 buffer in bank
  2's channel drove leaves in bank 3's channel, 138 um of macros away; its net routed out through
  the mouth and back, 1,532 um long where its pins spanned about 240 um, and a level-6 net did the
  same over 1,996 um. Of the 2,879 clock nets, 107 had pins deep in two channels or deep in one and
  far out in the band;
- the tree spent its whole skew bound (CTS-0912: 497.8 ps of 500), so the macros' gates came 0.3 to
  0.45 ns ahead of the flops, and 14 flops behind a channel's clock gate had been placed in the next
  channel.

::

  clkbuf_7_60__f_u_test_clocks_core_root_1_  at 2437,537 (lane 1, bank 2 channel)  net 1532 um  out 2.031 ns
  clkbuf_leaf_340_u_test_clocks_core_root_1_ at 2446,767 (lane 1, bank 3 channel)  net   75 um  out 2.359 ns

Fix
---

The clock tree stage now builds the tree from the floorplan:

- each shift group's sinks in a bank channel (flops and clock gates) hang on one fixed buffer at the
  channel's mouth, 32 taps in all, so the tree enters a channel only from the logic band;
- a flop behind a channel's clock gate is moved into that channel before the taps are made;
- cells of the upper levels that the builder puts into a channel move to the band at its mouth;
- the stage stops if any clock net has pins deep in two channels, or deep in one and away from its
  mouth. On the tree of 37fa304 that check finds 107 such nets, on the new tree none;
- the tree's skew bound is 0.15 ns, so the macros are balanced with the flops; the read path no longer
  gets an early clock and still meets setup;
- in global routing every clock net routes ahead of the signal nets, the trunks on Metal4 to
  TopMetal1, each held to 1.3 times its pins' span plus 40 um.

A clock lead for the macros' gates was tried at the tree (moving each macro gate up its channel's
subtree by 0.2 ns). Where the gate sits one level below its tap it gained only 15 ps, so the lead was
uneven, the spread over every sink doubled to 0.31 ns at the tree, and setup there did not improve
(+1.33 ns against +1.42 ns without). It was dropped.

Results
-------

Spread at the flops and macros is the project's ``make check-clocks`` on the flow's extraction; the
sign-off figures come from ``signoff run --only slack,clocks,electrical`` on the same routed layout.

=======================================  ==================  ==================
Figure                                   37fa304             af90295
=======================================  ==================  ==================
core_clk, every sink, slow               0.935 ns            0.268 ns
core_clk, every sink, fast               0.397 ns            0.104 ns
Macros' clock pins against the flops     0.12 to 0.32 ns     within the flops'
                                         ahead               range
Widest shift group, slow                 0.617 ns            0.261 ns
Nearest shift stagger, slow              2.40 ns             2.71 ns
Sign-off clock_skew_ns                   0.696               0.286
Sign-off setup, func slow                +0.829 ns           +0.784 ns
Sign-off hold, worst mode and corner     +0.067 ns           +0.102 ns
Tree skew at the tree stage              497.8 ps            96.4 ps
=======================================  ==================  ==================

Not met in that run: the sign-off's electrical check failed on one pin, lane 0 bank 0's ``dout[27]``
register driving 306.4 fF against 300 fF at the slow corner in every mode. The flow's extraction had
read less than that, which ``extraction.rst`` takes up.
