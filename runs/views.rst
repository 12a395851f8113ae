Hand-off views
==============

``make views`` ran on the final layout that ``make gds`` built from commit ``427a8e3`` (the layout of
the sign-off runs), with ``PNR_THREADS=4``. It wrote 15 files to ``build/demmin_rx/views_out`` in 11 min
from an empty views folder, and every check passed. Only the views were built. The layout stages were up
to date by content and none of them ran.

Results
-------

===================================== ======================================================================
Check                                 Result
===================================== ======================================================================
Abstract                              550 pins on their planned edges and layers, the L on OVERLAP (two
                                      rectangles), Metal1 to TopMetal1 blocked, nothing on TopMetal2
Constraints, ``func``                 4,562 names found in the delivered netlist, no warning, clocks
                                      ``core_clk`` and ``ring_clk``, every port timed, constant or a clock
Constraints, ``shift``                29,810 names found, no warning, the four scan clocks
Constraints, ``capture``              4,839 names found, no warning, the four scan clocks
Parasitics                            every driver annotated, both corners, in each timing session
Models, ports and clocks              548 ports in each model and the netlist, arcs from the mode's clocks
Models, ``func``                      950 of 952 checks within 10 ps at each corner (worst -4.8 ps slow,
                                      -1.5 ps fast), 2 changed by a dropped exception
Models, ``shift``                     2,544 of 3,920 within 10 ps (worst -7.3 ps slow, -1.7 ps fast),
                                      1,376 changed by dropped exceptions
Models, ``capture``                   3,944 of 3,944 within 10 ps (worst -7.3 ps slow, -1.7 ps fast)
Register map                          16 registers, 26 fields, agrees with the interface tables
===================================== ======================================================================

How the models are compared
---------------------------

Each model is read as the only cell of a top level with the block's ports, in an OpenSTA session of its
own, with the delivered constraints' clocks, loads and derates. The flat block is timed from the
delivered netlist and parasitics with the same mode's constraints, set_driving_cell left out as for
the model. In both, every data port gets a zero input or output delay against each of its clocks in
turn, and its worst setup and hold slack is compared. A check that differs by more than 10 ps fails,
unless the block timed without any path exception agrees with the model within 10 ps, in which case it
is listed as dropped.

The first comparison, with ideal clocks and no derating in the model's session, was off by the block's
clock insertion (1.37 ns on setup and 2.30 ns on hold at ``lane0_data``) and by 5% on every output.
With ideal clocks the model's minimum and maximum clock tree paths are taken out of its arcs, and its
delays from the clock pins carry no derating while its checks do. With propagated clocks and the
constraints' 0.95 and 1.05 derates the two agree, as the table shows. The 10 ps tolerance covers the
interpolation of the models' tables at the 20 fF load between their 1 fF and 39 fF points. The largest
difference seen is 7.3 ps.

Exceptions that the models drop
-------------------------------

Exceptions with ``-to`` or ``-through`` are left out of the models. The comparison shows that the
``-from`` bound on the resets is left out too, and that the hold false path from the resets has the
same result in both.

========================================================= ==================================================
Exception                                                 Effect on the model (slow corner)
========================================================= ==================================================
``set_max_delay 7.757 -from`` the reset ports (``func``)  recovery of ``core_rst_n`` and ``ring_rst_n``
                                                          timed against a full period: slack 8.69 and
                                                          49.4 ns against the block's 7.26 and 7.04 ns
``set_max_delay 40 -to`` the scan flops' D pins and the   functional inputs timed into every group against
clock gates' enables (``shift``)                          the staggered clocks: worst setup slack 1.48 ns
                                                          against the block's 37.3 ns, and hold checks
                                                          (worst -1.86 ns at a zero budget) that the block
                                                          does not have
``set_false_path -hold -to`` the same pins (``shift``)    part of the row above
``set_max_delay`` and ``set_false_path -hold`` between    none at the ports, which each lie in one domain
the two clocks (``func``)
========================================================= ==================================================

In ``shift`` the model is also up to 1.41 ns looser where a group's own clock captures, because the
block's bound ignores clock latency. Both effects stand in *Integration*, section Hand-off views.

Failures on bad inputs
----------------------

Each check was run once on a changed copy of its input, and each exited with 1:

============================================================= ============================================
Bad input                                                     Faults reported
============================================================= ============================================
CONTROL's reset 0x01 in a copy of the interface document      1
Counters 0 and 2 swapped in a copy of ``event_counters``      2
BIST_CONTROL written at 0x06 in a copy of ``register_file``   1, before the document is read
Abstract with one ``lane0_data`` pin on Metal3 and a VDD      3 (the layer, the VDD shape's edge and its
shape on TopMetal2 inside the corner region                   layer)
``func`` constraints with one reference pin renamed           1, before the constraints are loaded
The ``func`` fast model against the slow block                950 of 952 checks
The ``func`` slow model with 20 ps added to one output arc    1
============================================================= ============================================

Some of the lines::

  FAIL 0x01 CONTROL: reset 0x01 in the document, 0x03 in the RTL
  FAIL 0x08 LANE0_CORRECTED: counts lane0_uncorrectable in the RTL
  FAIL register_file: bist_run is written at 0x06, which does not read back
  FAIL lane0_data[0]: shape at (799.10 1020.00) is on Metal3, not Metal2
  FAIL VDD: shape at (1400.00 1100.00) is on TopMetal2, not TopMetal1
  FAIL no pins u_lane1.u_buffer.g_bank[1].u_bank.din_q[38]$_DFFE_PP__X/CLK in build/demmin_rx/views_out/demmin_rx.v
  FAIL m_axis_tvalid core_clk setup: model 4.370358, block 4.388567, block without exceptions 4.388567

Unchecked
---------

* The models are compared at the slews and loads of the constraints only (ideal input slews, 20 fF
  loads). Their tables at other slews and loads are not compared.
* The GDS is copied from ``make gds`` and checked only by the sign-off's DRC and LVS, not by the views.
* The abstract's antenna figures and blockage shapes inside the L are written by the tool and not
  checked beyond their layers and the notch.
* The register map is held to the RTL's register file and the interface tables. The behaviour behind
  each field (handshake, snapshots) is the testbench's.
* The check reads the models in OpenSTA only.
