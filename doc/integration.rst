Integration
===========

The chip places two copies of Demmin-RX, one per camera port. Each is a hard block with an L-shaped
outline whose notch, at the lower left of the bounding box, holds that port's dual-lane SerDes PHY. Both
copies are the same layout and the same RTL. Nothing in the block depends on which copy it is or where it
sits, and the register ring tells them apart by hop count.

Outline and views
-----------------

The bounding box is 2,720 by 2,040 um and the notch 1,360 by 1,020 um, so the block covers
4.16 mm\ :sup:`2`. The outline is derived once more at RTL freeze, and the PHY's notch must suit the
chip at that size. The hand-off holds the GDS, an LEF abstract of the L outline with its pins, Liberty
timing models for each mode, the final netlist and the register map (*Interface*, section Register
map). The block routes Metal1 to TopMetal1. TopMetal2 over the block belongs to the chip, which may
route across it except where the supply taps land.

Pins by edge
------------

==================================== ============================== =====================================
Edge                                 Ports                          Placement (um)
==================================== ============================== =====================================
Notch, top inner edge (y = 1,020)    ``lane0_data``,                x = 800 to 1,340, under lane 0's
                                     ``lane0_valid``                logic band
Notch, right inner edge (x = 1,360)  ``lane1_data``,                y = 153 to 867, beside lane 1's
                                     ``lane1_valid``                logic band
Notch, inner corner                  ``core_clk``, ``core_rst_n``   at (1,350, 1,020) and (1,360, 1,010)
Top edge (y = 2,040)                 ``m_axis_*``                   x = 1,375 to 2,705, each keep bit
                                                                    beside its byte, control in the middle
Right edge (x = 2,720)               ring, ``bist_done``,           y = 1,040 to 2,020
                                     ``bist_fail``, scan
==================================== ============================== =====================================

The lane pins face the PHY across the notch's inner edges, so the PHY's receive buffer outputs should
leave on those edges. The output stream leaves on the far long edge toward the frame grabber's packet
logic.

Clocks
------

=============== ====================================================================================
Clock           Source and requirements
=============== ====================================================================================
``core_clk``    the chip's core clock, 128.90625 MHz (10.3125 Gbaud / 80). The PHY's receive buffer
                delivers both lanes on it and the consumer of ``m_axis_*`` runs on it. It enters at
                the notch's inner corner, where the four group roots sit.
``ring_clk``    the chip's register ring clock, 20 MHz, asynchronous to ``core_clk``. The nodes of
                one ring share it.
``scan_clk0``   the tester, through the chip's scan pins, 25 MHz each. During shift they reach the
to ``3``        block pins staggered by 3 ns (rising at 0, 3, 6 and 9 ns).
=============== ====================================================================================

The budgets outside the block at each port are those of *Interface*, section Timing at the ports, and
the block's timing models carry the rest.

Test patterns
-------------

Shift uses the four scan clocks with their 3 ns stagger, so that at most a quarter of the flops switch on
any edge. ``scan_mode`` high selects the scan clocks at every root, bypasses the reset synchronizers
(the reset pins then act directly) and holds every macro's clock gate off, so no macro is clocked in a
test mode. The chains are ``scan_in[31:0]`` to ``scan_out[31:0]``, each within one shift group.
``scan_en`` is high while shifting and both reset pins are held released, as the shift timing assumes.

The shift groups are interleaved across the die, so most functional paths run from one group to another.
Capture is timed with the four clocks aligned and 50 ps of hold uncertainty, but the chip's
clock routing and the tester do not hold the four scan clock pins to that. Test patterns must therefore
pulse only one group's capture clock in each capture cycle. A pattern that captures in several groups
uses one capture cycle per group, in any order. With one clock pulsed, a path from another group starts
and ends at flops whose clocks are still, and it cannot race.

Resets
------

``core_rst_n`` and ``ring_rst_n`` may come from any source. Each asserts asynchronously and is released
inside the block through two flops of its own clock, so the chip needs no synchronizer. Rules for the
chip:

* Release ``ring_rst_n`` no later than ``core_rst_n``. The lanes stay disabled after a core reset until
  the ring side has sent the configuration (*Interface*, section Resets).
* A core reset alone may be applied at any time. The block ends the packet in progress on its output
  with the abort beat once the reset is released, and keeps its configuration.
* A ring reset alone restores the register defaults (both lanes enabled), which reach the core and
  re-enable any lane that software had disabled.
* Hold ``scan_mode`` low in functional use. In the test modes the reset pins drive the flops directly.

Supply and IR drop
------------------

VDD and VSS, with the macros' array supply on VDD, enter from the chip's TopMetal2 straps at five taps a
rail. The taps are the block's TopMetal1 supply pins: three on the top edge at x = 453, 1,360 and
2,267 um and two on the right edge at y = 510 and 1,530 um, each on the TopMetal1 strap nearest that
point. The chip's TopMetal2 straps must land on all ten.

The block's static IR-drop limit, 2% per rail (24 mV at 1.2 V) at 1.25 times each mode's peak power,
counts from its taps to its cells and macros and is signed off from the taps as placed. The drops of the
two levels add, so the chip's grid must hold its own drop from the chip's supply to the taps within what
its total budget leaves after the block's 2%, with both copies at their peak at once. The plan estimated
the functional peak (both lanes at line rate with a correctable burst in every codeword) at about 80 mW a
copy. The functional and shift peaks and the memory BIST's power have not been measured yet.

Two copies
----------

Each copy is placed with its own PHY in its notch. A copy may be mirrored but not turned by 90
degrees, because its macros may not be. The copies share ``ring_clk`` and are chained on the register
ring, the first copy's ``ring_out_*`` feeding the second copy's ``ring_in_*``, so software reaches the
first with hop 0 and the second with hop 1. Each adds two ring cycles to the ring's latency. Their scan
chains are independent and may share the tester's scan clocks. Each copy draws its own IR budget from
its own taps.
