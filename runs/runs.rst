Runs
====

Runs of the flow through global placement. Slack is the functional mode's at the slow corner with
ideal clocks, placement parasitics, scan flops and clock gates in place, 5% derates and 230 ps of
setup uncertainty; hold is read before the clock tree and is not judged there. Overflow is that of a
trial global route after placement. Area is the placed cells, macros included; utilization counts
cells and macros over the L-shaped core at the first placement.

===================  =============  =======  ======  =========  ========  ===  =======  ==================  ====  ==========  ===========
Run                  Outline (um)   Channel  Chains  Stage      WNS (ns)  TNS  Hold     Overflow            DRC   Area (mm2)  Utilization
===================  =============  =======  ======  =========  ========  ===  =======  ==================  ====  ==========  ===========
``outline``, plan    2,240 x 1,680  60 um    16      placement  +0.77     0    -0.71    12% short, 162%     --    2.184       77.7%
``outline``          2,720 x 2,040  60 um    16      placement  +0.65     0    -0.73    5% short, 229%      --    2.185       52.6%
``channels``         2,720 x 2,040  80 um    16      placement  +1.15     0    -0.70    none short          --    2.184       52.6%
``placement``        2,720 x 2,040  80 um    16      placement  +1.07     0    -0.70    none short          --    2.184       52.6%
``scan_chains``      2,720 x 2,040  80 um    32      placement  +1.26     0    -0.70    none short          --    2.183       52.6%
``ci_cb09b2f``       2,720 x 2,040  80 um    32      placement  +1.29     0    -0.71    none short          --    2.188       52.7%
===================  =============  =======  ======  =========  ========  ===  =======  ==================  ====  ==========  ===========

"Short" is the share of the die where the trial route found fewer free tracks than wires, and the
peak load there. No run was routed, so no DRC count exists yet.

Records: ``ci_cb09b2f.rst``, ``outline.rst``, ``channels.rst``, ``placement.rst``, ``scan_chains.rst``, ``constraints.rst``
and ``grid.rst``. The tools' own lines behind them are in ``tools/logs.rst``.
