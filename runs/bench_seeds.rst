Bench over seeds and random starts
==================================

The top-level bench runs once per run in the sign-off, with seed 1 and, in the gate-level runs, from
the check's own random starts. ``make bench-seeds`` runs each of its 12 runs with seeds 1 to 12, each
from a random start state of the RTL (two-state build, every register and memory filled at random). It
is part of ``make ci``.

Before
------

On the bench of commit 4184245, 118 of 144 runs passed. The misses had two causes.

Random starts 3 and 12 stopped every run at the first clock edge (3.879 ns) on an assertion of the
RTL: in ``burst_locator`` (line 95, a search is never busy when syndromes arrive) or in
``lane_front_end`` (line 325, the row buffer never overflows). The bench started both reset pins low. With no falling edge, the reset synchronisers' asynchronous
clears never acted, so their outputs kept their random start values up to the first clock edge, where
the assertions sampled random state with the reset seemingly released. In silicon the clear acts on
the level, so this is the bench's fault. The pins now start high and fall 100 ps in.

Seed 9 failed both skew runs: STATUS read 0x0B after the short stops, so the lanes never paired. A
monitor on the aligner showed the two marker superframes of slot 101 ending 80 cycles apart and those
of slot 120 79 cycles apart, against the 78-cycle pairing window. The bench delays the later lane by 77
cycles and gives each lane a valid gap of 1 to 3 cycles, the later lane's 0 to 12 cycles after the
earlier lane's. Gaps that close together in time hold back the later lane on data that the earlier
lane sent 77 cycles before, so for up to 77 cycles at each gap the skew was 77 cycles plus the gap,
up to 80 cycles (620 ns), beyond the 600 ns that the interface allows. The design pairs as specified.
The later lane's gap now comes 77 cycles later as well, at the same point of the data, so the skew stays
between 74 and 77 cycles. Where the skew and gaps do not fit between two gap times (the ``bursts`` run,
30 cycles of skew and a gap every 40 to 80 cycles) the old placement stays, which adds at most 3 cycles
to a skew far below the limit.

After
-----

========================================= ================ ================
Runs                                      Before           After
========================================= ================ ================
12 runs, seeds 1 to 12, random starts     118 of 144       144 of 144
skew runs, seed 9                         fail             pass
every run, random starts 3 and 12         fail             pass
========================================= ================ ================

The monitor on the aligner was a bound module in a scratch build and is not kept. The interface
document now says that the skew is counted between the cycles that carry the same bits, so valid gaps
that hold back the later lane add to it. The pairing window leaves 0.7 cycles over 600 ns for the
quantisation of the superframe times, and nothing for gaps beyond that.
