Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. Each row is a fault shown by such a case. Rows R1 to R9 come from that review and S1 to S6
from a second reading of the plan. Each fault was fixed in the specification and in the
RTL, except where the table gives the reason for none.

Bench runs are named by their arguments to the testbench (``+test=workload`` and so on). The directed
cases made by the reference model run in ``+test=cases``.

==== ================================================ ========= =========================================== =======================================================
Row  Failing case                                     Severity  Fix, or reason for none                     Covered by
==== ================================================ ========= =========================================== =======================================================
R1   The hunt accepted a candidate only on four zero  serious   A candidate passes when all four codewords  ``+test=workload`` (lock from reset under a burst in
     syndromes. Under a burst in every codeword no              are correctable (zero or trapped), four     every codeword); ``+test=core_reset`` (core reset alone
     syndrome is zero at the true boundary, so after            superframes in a row. Lock can take twice   in mid-traffic under bursts); case bursts_skew
     a core reset the lanes never relock.                       as long.
R2   Configuration crossed on a toggle. After a       serious   Request and acknowledge handshake with a    ``+test=core_reset`` and ``+test=ring_reset`` (each
     reset of one domain that follows an even number            held word; the ring side sends again after  reset alone after no, one and several writes, checking
     of writes the toggles agree, nothing is sent,              a ring reset and while the core's loaded    the lanes and the register read-back)
     and the core keeps a stale configuration.                  flag is clear.
R3   The kit's scan flops check D whatever their      serious   The shift constraints cut the scan flops'   sign-off timing in mode shift at both corners; the scan
     scan enable, so in shift every path between                D checks and the clock gates' enable        shift simulation through every chain
     groups is timed in a 1.4 to 2 ns window and                checks by query, with the reason; the
     fails by about 1 ns. The banks' gates would                macros' gates are held off by
     also clock the macros in shift.                            ``scan_mode``.
R4   Writes won the bank. The in-order reader locked  serious   Reads win; a row waits at most one cycle    ``+test=skew_late_lane1`` and ``+test=skew_late_lane0``
     to the write rotation at 0.625 rows a cycle, so            in a two-row write buffer, and the reader   (600 ns of skew, valid gaps and repeated 100-cycle stops
     a backlog barely drained and two output stops              gets one row a cycle.                       with no drop; a 400-cycle stop past the reserve drops
     overflowed the buffer.                                                                                 one pair and cuts one packet)
R5   The latency table counted one row and no wire    serious   The readout fills a read-ahead with each    goal bench_max_latency_cycles at most 112, printed by
     registers: 113 to 115 cycles against 112.                  superframe's first rows during the search;  ``+test=workload`` (110 at ``SEARCH_WIDTH`` = 22)
                                                                the table is derived stage by stage from
                                                                the RTL (110).
R6   Latency was measured to a pair's first beat,     serious   Latency is measured to the beat carrying    ``+test=workload`` (``FIGURE latency_cycles`` and
     which comes late when the pair starts with                 the pair's first block, over pairs that     ``FIGURE superframe_cycles``)
     idle, and the sustained workload had no                    start with a start or data block; the
     markers, so the lanes never paired.                        workload begins with idle and markers.
R7   March C- on all sixteen macros draws about       serious   One bank of each lane at a time (four       ``+test=bist`` on the RTL and the final netlist; the
     92 mW, so the grid would drop about 2.7%.                  macros, about 23 mW); its power is          BIST workload in the IR report
                                                                reported beside both peaks.
R8   The size limit of 62,000 cells lets synthesis    moderate  None in the plan: the count is an estimate  synthesized cell count in the run records
     reach three times the estimate.                            that settings alone move by half; the
                                                                count is reported against 31,000 and
                                                                ``SEARCH_WIDTH`` set to come nearest it.
R9   The area assumed 5,000 flops, and the macro      moderate  Outline and chain count derived from the    the floorplan check at the first placement (utilization,
     inputs need hold buffers, so utilization was               first synthesis: 2,720 by 2,040 um at       chain lengths)
     above 52%.                                                 52.6%, 32 chains of at most 389 flops.
S1   The hunt can lock one bit off: a shifted cyclic  serious   PN-2112 on every codeword, removed before   the reference model's off-boundary analysis and
     codeword still looks correctable, so a                     the syndromes; no candidate 1, 2, 3, 4 or   self-test; case hunt_offset; ``+test=uncorrectable``
     candidate one bit early passes half the                    8 bits off can pass on an error-free line   (relock after a one-bit slip on the line)
     superframes and one bit late passes on data                (*Specification*, Candidates off the
     blocks.                                                    boundary).
S2   Markers repeated in one slot let the aligner     serious   Markers at most every other pair, in the    ``+test=markers`` (markers in one slot every other pair,
     pair a superframe with its partner's neighbour             same slot of both lanes, idle slots only;   lane 1 later by 60 cycles, and two forced mismatches);
     when the skew is above 28 cycles, with no                  pairing within 78 cycles; a mismatch in     case skew_markers
     alarm.                                                     good superframes raises an alarm and
                                                                pairs again.
S3   A core reset shorter than a ring cycle is        serious   The core's loaded flag, cleared by reset    ``+test=core_reset`` (a one-cycle core reset)
     missed by the ring side, so the core keeps the             and set when a word is taken; the ring
     default configuration.                                     side sends while it sees the flag clear.
S4   A core reset in mid-packet joins the cut packet  serious   One abort beat (``tlast`` and ``tuser``,    ``+test=core_reset``; every case in ``+test=cases``
     to the next one without an error flag.                     ``tkeep`` zero) before any packet after     begins with the abort beat
                                                                every core reset.
S5   Back-to-back packets of two blocks need more     serious   Packets span at least three blocks (11      ``+test=short_packets`` (33-byte and 11-byte packets
     beats than there are cycles, so the buffers                bytes out), which need 85.3 beats per       back to back under bursts); case min_packets
     overflow.                                                  pair; shorter ones are flagged.
S6   Capture relies on the four scan clock pins       moderate  Test patterns pulse one group's capture     sign-off timing in mode capture with aligned clocks;
     being aligned within 50 ps; a short path                   clock per capture cycle (*Integration*,      the pattern rule is for the test patterns, which no
     between groups fails on silicon when they are              section Test patterns); the aligned          run of this project generates
     not.                                                       capture check stays.
==== ================================================ ========= =========================================== =======================================================
