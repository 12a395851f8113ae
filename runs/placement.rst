Placement of the complete RTL
=============================

The latest RTL, with 66,964 cells and 12,445 flops after synthesis, placed on the derived outline of
2,720 by 2,040 um with 80 um channels. All 12,445 flops are scan flops, the 42 clock gates are the
RTL's own, and the shift groups hold 3,111, 3,111, 3,111 and 3,112 flops. The RTL declares 16 scan
chains, so the chains are 777 and 778 flops long (``scan_chains.rst``).

.. image:: placed.png

Timing
------

The functional mode at the slow corner (1.08 V, 125 C), with placement parasitics, ideal clocks, 5%
derates early and late on cells and nets, and 230 ps of setup uncertainty on ``core_clk``:

=====================  ==========  ==========
Figure                 Value       Target
=====================  ==========  ==========
Worst setup slack      +1.067 ns   -0.39 ns
Total negative slack   0           0
Worst hold slack       -0.703 ns   not judged before the clock tree
=====================  ==========  ==========

The ten worst setup paths of ``core_clk``:

===============================================  ==================================================  ==========
Start                                            End                                                 Slack (ns)
===============================================  ==================================================  ==========
``u_lane1.u_queue.drops_before[1]``              ``u_lane1.u_readout.rd_free_row[8]``                1.067
``u_lane1.u_queue.drops_before[1]``              ``u_lane1.u_readout.rd_free_row[7]``                1.191
``u_lane1.u_readout.read_pointer[1]``            ``u_lane1.u_readout.window_high[53]``               1.213
``u_lane1...g_codeword[0].u_searcher.state[4]``  ``u_lane1...g_codeword[0].u_searcher.pattern[2]``   1.375
``u_lane0...g_bank[3].u_bank.expect_odd_q[1]``   ``u_lane0...g_bank[3].u_bank.bist_fail[1]``         1.399
``u_lane1...g_codeword[1].u_searcher.state[1]``  ``u_lane1...g_codeword[1].u_searcher.pattern[3]``   1.407
``u_lane1...g_codeword[2].u_searcher.tail[13]``  ``u_lane1...g_codeword[2].u_searcher.pattern[10]``  1.409
``u_lane1...g_codeword[2].u_searcher.state[6]``  ``u_lane1...g_codeword[2].u_searcher.pattern[2]``   1.411
``u_lane1.u_readout.read_pointer[1]``            ``u_lane1.u_readout.window_high[113]``              1.412
``u_lane0...g_bank[2].u_bank.expect_odd_q[1]``   ``u_lane0...g_bank[2].u_bank.bist_fail[1]``         1.420
===============================================  ==================================================  ==========

The deepest paths are lane 1's queue into the readout's free-row count, the readout's read window,
the locator's search step and the memory test comparators at the capture flops. None is near the
target before the clock tree, whose latency and skew come next.

Congestion
----------

A trial global route after placement, with the router's reserve of 65% on Metal2, 50% on Metal3 and
15% above, left no edge short of free tracks. 4,804 gcell edges exceed the reserve by 8,256 tracks,
nearly all over the two stacks: 3,823 tracks horizontal and 2,353 vertical. The logic bands and the
corner region are clear.

Not run
-------

The clock tree, hold repair, routing and the fast corner. A first estimate of static drop on the grid,
with every input toggling at 0.2 a cycle (41.8 mW at the slow corner, no clock tree), gave 1.40% on
VDD and 1.22% on VSS from the five taps a rail. Scaled to 1.25 times a functional peak near 80 mW this
is about 3.3%, so the grid will need wider straps once the peak is measured.
