DRC with the kit's extra rules
==============================

The sign-off configuration sets ``[decks] extra_rules = false``, because the kit's extra rules run on
one core and take over an hour on this die, and a release of over 10,000 cells leaves them out as
well. To see whether the layout breaks any of them, the drc check was run with the extra rules
on, from a copy of ``signoff/demmin_rx.toml`` that differed only in that key and was not committed::

  signoff run build/full_drc.toml --only drc --out build/signoff_drc_full

It ran three times: on the final GDS of commit 427a8e3, on that of run ``signoff_8`` (commit 62d8fee,
SHA-256 2730aac2...38ccb8bb), and on the closing layout, the final GDS of run ``signoff_9`` (commit
9916f35, ``closing.rst``), whose SHA-256 1fb187eb...4a4902fc is the same in that run's report and in
this one. The last two went alongside the sign-off runs of those layouts, from a copy of the
configuration in each clone's build folder.

Result
------

No marker on any of the three layouts. On the closing layout the run took 4,800 s, most of it in the
largest part of the extra rules on one core (4,994 s on 62d8fee, 5,402 s on 427a8e3)::

  PASS  drc          3 of 3 items passed, 4800 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The marker databases of the closing layout, by part of the deck:

======================================================  =====  =======
Part of the deck                                        Rules  Markers
======================================================  =====  =======
Main rules: front end, wells, back end                  590    0
Extra rules: latch-up (LU.a, LU.c, LU.c1, LU.d, LU.d1)  5      0
Extra rules: devices, front-end layers, seal, pads      179    0
Extra rules: metals, vias, slits, fill layers           88     0
Total                                                   862    0
======================================================  =====  =======

The rule counts are those of the report's ``deck`` item (862 with the extra rules, 590 in the
whole sign-off run without them), split by the categories of each marker database.

Not checked
-----------

The macros are black boxes to the deck, as in every sign-off run. Density was not checked, since the
layout has no metal fill. The extra rules stay off in the sign-off configuration, so a layout is
checked against them only where this run is repeated: on 1.1's (``release_1_1.rst``) and on 1.2's
below.

Release 1.2
-----------

The same command ran on the final GDS of run ``signoff_14`` (clean clone of a132370, SHA-256
17458f82...b1ce52fba, the same in that run's report and in this one), from a copy of the configuration
in the clone's build folder that differed only in ``extra_rules = true``::

  PASS  drc          3 of 3 items passed, 2732 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The ``deck`` item ran 862 rules, and none of the nine marker databases (the main rules' front end,
wells and back end, and the six parts of the extra rules) holds a marker. The macros stay black
boxes and density was not checked, as above.

Release 1.3
-----------

The same command ran on the ECO's final GDS of run ``eco_1`` (working build of 956abb9, SHA-256
06eea385...09b4daeb18f4fb3bc902a78a9ef7088, the GDS that ``signoff_15`` and ``signoff_16`` built on a
clean clone), from a copy of the ECO configuration and its shared part in the build folder that
differed only in ``extra_rules = true``::

  PASS  drc          3 of 3 items passed, 2866 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The ``deck`` item ran 862 rules with no marker. The macros stay black boxes and density was not
checked, as above.

Release 1.5
-----------

From release 1.5 ``make signoff`` runs the deck with its extra rules on the final GDS as a counted
check, from the committed configuration ``signoff/demmin_rx_drc.toml``, which differs from
``signoff/demmin_rx.toml`` only in ``extra_rules = true``::

  signoff run signoff/demmin_rx_drc.toml -j 2 --only drc --out build/signoff/drc_full

In the closing run ``signoff_22`` (clean clone of ae623b6) it checked the delivered GDS, SHA-256
a697c4d4...0ac916ecdc9b05d569faa1ac8d3f1b32, the same in the report's inputs and in the main
sign-off's::

  PASS  drc          3 of 3 items passed, 6603 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The ``deck`` item ran 862 rules, and none of the four marker databases (front end, wells, back end and
the extra rules) holds a marker. The same check in the rehearsal of that command on commit 838909a,
whose layout has the first lane mends, passed as well (7345 s, no marker). The macros stay black boxes
and density was not checked, as above.

Release 1.6
-----------

In the closing run ``signoff_24`` (clean clone of 28bfb4a) the same command checked the delivered GDS,
SHA-256 3808f790e86467ac5280b5981be93884493939fefcdc7f67e797e0fa7344dca9, the same in the
report's inputs and in the main sign-off's::

  PASS  drc          3 of 3 items passed, 6393 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The ``deck`` item ran 862 rules, and none of the four marker databases holds a marker. The first run of
that layout, ``signoff_23``, stopped the deck when the run was ended early, so it gave no result.

Release 1.7
-----------

In the closing run ``signoff_25`` (clean clone of 309d0de) the same command checked the delivered GDS,
SHA-256 7fbaee1e42b97a601d8ab8f01280dd13c5aca748faae0befd23a27520db7aad2, the same in the
report's inputs and in the main sign-off's::

  PASS  drc          3 of 3 items passed, 5424 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The ``deck`` item ran 862 rules, and none of the four marker databases (front, back, wells, extra)
holds a marker.
