Supply grid
===========

The plan's grid is Metal1 rails under a Metal5 and TopMetal1 mesh. Built that way, with the rails
joined to TopMetal1 by stacked vias, the grid generator stopped: it found every rail unconnected,
because Metal1 and Metal5 run the same way and it looks for the rails' next layer up. Laying Metal5
in a second pass, on rails of its own net, left only fragments of it, since the stacked vias of the
other net cut every such strap.

The grid now joins the rails to the mesh through short Metal4 straps under the TopMetal1 ones (1.2 um
wide at the TopMetal1 pitch of 50.16 um), outside the macros. Over the macros there is still only
Metal5 and TopMetal1, and the macro grid's Metal5 straps cross the macros' Metal4 supply pins. The
grid then builds in one pass and both nets are connected throughout, macro pins included.

=================================  ==========================
Figure                             Value
=================================  ==========================
Vias the generator could not set   16, each where a Metal5 strap ends at a macro's keep-out under a
                                   TopMetal1 strap
Supply pins                        TopMetal1, three on top and two on the right, a rail
=================================  ==========================

A first static estimate on the placed design (``placement.rst``) gave 1.40% on VDD at 41.8 mW. Not
checked: the drop at the measured peaks, and current density.
