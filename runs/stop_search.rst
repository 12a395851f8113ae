Output stop at the widest skew
==============================

Release 1.3 pairs the lanes up to 86 cycles apart, gaps included, so the earlier lane holds 0.625 rows
more for each cycle of skew beyond release 1.2's, and the reserve for a stopped output shrinks. The
specification derives 117 cycles of fully stopped output at the window of 86, against 126 at 600 ns
(*Specification*, section Reserve at the new window). ``make eco-stop-search`` measures the longest
stop of ``m_axis_tready`` that loses nothing, on the release 1.3 RTL with the release 1.3 bench.

Method
------

The bench's ``+test=stop`` run starts the lanes 77 cycles apart and gives the later lane alone 8 gap
cycles before its first superframe ends, so every superframe pair ends 85 cycles apart. It pairs on the
markers of the first pairs, then sends packets of 11 to 1,500 bytes back to back with a burst in every
codeword. Once a superframe of the later lane has ended it waits ``+stop_phase`` cycles, holds
``m_axis_tready`` low for ``+stop_cycles`` cycles, and then requires every packet whole, DROPPED
unchanged and STATUS 0x0F. ``scripts/stop_search.py`` runs every stop of 100 to 150 cycles at phases 0
to 105 in steps of 3, with lane 1 and with lane 0 as the later lane: 3,672 runs, under a minute on four
jobs. It fails when a run ends without a verdict, when no stop in the range loses data, or when the
longest stop without loss is shorter than ``--require`` (117 in the make target).

Results
-------

::

  skew 85 cycles, later lane 0 and 1, phases 0 to 105 in steps of 3, stops of 100 to 150 cycles: 3672 runs
  longest stop that lost nothing at any phase: 128 cycles
  shortest stop that lost data: 129 cycles, at lane 0 late, phase 3, lane 0 late, phase 6, lane 1 late, phase 3, lane 1 late, phase 6
  first loss over the phases: 129 to 150 cycles, and 28 of 72 lost nothing up to 150

====================== ====================== ====================== ======================
Stop (cycles)          Release 1.3 RTL,       Release 1.3 RTL,       Release 1.2 RTL,
                       skew 85                skew 77                skew 77
====================== ====================== ====================== ======================
100 to 128             0 of 72 lost data      0 of 72                0 of 72
129                    4                      0                      0
130                    6                      0                      0
132                    12                     0                      0
136                    18                     0                      0
137                    20                     4                      4
140                    26                     12                     12
150                    44                     28                     28
Longest without loss   128                    136                    136
Derived                117 (at 86)            126 (at 77.3)          126 (at 77.3)
====================== ====================== ====================== ======================

The 77-cycle searches ran the same script with ``--gap-cycles 0``, the last on a copy of the release
1.2 RTL built with the release 1.3 bench. The window does not change the stop at a given skew: both RTL
give 136 cycles at 77, which is the figure that the specification records for release 1.2. The 8 cycles
of skew cost 8 cycles of stop, one for each, as the derivation says (0.625 rows a cycle of skew against
0.625 rows a cycle of stop). Phases 3 and 6 after the later lane's superframe ends lose first. The
measured stop exceeds the derived one by 11 cycles at 85 and by 10 at 77, because the splice's queue
and output stages take blocks for some cycles after ``m_axis_tready`` falls and the derivation counts
the stop at the readouts.

Not done
--------

Stops were searched at 85 cycles of skew, the widest that the bench pairs in whole cycles, and not at
86, where a superframe's end within its last word decides the pairing. Only one stop a run, and only the
traffic above, were tried. The rows held by each lane were not measured, since the bench does not reach
inside the design.
