CI run of cb09b2f
=================

The first run of ``make ci`` on a clean clone of ``cb09b2f``, with an empty ``HOME`` and ``build/`` as a
plain folder, took ten minutes. Eleven of the twelve checks passed; sign-off of the sources failed on its
mutants.

====================  ======  =======  ==========================================================
Check                 Result  Time     Figures
====================  ======  =======  ==========================================================
model                 pass    17 s     23 tests
unit benches          pass    186 s    front end and locator, memory, readout, splice, ring
sign-off, sources     fail    172 s    bench 16 of 16, superframe 105.6 cycles, latency 110;
                                       mutants 24 of 30 (need 26), control 16 of 20
flow                  pass    45 s     67,173 cells, 12,445 flops; placed WNS +1.29 ns, TNS 0;
                                       52.7% over the L; 32 chains of 388 to 389
equivalence           pass    17 s     placed netlist equal to the RTL in functional mode
scan shift            pass    5 s      32 chains, 0 mismatches, no macro clock edge
four-state            pass    2 s      RTL and placed netlist
early sign-off        pass    125 s    sdc 30, constrained 26, exceptions 3, in all modes
====================  ======  =======  ==========================================================

The synthesis log reads::

  Note: [FLOW-040] 67173 cells, 12445 of them registers, area 1942654.8; the clock of 7.76 ns is met
  with 0.02 ns to spare, by an estimate of the layout

and the placement report::

  worst slack max 1.287
  tns max 0.000
  worst slack min -0.713

Hold (-0.71 ns) is read before the clock tree and is not judged there.

The six surviving mutants of the thirty were a counter that would count an uncorrectable codeword as
corrected, the flush of queued superframes on loss of lock, the BIST read enable during writes, a
functional access one cycle after the BIST releases the macros, a counter increment bit that may never
be set, and the BIST compare enable in its start cycle. The first two want better bench checks; the
others may not be visible at the ports.
