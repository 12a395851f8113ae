DRC with the kit's extra rules
==============================

The sign-off configuration sets ``[decks] extra_rules = false``, because the kit's extra rules run on
one core and take over an hour on this die, and a release of over 10,000 cells leaves them out as
well. To see whether the layout breaks any of them, the drc check was run once with the extra rules
on, from a copy of ``signoff/demmin_rx.toml`` that differed only in that key and was not committed::

  signoff run build/full_drc.toml --only drc --out build/signoff_drc_full

The layout was the final GDS of commit 427a8e3, the same file (by its checksum in the report) that the
whole sign-off run on that commit checked with the main rules alone.

Result
------

No marker. The run took 5,402 s, of which 4,954 s went to the largest part of the extra rules on one
core::

  PASS  drc          3 of 3 items passed, 5402 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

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
layout has no metal fill. The extra rules stay off in the sign-off configuration, so a later layout
is not checked against them unless this run is repeated.
