Demmin-RX
=========

Demmin-RX is the dual-lane Camera Link HS F-protocol fiber receiver of the frame-grabber chip. It takes
two lanes of 80-bit words from the SerDes PHY at 128.90625 MHz, hunts and locks the 8,448-bit superframes
of each lane, corrects one burst of up to 11 bits in each of their four codewords, pairs the lanes'
superframes across up to 600 ns of skew, and delivers the reassembled packets on a 256-bit AXI4-Stream
with an error flag. An 8-bit register ring on its own clock configures it and reads its status. It is
one flat block in IHP SG13G2 with an L-shaped outline around the PHY, and the chip carries two copies.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review

The reference model (``model/``) implements the line format and the receiver in Python and writes the
directed test cases in ``tests/cases``. Its self-test runs with ``tests/unit/model/run.sh``.
