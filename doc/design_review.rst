Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. Each row is a fault shown by such a case. Rows R1 to R9 come from that review and S1 to S6
from a second reading of the plan. Rows G1 and G2 come from the review of the clock gating change of
release 1.1, rows A1 to A3 from the review of the outline of release 1.2, and rows E1 to E3 from the
review of the ECO of release 1.3, and rows X1 to X5 from the review of the crosstalk and current
analyses of release 1.4, and rows L1 and L2 from the review of the lane queue and aligner mends of
release 1.5. Rows F1 to F7 are faults of the plan that running the design showed
later, reviewed in the same way. Each fault was fixed in the specification and in the design, except
where the table gives the reason for none.

The ``make eco-*`` and ``make metal-*`` targets that rows E1 to E3 and X1 to X5 name belong to the
ECOs of releases 1.3 and 1.4, which left the build at release 1.5 and run at commit ``85751fc``. On the
layout of release 1.5 the analyses of rows X1 to X4 run as ``make glitch``, ``make delay`` and ``make
current``, with their failing cases ``make glitch-fault``, ``make delay-fault`` and ``make
current-fault``.

Testbench runs are named by their arguments (``+test=workload`` and so on), and the directed cases made
by the reference model run in ``+test=cases``. Unit testbenches are those of each unit, and ``make``
targets name the project's own checks. A check that has not run yet is named as such.

==== ================================================ ========= ============================================ ========================================================
Row  Failing case                                     Severity  Fix, or reason for none                      Covered by
==== ================================================ ========= ============================================ ========================================================
R1   The hunt accepted a candidate only on four zero  serious   A candidate passes when all four codewords   ``+test=workload`` (lock from reset under a burst in
     syndromes. Under a burst in every codeword no              are correctable (zero or trapped), four      every codeword); ``+test=core_reset`` (core reset alone
     syndrome is zero at the true boundary, so after            superframes in a row. Lock can take twice as in mid-traffic under bursts); case bursts_skew
     a core reset the lanes never relock.                       long.
R2   Configuration crossed on a toggle. After a reset serious   Request and acknowledge handshake with a     ``+test=core_reset`` and ``+test=ring_reset`` (each
     of one domain that follows an even number of               held word; the ring side sends again after a reset alone after no, one and several writes, checking
     writes the toggles agree, nothing is sent, and             ring reset and while the core's loaded flag  the lanes and the register read-back); ring unit
     the core keeps a stale configuration.                      is clear.                                    testbench
R3   The kit's scan flops check D whatever their scan serious   The shift constraints bound the scan flops'  ``make scan-shift`` (every chain, no flop takes D, no
     enable, so in shift every path between groups is           D pins and the clock gates' enables, found   macro clock edge); the early sign-off of the shift
     timed in a 1.4 to 2 ns window and fails by about           by query, to one scan period with no hold    constraints; timing sign-off in mode shift at three
     1 ns. The banks' gates would also clock the                check (row F7); the macros' gates are held   corners (runs ``signoff_5``, ``signoff_7``)
     macros in shift.                                           off by ``scan_mode``.
R4   Writes won the bank. The in-order reader locked  serious   Reads win; a row waits at most one cycle in  ``+test=skew_late_lane1`` and ``+test=skew_late_lane0``
     to the write rotation at 0.625 rows a cycle, so            a two-row write buffer, and the reader gets  (repeated 100-cycle stops with no drop); front end unit
     a backlog barely drained and two output stops              one row a cycle.                             testbench (no row waits two cycles)
     overflowed the buffer.
R5   The latency table counted one row and no wire    serious   The readout fills a read-ahead with each     goal bench_max_latency_cycles at most 112 in the
     registers: 113 to 115 cycles against 112.                  superframe's first rows during the search;   sign-off of the sources, from ``+test=workload`` (110)
                                                                the table is derived stage by stage from the
                                                                RTL (110).
R6   Latency was measured to a pair's first beat,     serious   Latency is measured to the beat carrying the ``+test=workload`` (``FIGURE latency_cycles`` and
     which comes late when the pair starts with idle,           pair's first block, over pairs that start    ``FIGURE superframe_cycles``)
     and the sustained workload had no markers, so              with a start or data block; the workload
     the lanes never paired.                                    begins with idle and markers.
R7   March C- on all sixteen macros draws about 92    serious   One bank of each lane at a time (four        ``+test=bist`` and the memory unit testbench on the RTL;
     mW, so the grid would drop about 2.7%.                     macros, about 23 mW); its power is reported  ``make bist-netlist`` on the final netlist; its power
                                                                beside both peaks.                           and drop beside both peaks in ``power_ir.rst``
R8   The size limit of 62,000 cells lets synthesis    moderate  None in the plan: the count is an estimate   synthesized cell count in the run records (67,173 cells,
     reach three times the estimate.                            that settings alone move by half. The count  run record *CI run of cb09b2f*)
                                                                is reported against 31,000 and
                                                                ``SEARCH_WIDTH`` chosen to come nearest it
                                                                (22).
R9   The area assumed 5,000 flops, and the macro      moderate  Outline derived again from the first         the floorplan check in ``make ci-flow`` (utilization
     inputs need hold buffers, so utilization was               synthesis: 2,720 by 2,040 um at 52.6%        over the L, 52.7%)
     above 52%. The first synthesis then gave twice             (*Specification*, Floorplan).
     the estimated cells, 77.7% on the first outline.
S1   The hunt can lock one bit off: a shifted cyclic  serious   PN-2112 on every codeword, removed before    the reference model's off-boundary analysis and
     codeword still looks correctable, so a candidate           the syndromes; no candidate 1, 2, 3, 4 or 8  self-test; case hunt_offset; ``+test=uncorrectable``
     one bit early passes half the superframes and              bits off can pass on an error-free line      (relock after a one-bit slip on the line)
     one bit late passes on data blocks.                        (*Specification*, Candidates off the
                                                                boundary).
S2   Markers repeated in one slot let the aligner     serious   Markers at most every other pair, in the     ``+test=markers`` (markers in one slot every other pair,
     pair a superframe with its partner's neighbour             same slot of both lanes, idle slots only;    lane 1 later by 60 cycles, forced mismatches); case
     when the skew is above 28 cycles, with no alarm.           pairing within 78 cycles; a mismatch in good skew_markers; aligner unit testbench (skew of -78 to +78
                                                                superframes raises an alarm and pairs again. cycles)
S3   A core reset shorter than a ring cycle is missed serious   The core's loaded flag, cleared by reset and ``+test=core_reset`` (a one-cycle core reset); ring unit
     by the ring side, so the core keeps the default            set when a word is taken; the ring side      testbench (short core reset)
     configuration.                                             sends while it sees the flag clear.
S4   A core reset in mid-packet joins the cut packet  serious   One abort beat (``tlast`` and ``tuser``,     ``+test=core_reset``; every case in ``+test=cases``
     to the next one without an error flag.                     ``tkeep`` zero) before any packet after      begins with the abort beat; splice unit testbench (reset
                                                                every core reset.                            in mid-traffic)
S5   Back-to-back packets of two blocks need more     serious   Packets span at least three blocks (11 bytes ``+test=short_packets`` (33-byte and 11- to 18-byte
     beats than there are cycles, so the buffers                out), which need 85.3 beats per pair;        packets back to back under bursts); case min_packets;
     overflow.                                                  shorter ones are flagged.                    splice unit testbench (minimum and sustained rates)
S6   Capture relies on the four scan clock pins being moderate  Test patterns pulse one group's capture      timing sign-off in mode capture at three corners; the pattern
     aligned within 50 ps; a short path between                 clock per capture cycle (*Integration*, Test rule is for the test patterns, which this project does
     groups fails on silicon when they are not.                 patterns); the aligned capture check stays.  not generate
F1   A superframe was written only with 66 rows free  serious   Rows are written while each lands on a free  ``+test=skew_late_lane1`` and ``+test=skew_late_lane0``
     at its first row. At 600 ns of skew that left 60           row, and the superframe is dropped at its    (100-cycle stops drop nothing, 400-cycle stops drop
     to 70 cycles of stopped output, not the 118                first row that does not: 126 cycles derived, pairs); front end unit testbench (a superframe kept that
     planned, and the skew runs dropped pairs on                136 measured (*Specification*, Reserve).     began with fewer than 66 free rows)
     100-cycle stops.
F2   Under backpressure a readout reads every other   serious   When both rows are held and the older row's  ``+test=bursts`` (``m_axis_tready`` high 70% of cycles);
     cycle and met the older waiting row's bank at              bank is being read, the newer row, in        front end unit testbench (a reader every other cycle, no
     each read, so writes drained at half a row a               another bank, is written.                    row waits two cycles)
     cycle and the two-row write buffer overflowed.
F3   A BIST started while a readout was in            serious   Delivery stops when the lane's enable falls; ``+test=bist`` (BIST started with the output held and
     mid-superframe: the readout kept delivering rows           the rest of the superframe is read without   superframes queued); readout unit testbench (enable);
     read after the BIST took the banks, and blocks             delivery so that every row is released.      lane unit testbench with the BIST
     without data reached the output.
F4   The plan's 60 um bank channels give 285 tracks   serious   80 um channels, 380 tracks; the stacks grow  the floorplan check in ``make ci-flow`` (channel height)
     on Metal3 and Metal5 for about 290 nets; the               to 864.88 um and still fit their arms        and its trial global route
     trial global route left 5% of the die short, up            (*Specification*, Bank channels).
     to 229% at a channel mouth.
F5   The plan's grid of Metal1 rails under a Metal5   serious   Metal4 straps under the TopMetal1 straps,    the flow's grid stage, which stops on an unconnected
     and TopMetal1 mesh cannot be built: Metal1 and             outside the macros, join the rails to the    net; the early sign-off's supply checks
     Metal5 run the same way, the grid generator                mesh (*Specification*, Power grid and IR
     finds every rail unconnected, and stacked vias             drop).
     to TopMetal1 cut the other net's Metal5.
F6   The plan's rule of 16 chains up to 6,400 flops   serious   ``SCAN_CHAINS`` is the smallest multiple of  the floorplan check in ``make ci-flow`` (chain count,
     and 20 above cannot hold the 12,445 flops of the           four that holds the flops at 400 a chain: 32 lengths and groups); ``make scan-shift``
     first synthesis at 400 flops a chain (20 chains            chains of 388 or 389 flops.
     hold 8,000).
F7   Cutting the scan flops' D checks and the gates'  moderate  Those pins are bounded to one scan period    the early sign-off of the constraints in all three
     enable checks in shift with false paths left the           (40 ns) with no hold check, so every path    modes; ``make check-constraints``
     paths between the staggered scan clocks with no            between groups keeps a bound.
     bound, and the early sign-off failed.
F8   The four group trees each spanned the die, and   serious   Each group's sinks in a bank channel hang on ``make check-clocks`` (every sink, macros included, and
     upper levels joined two bank channels of one               a fixed buffer at the channel's mouth; the   each shift group, both corners); the clock tree stage,
     stack. Routed round the stack, such a net came             tree stage stops if a clock net reaches      which stops on a clock net across a stack; the sign-off's
     up to 0.4 ns late, and the tree spent its whole            across a stack; skew bound 0.15 ns; clock    clocks check and clock_skew (runs ``clock_channels``,
     0.5 ns bound: 0.935 ns over every sink of                  nets route first (*Specification*, Clock     ``signoff_7``)
     ``core_clk``, macros included.                             tree).
G1   Gating the memory BIST by ``bist_enable``, one   serious   The sequencer's gate opens on ``start`` or   ``+test=bist`` on the RTL (the BIST run from the ring,
     of its own registers, loses the start pulse (the           ``busy`` (or reset), so no gate's enable     then traffic); ``make bist-netlist`` on the final
     state stays idle, ``bist_done`` never rises)               comes only from flops behind it              netlist; ``make gate-enables``, which finds no gate
     and, mended at the start, stops the run's end at           (*Specification*, Clock gating).             held only by its own flops and was seen to find the
     ``wait_count`` 5, so ``busy`` stays high and                                                            sequencer gated by ``bist_enable``
     both lanes stay in hunt.
G2   The plan's saving came to about 15 mW, short of  moderate  Groups were added until the estimate, with   ``make gating-estimate`` (run record *Clock gating
     the 21 mW needed to bring the functional peak to           the tree below closed gates, reached 31.7 mW estimate*, 31.7 mW over 107 groups); the sign-off's
     100 mW.                                                    over 107 groups.                             power goal of 100 mW; the release record's table of
                                                                                                             groups, estimated against measured
A1   The plan checked the arms against a 784.5 by 785 moderate  The plan states the real stack, the box      ``make check-floorplan`` (109.1 and 124.3 um to spare on
     um stack, the size with 60 um channels. With 80            stays at 1,775 um high or more               2,652 by 1,988 um); ``make floorplan-faults``, where a
     um channels the stack is 784.48 by 864.88 um               (*Specification*, Floorplan), and the        3,037 by 1,735 um box fails the arm test; the floorplan
     plus a 5 um keep-out: at 4:3 lane 0's arm keeps            floorplan check tests each arm's height and  stage, which stops on a macro outside the core
     109 um, not about 189, under it, and at an                 width against its stack and keep-out.
     aspect of 1.75 (3,037 by 1,735 um) the arm has
     854 um of core height, so the lowest macro falls
     into the notch.
A2   The plan took the rise in routing demand as the  moderate  Demand by region estimated from 1.1's routes ``scripts/route_demand.py``; the trial global route on
     core's 5%. The stacks keep their area, so each             against 1.2's regions (+8%, +8% and +5% per  the chosen outline and the overflow by region in run
     arm's logic space shrinks by about 10% and its             area over the logic space with the           record *Release 1.2*
     demand per area rises by about 11%, and lane 1's           channels), density kept at 0.60 in all
     arm, where every overflow peak of the earlier              three, and the die fixed only after a trial
     trial routes lay, was not estimated.                       global route with no more short edges than
                                                                1.1's one. That route showed the channels'
                                                                scan links as the cause of the first
                                                                overflow, and the chains now enter each
                                                                channel once.
A3   The plan gave the test pins' pitch as about 10.7 minor     Derived again (*Specification*, Pins);       ``make check-floorplan`` (pin edges); the pin table of
     um, 1.1's figure; on the shorter right edge the            harmless on the Metal3 grid.                 *Integration* from the final layout
     92 pins over 954 um stand about 10.5 um apart.
E1   A window of 86 written into rtl/ changes the     serious   The sources, constraints and flow stay at    ``make eco-start`` (the start's GDS against the 1.2
     synthesis stamp, so the floorplan stamp and                1.2; the aligner, model and bench changes    SHA-256 in ``eco/start.sha256``) and ``make
     every later stage are redone, the "1.2 start"              are patches in ``eco/`` applied to a copy    eco-start-fault``; the main configuration's sign-off on
     is a new layout whose GDS is not 1.2's, and                (``make eco-sources``) and synthesized in a  the start; the ECO configuration's equiv, rtl and
     [frozen] compares against the wrong start. The             folder of their own; the ECO has its own     [frozen]; ``make eco-patch-fault``
     new bench cases in tb/ with rtl/ at 1.2 fail               configuration, ``demmin_rx-eco``, naming
     CI's bench (STATUS 0x0B) and the lock.                     the copy's design description and the ECO
                                                                synthesis as ``files.synth``.
E2   About 110 spare scan flops fail the scan-chain   moderate  Every spare carries the prefix ``spare_``;   ``make eco-scan-shift`` and ``make eco-cell-kinds`` on
     script ("scan flops in no chain"), and the                 both scripts count it as a kind of its own   the ECO layout; ``make spare-cases``, in which an
     cell-kind script stops on cells of no known                with the reason, every other scan flop must  unprefixed spare flop, a spare flop in a chain and an
     kind.                                                      still sit in a chain, and a spare flop in a  unprefixed spare gate each fail; the spare flops under
                                                                chain fails. [frozen] clock_tree reports     [frozen] except
                                                                the spare flops as added sinks, so they are
                                                                listed under except with the reason.
E3   The design description already holds twelve      moderate  The new cases are phases of the two skew     ``make eco-bench-proof`` (both skew runs fail in the new
     runs in 40 s. Two more runs make 13 or 14, a               runs, the 8 gap cycles inside the 77 cycles  phases on the 1.2 RTL, pass on the ECO's with a paired
     search over stop lengths does not fit, and gaps            before the later lane's marker superframe    skew of 85 cycles); ``make eco-bench-seeds``; ``make
     placed anywhere but in the 77 cycles before the            ends; seed 9's old placement is a phase of   eco-unit``; ``make eco-stop-search`` and run record
     later lane's marker superframe ends pass at a              its own; the stop search is a script         *Stop search*; the ECO sign-off's bench time
     window of 78 too.                                          outside the sign-off's bench.
X1   The first plan doubled the coupling on every     serious   One timing run in every mode and corner with ``make metal-delay-start`` and ``make metal-delay``,
     clock path for hold at the fast corner, launch             a late extraction (each coupling doubled) as whose report lists the capture paths between shift
     and capture alike, so a capture path between               maximum and an early one (each coupling      groups with both clock arrivals (on 1.3 the worst such
     shift groups on two scan-clock trees showed no             zero, subtracted where the aggressor's slew  path loses 0.45 ns and stays at +0.022 ns); ``make
     change where launch early and capture late lose            is faster) as minimum parasitics, clock      metal-delay-fault`` (a hold path made short must come
     about 90 ps. Setup had the mirror fault, and               reconvergence pessimism removed, so that     out negative)
     zero coupling on data is no bound where the                setup takes launch clock and data late and
     aggressor is faster than the victim.                       capture clock early and hold the opposite.
X2   RMS current was to come from capacitance, supply serious   Clock and signal RMS and peak current from   ``make metal-current-start`` and ``make metal-current``;
     and toggle rate alone, which passes a clock                each edge's charge and the fast corner's     ``make metal-current-fault`` (a clock wire narrowed by
     trunk eightfold that fails on its RMS current at           slew, at 1.32 V; the grid solved at 1.25     hand must fail)
     a 60 ps slew. The drop script scales only the              times each peak for its currents; the cut
     drop of a grid solved at 1.0 times power, and              unit taken per via from the kit's process
     the cut layers' limit is 28 times apart per via            specification, section 2.15.
     and per area of cut.
X3   The victims left out the clock-domain crossings: moderate  Every crossing net from its source register  ``make metal-glitch-start`` and ``make metal-glitch``
     the held status word is loaded at a ring_clk               to the first receiving flop is a victim,     (235 crossing nets, none empty); the limits' flop data
     edge of any phase, and a glitch on a handshake             judged against that flop's data input at any cases in ``make metal-limits``
     flag raises a false request. Sign-off timing               time (master transparent in the limit's
     does not see these nets.                                   deck).
X4   The fast corner has 12% less coupling than       moderate  Every analysis takes the coupling at 1.12 at the glitch reports by corner on 1.3 and 1.4; ``make
     typical, so a reset leaf limited by the ramp               both corners with each corner's slews and    metal-glitch-fault`` (a reset net with ten times its
     term passes a limit that it fails on typical               drive, and the documents say that the kit    largest coupling must fail)
     wires. A buffer of a tree may also pass its 10%            gives no coupling corner; each tree net's
     output disturbance on to the next net, which a             figure adds the upstream stage's
     per-net figure leaves out.                                 disturbance, scaled by the upstream glitch
                                                                against its limit.
X5   A spare buffer used to split a victim stands for moderate  No spare is used in 1.4: every fix is a rule ``make metal-cell-kinds`` (1,320 idle spares on the 1.4
     no gate of a new synthesis: renamed it counts as           on wires, and the integration notes still    layout); the 1.4 configuration's [frozen] and its goals
     a start cell removed and one added against goals           offer all 120 clusters. net115518 stays over of 0 cells added, removed, resized and moved
     of 0, and kept under its name the cell-kind                its glitch limit under triple spacing (0.315
     script counts it as an idle spare.                         at fast in signoff_20), where a spare buffer
                                                                splitting it is the means left; it was not
                                                                made. A used spare must keep its name and
                                                                stand under except with the reason; the
                                                                cell-kind script's count of a used spare by
                                                                its connections was not written, since
                                                                nothing uses one.
L1   Paired lanes, a stop of 160 cycles, 100 cycles   serious   Once paired, the lane that ends a superframe the two_stops tests in both skew runs and
     of ready, then one of 3,000: the first mend                second copies the first lane's keep-or-drop  random_ready_stop after ``+test=bursts`` (DROPPED by the
     paired kept heads by arrival time within 52                decision (a kept superframe whose rows do    pairs lost, no alarm, every later packet whole); aligner
     cycles of the last pair and kept one bit of run            not fit is stored void), so both queues hold unit case ``lone`` (runs of 5 to 300)
     history, so a kept head in front of the other              the same sequence and equal run counts, and
     lane's run waited through it and was paired 39             no paired decision uses time
     superframes off.                                           (*Specification*, Aligner).
L2   Lane 1 77 cycles behind and paired, then one     serious   As L1: pairing by sequence, so a legal       early_lane_gap and early_lane_gaps_stop after
     60-cycle valid gap on lane 0: the partner test             change of skew within the window no longer   ``+test=short_packets``; aligner unit case ``move`` (53
     of the first mend rejected the true partner once           moves the pairs.                             and 60 cycles). A second review of the shared decision
     the skew moved 53 cycles, and the lanes started                                                         ran about 1,600 runs of sign changes of the skew during
     a superframe apart.                                                                                     an overflow (the void path), ties, random gaps, lane
                                                                                                             disables, loss of lock and pairing inside a stop, and
                                                                                                             showed no fault; it did not cover a BIST or a reset
                                                                                                             inside a stop.
==== ================================================ ========= ============================================ ========================================================
