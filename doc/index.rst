Demmin-RX
=========

Demmin-RX is the dual-lane Camera Link HS F-protocol fiber receiver of the frame-grabber chip. It takes
two lanes of 80-bit words from the SerDes PHY at 128.90625 MHz, hunts and locks the 8,448-bit superframes
of each lane, corrects one burst of up to 11 bits in each of their four codewords, pairs the lanes'
superframes across up to 600 ns of skew, and delivers the reassembled packets on a 256-bit AXI4-Stream
with an error flag. An 8-bit register ring on its own clock configures it and reads its status. It is
one flat block in IHP SG13G2 with an L-shaped outline around the PHY, and the chip carries two copies.

================ ========================================================================================
Document         Contents
================ ========================================================================================
*Specification*  the design: line format, units, frame buffer reserve, latency, size, clocks, modes,
                 resets, scan, memory BIST, floorplan, power grid, timing budget and verification
*Interface*      the ports, their timing and resets, the output stream, the register ring and map, the
                 crossings, the memory BIST and the outcome wherever requests meet
*Integration*    outline and views, pins by edge, clocks, test patterns, resets, supply and the two
                 copies on the chip
*Design review*  the faults found in the plan, their fixes and the runs that cover them
================ ========================================================================================

The reference model (``model/``) implements the line format and the receiver in Python and writes the
directed test cases in ``tests/cases``. Its self-test runs with ``tests/unit/model/run.sh``.
