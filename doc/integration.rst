Integration
===========

The chip places two copies of Demmin-RX, one per camera port. Each is a hard block with an L-shaped
outline whose notch, at the lower left of the bounding box, holds that port's dual-lane SerDes PHY. Both
copies are the same layout and the same RTL. Nothing in the block depends on which copy it is or where it
sits, and the register ring tells them apart by hop count.

Outline
-------

The bounding box is 2,652 by 1,988 um and the notch 1,326 by 994 um, so the block covers
3.95 mm\ :sup:`2` of the chip, as in the final DEF of run ``signoff_25``. Release 1.2 derived the
outline again from the 1.1 netlist for 52% starting utilization. Releases 1.0 and 1.1 had a 2,720 by
2,040 um box with a 1,360 by 1,020 um notch, so a chip floorplan made for them must move the PHY's notch
edges 34 um left and 26 um down. The abstract describes the L as two rectangles on the OVERLAP layer and
leaves the notch free on every layer, so the chip's placer can put the PHY there and its router can
reach the lane pins across it.

The block routes Metal1 to TopMetal1 and blocks those layers over the whole L in its abstract. TopMetal2
over the block belongs to the chip, which may route across it except where its supply straps land on
the taps.

Pins by edge
------------

Signal pins are 0.2 by 1 um on the routing tracks: Metal2 on the horizontal edges and Metal3 on the
vertical ones.

==================================== ============================== ======= =============================
Edge                                 Ports                          Layer   Placement (um)
==================================== ============================== ======= =============================
Notch, top inner edge (y = 994)      ``lane0_data``,                Metal2  x = 799 to 1,306, under lane
                                     ``lane0_valid``                        0's logic band
Notch, right inner edge (x = 1,326)  ``lane1_data``,                Metal3  y = 149 to 845, beside lane
                                     ``lane1_valid``                        1's logic band
Notch, inner corner                  ``core_clk``, ``core_rst_n``   Metal2, at (1,316, 994) and
                                                                    Metal3  (1,326, 984)
Top edge (y = 1,988)                 ``m_axis_*``                   Metal2  x = 1,341 to 2,637, each
                                                                            keep bit beside its byte,
                                                                            control in the middle
Right edge (x = 2,652)               ring, ``bist_done``,           Metal3  y = 1,014 to 1,968
                                     ``bist_fail``, scan
==================================== ============================== ======= =============================

Every pin place above is that of the final DEF of run ``signoff_25``.

The lane pins face the PHY across the notch's inner edges, so the PHY's receive buffer outputs should
leave on those edges. The output stream leaves on the far long edge toward the frame grabber's packet
logic.

Supply and IR drop
------------------

VDD and VSS, with the macros' array supply on VDD, enter from the chip's TopMetal2 straps at five taps a
rail. The taps are the block's TopMetal1 supply pins, 10 um long, each on the TopMetal1 strap nearest its
planned point: three on the top edge at x = 442, 1,326 and 2,210 um and two near the right edge at
y = 497 and 1,491 um. The chip's TopMetal2 straps must land on all ten.

====== ============================== ============================== ============================
Rail   Top edge taps, x (um)          Right edge taps, x (um)        Right edge taps, y (um)
====== ============================== ============================== ============================
VDD    416.5 to 419.7, 1,311.0 to     2,623.5 to 2,626.7, 2,615.1    492 to 502, 1,486 to 1,496
       1,331.0, 2,213.8 to 2,233.8    to 2,635.1
VSS    441.6 to 444.8, 1,336.0 to     2,598.4 to 2,601.6, 2,590.0    492 to 502, 1,486 to 1,496
       1,356.0, 2,188.8 to 2,208.8    to 2,610.0
====== ============================== ============================== ============================

The top edge taps reach from y = 1,978 um to the edge. The figures are the supply pins of the final
DEF of run ``signoff_25``.

The block's static IR-drop limit, 2% per rail (24 mV at 1.2 V) at 1.25 times each mode's peak power,
counts from its taps to its cells and macros and is signed off from the taps as placed. The drops of the
two levels add, so the chip's grid must hold its own drop from the chip's supply to the taps within what
its total budget leaves after the block's 2%, with both copies at their peak at once. The sign-off
measured, for release 1.7 in run ``signoff_25``, the functional peak (both lanes at line rate with a
correctable burst in every codeword) at 84.7 mW a copy with a drop of 1.19% at 1.25 times that power, the
shift peak at 46.1 mW with 0.52%, and the memory BIST at 40.9 mW with 0.64% (*Specification*, section
Power grid and IR drop). Release 1.6 drew 84.6 mW (run ``signoff_24``), release 1.5 84.1 mW (run
``signoff_22``), release 1.2 83.9 mW (run ``signoff_13``), release 1.1 86.4 mW and release 1.0 121.0
mW at the functional peak.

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

Inside the block each clock reaches its flops about 1.9 to 2.3 ns (``core_clk``) and 1.3 to 1.4 ns
(``ring_clk``) after its pin at the slow corner, and 0.8 to 0.9 ns and 0.5 to 0.6 ns at the fast corner
(``make check-clocks`` in run ``signoff_25``). These insertion delays are in the timing models. The
budgets outside the block at each port are those of *Interface*, section Timing at the ports.

Resets and bring-up
-------------------

``core_rst_n`` and ``ring_rst_n`` may come from any source. Each asserts asynchronously and is released
inside the block through two flops of its own clock, so the chip needs no synchronizer. What a reset of
each domain does is tabled in *Specification*, section Resets, and its timing at the ports is given in
*Interface*, section Resets. In short:

* A core reset alone idles the output, returns the lanes to hunt, clears the counters and the core's
  copy of the configuration, and keeps the ring registers. Once it is released the block offers the
  abort beat (``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` set, ``m_axis_tkeep`` zero)
  after edge 3, so a consumer that saw a packet begin before the reset sees it end with an error. The
  ring side then sends the configuration again, and the lanes hunt once it has arrived.
* A ring reset alone restores the register defaults (both lanes enabled, BIST run 0), which reach the
  core and re-enable any lane that software had disabled. Traffic continues.
* A core reset may be applied at any time. No port accepts a transfer while its domain is in reset.

The chip brings a copy up in this order:

#. Start ``core_clk`` and ``ring_clk`` with both resets asserted, ``scan_mode``, ``scan_en`` and
   ``scan_in`` low.
#. Release ``ring_rst_n``, then ``core_rst_n``, or both together. The lanes stay disabled until the ring
   side has sent the configuration, at most 200 ns after the later release.
#. Take the abort beat, which the block offers before any packet.
#. Let the PHY's lanes run. Each enabled lane hunts from its first valid word, and packets leave once
   both lanes are locked and paired (*Interface*, section Resets, gives the number of superframes).

Register ring
-------------

The ring is a byte-serial chain of nodes on ``ring_clk``. A copy's ``ring_in_data`` and
``ring_in_valid`` come from the previous node or the ring master, and its ``ring_out_data`` and
``ring_out_valid`` go to the next. Every byte leaves two ``ring_clk`` cycles after it entered. The frame
format and the handling of hop counts are in *Interface*, section Register ring, and the registers in
*Interface*, section Register map. The register map view lists every field with its reset value and the
domain that holds it.

The budget at each ring and BIST port is 20 ns outside the block in a 50 ns period. Between the two
copies the ring wire is short, and the block's own figures leave most of the period to it. At the slow
corner ``ring_out_*`` settles at most 2.58 ns after ``ring_clk`` at the pin and ``ring_in_*`` needs its
data within 47.3 ns, so setup has about 44.7 ns for the wire and the clock skew between the copies. At
the fast corner ``ring_out_*`` holds for at least 0.827 ns after the clock edge and ``ring_in_*`` needs
its data held for 0.270 ns, the clock's 50 ps hold uncertainty included, so ``ring_clk`` may reach the
second copy at most about 0.56 ns later than the first, plus the wire's own delay. The figures come from
the port timing of the block in the ``make views`` run of ``signoff_25``, which the timing models
reproduce within 10 ps.

Memory BIST
-----------

Software starts the memory BIST by writing BIST_CONTROL.run from 0 to 1 over the ring. The block then
runs March C- on its sixteen macros, one bank of each lane at a time, for 10,254 core cycles, and
``bist_done`` rises at the pins about 10,400 core cycles after the ring write (*Interface*, section Memory
BIST, gives the tolerance). ``bist_fail`` is valid while ``bist_done`` is high, and BIST_FAIL_LO and
BIST_FAIL_HI give the failing macros. While the test runs the lanes are disabled, the packet in progress
is cut and the output carries no packets. Writing run to 0 clears the results. Both pins are ring-domain
registers and may be read by the chip's test controller on ``ring_clk``.

Scan
----

The block is fully scanned. ``scan_mode`` high selects the scan clocks at every clock root, bypasses the
reset synchronizers (the reset pins then act directly on the flops) and holds every macro's clock gate
off, so no macro is clocked in a test mode. The flops fall into four shift groups, interleaved across the
die, and each group has its own clock pin ``scan_clk<g>``.

================================= ======================================================================
Item                              Value
================================= ======================================================================
Chains                            32, ``scan_in[c]`` to ``scan_out[c]``, each within one shift group
Group of chain *c*                *c* mod 4, so eight chains on each scan clock
Length                            390 to 392 flops (run ``signoff_25``)
Shift                             ``scan_en`` high, both reset pins held released, clocks staggered by
                                  3 ns (``scan_clk0`` to ``scan_clk3`` rising at 0, 3, 6 and 9 ns),
                                  25 MHz
Capture                           ``scan_en`` low, one group's clock pulsed in each capture cycle
Budgets                           16 ns outside the block at every port, 40 ns period
Functional use                    ``scan_mode``, ``scan_en`` and ``scan_in`` tied low; ``scan_out`` is
                                  then low
================================= ======================================================================

The stagger keeps at most a quarter of the flops switching on any shift edge, and the chip's routing of
the four scan clocks must keep it. With the pins 3 ns apart the nearest groups' edges at the flops are
2.57 ns apart at the slow corner against the 2 ns required (``make check-clocks`` in run
``signoff_25``), so the chip may lose at most about 0.57 ns of the stagger before the pins.

The shift groups are interleaved across the die, so most functional paths run from one group to another.
Capture is timed with the four clocks aligned and 50 ps of hold uncertainty, but the chip's clock routing
and the tester do not hold the four scan clock pins to that. Test patterns must therefore pulse only one
group's capture clock in each capture cycle. A pattern that captures in several groups uses one capture
cycle per group, in any order. With one clock pulsed, a path from another group starts and ends at flops
whose clocks are still, and it cannot race. The two copies' chains are independent and may share the
tester's scan clocks.

Spare cells
-----------

The layout of release 1.7 holds no spare cells, so no change can be made to it in metal alone. A later
change needs a new layout, or an ECO of its own that brings the cells it needs.

Wires with non-default rules
----------------------------

The layout carries two non-default rules. ``CTS_NDR_0`` is the clock tree builder's own, on the trunks
of the trees. ``quiet_spacing`` doubles the spacing on Metal2 to Metal5 for the nets that must stay
quiet: every other clock net, and the ``scan_en``, ``scan_mode`` and BIST select trees, which are
constant in the functional mode. The final DEF defines both under ``NONDEFAULTRULES`` and marks each net
that carries one with ``+ NONDEFAULTRULE``. A chip-level router that routes over or beside the block's
edge must keep the rule's spacing to these wires, and a route into a port whose net carries a rule must
carry the same rule, so that the spacing holds across the edge.

=========== ============ ============== ==================
Layer       Width (um)   ``CTS_NDR_0``  ``quiet_spacing``
                         spacing (um)   spacing (um)
=========== ============ ============== ==================
Metal1      0.16         0.52           default
Metal2      0.20         0.56           0.42
Metal3      0.20         0.44           0.42
Metal4      0.20         0.56           0.42
Metal5      0.20         0.44           0.42
TopMetal1   1.64         1.64           default
=========== ============ ============== ==================

``CTS_NDR_0`` also gives TopMetal2 (2.0 um wide, 4.0 um apart), where the block has no wires.

================= ===== =============================== ========================== ==============================================
Rule              Nets  Port nets                       Nearest to the edge (um)   Nearest without a port (um)
================= ===== =============================== ========================== ==============================================
``CTS_NDR_0``     122   6 (``core_clk``, ``ring_clk``,  0.5 (``ring_clk``)         0.6 (``clknet_0_u_test_clocks_core_root_0_``)
                        ``scan_clk0`` to ``3``)
``quiet_spacing`` 5,736 2 (``scan_en``, ``scan_mode``)  0.5 (``scan_en``)          1.8 (``net128010``)
================= ===== =============================== ========================== ==============================================

The figures are those of the final DEF of run ``signoff_25``, measured by ``eco/metal/ndr_edges.py``:
the nets marked ``+ NONDEFAULTRULE``, and the nearest distance from the centre line of a wire, or the
centre of a via, of the rule's nets to the DIEAREA outline, the wire's half width not taken off. The
six clock ports and the two scan control ports carry their rules out to their pins. The rules
``clock_wide``, ``double_spacing`` and ``triple_spacing`` of the release 1.4 ECO are not part of this
layout.

Two copies
----------

Each copy is placed with its own PHY in its notch. A copy may be mirrored but not turned by 90
degrees, because its macros may not be. The copies share ``ring_clk`` and are chained on the register
ring, the first copy's ``ring_out_*`` feeding the second copy's ``ring_in_*``, so software reaches the
first with hop 0 and the second with hop 1. Each adds two ring cycles to the ring's latency. Each copy
draws its own IR budget from its own taps.

Hand-off views
--------------

``make views`` writes the views from the final layout into ``build/demmin_rx/views_out`` and checks each
as it is written. None of them is kept in the repository.

============================== ===================================================================
View                           Use
============================== ===================================================================
``demmin_rx.gds``              the layout, merged with the chip's GDS
``demmin_rx.lef``              the abstract for the chip's floorplan, placement and routing: the L
                               on OVERLAP, the pins, and blockages on Metal1 to TopMetal1
``demmin_rx_MODE_CORNER.lib``  timing models for the modes ``func``, ``shift`` and ``capture`` at the
                               ``slow`` and ``fast`` corners, for timing the chip with the block as
                               one cell
``demmin_rx.v``                the final netlist, for gate-level simulation and flat timing
``demmin_rx_CORNER.spef``      the block's parasitics at each corner, for flat timing with the netlist
``demmin_rx_MODE.sdc``         the block's own constraints in each mode
``demmin_rx_registers.csv``    the register map for the ring's software and the chip's register
                               documentation
============================== ===================================================================

The timing models reproduce the block's own port timing within 10 ps when they are used as the block
was timed: with propagated clocks, with the block's 5% on-chip variation applied as a timing derate (the
models' delays from the clock pins carry none, their setup and hold checks already hold it) and with
the slews and loads of the block's constraints. With ideal clocks OpenSTA takes the block's clock
insertion delay out of the models' arcs, as it does for any register clocked ideally, so the chip's
ideal-clock timing sees the block as if its flops sat at the pins.

The models leave out the block's path exceptions, which changes them in two places:

* In ``func``, the bound of one core period on ``core_rst_n`` and ``ring_rst_n`` to their reset
  synchronizers. The models time these pins against a full period of their clock instead, 1.4 ns
  (``core_rst_n``) and 42 ns (``ring_rst_n``) more than the block allows at the slow corner. The block
  meets the bound on its own, and the chip needs no timing on these asynchronous inputs beyond it.
* In ``shift``, the bound of one scan period on the D pins of the scan flops and the enables of the
  clock gates, which ``scan_en`` deselects. The models time the functional inputs (``lane*``,
  ``m_axis_tready``, ``ring_in_*``) into the flops of every group against the staggered scan clocks and
  with hold checks, so their slack falls from about 37 ns to about 1.5 ns and they show hold checks that
  the block does not have. These arcs are pessimistic and can be ignored in shift.

The constraints are the block's own, written from its sign-off session with every query resolved to
names of the delivered netlist. They reproduce the block's timing with the netlist and its parasitics.
Their port budgets are taken from the mean clock arrival at the block's port registers (the reference pin
of each input and output delay), not from the clock pin. They are not meant for the chip's own
constraints, which time the block through its models.
