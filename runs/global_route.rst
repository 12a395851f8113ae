Clock leaves across the channels
================================

The tree of ``clock_tree.rst`` met 0.13 ns of spread on placement estimates, but its first global
route spread ``core_clk`` over 1.07 ns at the slow corner. Hold then failed by up to 0.47 ns at the
fast corner, repair added 1,950 hold buffers, most of them in the bank channels, and the incremental
route around them left three gcell edges short of tracks. Setup ended at -3.92 ns on the read data
of lane 1::

  [WARNING GRT-1288] Incremental routing left 2589 tracks of overflow above the least that the routes
  held; 3 gcell edges have more wires than free tracks, and the tightest area is near (1987.2, 475.2) um.

Cause
-----

The latest flops sat in the channels of lane 1's stack. The builder had grouped sinks by distance
alone, so a leaf could hold flops of two channels, 139 um apart across a macro. Over the macros only
TopMetal1 runs upright, and it is crowded, so the global router took such nets out of one channel's
mouth and into the next: ``clknet_leaf_366`` drove 0.19 pF for eight flops, and the trunk
``clknet_6_19_0`` ran 2.6 mm along Metal5 round the stack for a hop of 370 um. The read-data
multiplexers of each lane, which placement put inside the channels, cross between channels in the
same way.

Fix
---

A leaf now spans at most 120 um, which keeps its sinks in one channel, and the trunks keep to Metal4
to TopMetal1. Two rounds of repair follow the global route, since the buffers of the first round
moved some read-data nets onto longer routes.

=============================  ============  ============  ============  ============
After global routing           By count      Trunks on     Leaves        Leaves
                               alone         Metal4 up     of 50 um      of 120 um
=============================  ============  ============  ============  ============
Leaf buffers                   1,588         1,588         5,486         2,426
``core_clk`` spread, slow      1.07 ns       0.87 ns       0.42 ns       0.34 ns
``core_clk`` spread, fast      0.83 ns       0.65 ns       0.27 ns       0.22 ns
Setup, one round of repair     -3.92 ns      -5.11 ns      --            -0.46 ns
Setup, two rounds              --            --            --            +0.59 ns
Hold, slow and fast            +0.21,        +0.17,        --            +0.14,
                               -0.003 ns     -0.01 ns                    +0.10 ns
Overflow after repair          3 edges       5 edges       --            none
=============================  ============  ============  ============  ============

Leaves of 50 um needed 5,486 buffers and left setup at -8.4 ns before repair, so 120 um was kept. A
global route that keeps to the tracks (``-keep_to_tracks``) left 43 gcell edges short and was
dropped. Routing the clock nets first changed nothing.

Not fixed: the read-data multiplexers still stand inside the channels and cross between them, which
is a matter for placement (see ``routed.rst``).
