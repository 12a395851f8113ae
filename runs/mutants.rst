Mutant survivors
================

The sign-off's mutant check was run alone on the frozen RTL (``signoff run signoff/demmin_rx.toml --only
mutants``, commit 427a8e3), and again with the bench and coverage after the work below (``--only
bench,mutants,coverage``, commit 6b30c3f). The RTL is the same in both, so both runs drew the same
mutants. Five survived::

  survivor 5 (all): rtl/mbist.sv:153: u_mbist.bist_ren stuck at 1
  survivor 8 (all): rtl/frame_buffer.sv:76: u_lane1.u_buffer.bist_enable_q3 stuck at 0 in
    'bist_enable_q || bist_enable_q2 || bist_enable_q3', in the logic of u_lane1.u_buffer.functional_off
  survivor 26 (all): rtl/crc32_advance.sv:11: bit 29 of a constant inverted in '^(ROWS[b] & state)',
    in the logic of u_splice.u_pack.u_advance_half.advanced
  survivor 32 (all): rtl/mbist.sv:148: u_mbist.start stuck at 1 in '!start', in the logic of u_mbist.bist_compare
  survivor 96 (control): rtl/lane_aligner.sv:216: u_aligner.new_wait[0] stuck at 1 as the condition of
    'if (new_wait[lane]) begin', in the logic of u_aligner.wait_slot

For each of them the check's own proof gave no verdict, so each stays a survivor. None of them can be
killed by a test at the ports, for the reasons below. No RTL was changed.

Survivors
---------

**26, the half-advance CRC path.** The splice advances its CRC state by two blocks (``u_advance_half``)
only for a fresh queue entry whose slots 2 and 3 are valid and slots 0 and 1 are not, which is an
entry holding a single block pair. The top drives the splice's ``pair_valid`` with ``blk_valid_q[0] &
blk_valid_q[1]``. Each readout drives its ``blk_valid`` with ``{2{...}}``, so both bits are always
equal and ``pair_valid`` is 00 or 11. A single pair never reaches the splice, whatever arrives on the
lanes, malformed or not. The same holds for the two branches that coverage reports as missed,
``first_slot`` (splice_pack.sv line 122) and ``carried`` (line 278). Only the splice's unit testbench,
which drives single pairs, reaches this path.

To test that claim on malformed input, the directed case ``malformed`` was added (*Specification*,
section Reference model and directed cases). It holds 220 sequences, each shifted by zero to three idle
blocks through the four slots of a queue entry: packets ended early by a start, idle, other control, a
marker type with the wrong byte 1, a lane marker pair or the end of the data, orphan runs, lone
terminates, start then terminate, a wrong FCS and terminate bytes after the packet's end. Its 490 beats
match the RTL exactly. A temporary probe in a copy of ``splice_pack`` outside the repository counted the
fresh entries and the cycles that select the half advance:

================================ ================ ==================
Bench                            Fresh entries    Half advance taken
================================ ================ ==================
each of the 12 runs, cases too   1,391 to 6,291   0
splice unit test ``chaos`` 11    1,821            1,209
================================ ================ ==================

**5, BIST read enable stuck high.** Every write step of the March then also reads. The macro writes
through, and the capture flops load the written word. The comparator runs only on read steps
(``bist_compare`` is low on write steps), and the next read step captures again before any compare.
No functional read uses the capture flops during the test. The fail map and ``bist_fail`` are
unchanged, even with a faulty macro, because the written word never meets a compare.

**8, the third BIST enable stage dropped from ``functional_off``.** This opens the frame buffer to
functional requests one cycle early, three cycles after ``bist_enable`` falls. The lanes are held
disabled by ``bist_busy``, which falls five cycles after ``bist_enable``, so no word is taken and no
superframe is located then. The superframe that the readout finishes after a BIST start ends some
10,000 cycles earlier. A restart during the test keeps ``bist_busy`` high throughout, and a core reset
clears all three stages together. No input gives a request in that cycle.

**32, ``!start`` dropped from ``bist_compare``.** The two differ only in the cycle of a restart during
the march. There ``bist_men`` is low, and every bank channel takes a compare only together with its
``bist_men`` and ``bist_ren`` (``compare_q[0]``), which are registered in step with the compare. The
channel's compare pipeline is the same in both.

**96, lane 0's ``wait_slot`` loaded every cycle.** ``wait_slot[0]`` is read only while ``waiting[0]``
is set. A waiting lane starts no superframe (``solo_start`` needs ``waiting`` clear and ``pair_start``
needs ``paired``, and a lane waits only while unpaired), so no ``read_done`` changes ``result_slot[0]``
while it waits, and the register it is loaded from holds the value taken when the wait began. A skip
raises no ``read_done``.

Found on the way
----------------

The reference model ignored terminate bytes after a packet's end. *Specification*, section Splice, and
the RTL put the whole terminate block under the frame check, so such a packet leaves with ``tuser``. The
malformed case found the 13 packets where the two differed. The model was corrected (be2906d), and the
six earlier cases are unchanged.

``skew_late_lane1`` failed in the four-state simulator with its default seed, before any change::

  edge 11438: the stop past the reserve cut 1 packets, expected none
  edge 11495: aligned packets past the reserve: counter 0e went from 3 to 6, expected a step of 2

Three pairs were dropped and none cut. After the skips, lane 0 block 0 of the next pair is descrambled
from bits the readout has not seen, and here its type read as a terminate. The splice sent it as an
empty error beat, as an orphan run, and the scoreboard took that beat for the cut of the first dropped
packet. The bench now accepts up to two such beats after a run of drops (6b30c3f), a limit of none was
seen to fail on this run, and all twelve runs pass in both simulators.

Figures
-------

=============================== ====================== ======================
Figure                          Before (427a8e3)       After (6b30c3f)
=============================== ====================== ======================
mutants, all                    26 of 30 (86.7%)       26 of 30 (86.7%)
mutants, control                19 of 20 (95%)         19 of 20 (95%)
coverage, lines                 100%                   100%
coverage, branches              99.134% (458 of 462)   99.134% (458 of 462)
bench runs passing, two-state   12 of 12               12 of 12
bench runs passing, four-state  11 of 12               12 of 12
bench simulation time           2.51 s                 2.64 s
directed cases                  6 cases                7 cases, 490 more beats
=============================== ====================== ======================

The figures are from runs ``signoff_mutants_before``, ``signoff_coverage_before`` and
``signoff_bench_before``, and from ``signoff_fn``. The four-state runs were done one by one with the
project's simulator command, outside the sign-off.

Open
----

The five survivors stay. Survivors 5, 8, 32 and 96 change no output under any input, but each needs a
multi-cycle invariant that the check's proof does not reach in its time. Survivor 26 sits in logic that
no input of the block can select, which also holds for the single-pair muxes in the splice queue and the
broken sync header term of the block decoder, since the transcode bit always restores a valid header.

The skew runs with ``+seed=9`` failed in the two-state build (STATUS read 0x0B after the short stops,
so the lanes were not paired), and runs from some random starts stopped on an assertion in
``burst_locator`` at 4 ns. Both were faults of the bench and are fixed in ``runs/bench_seeds.rst``.
