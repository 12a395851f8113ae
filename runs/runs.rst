Runs
====

Runs of the flow. Slack is the functional mode's at the slow corner with scan flops and clock gates
in place, 5% derates and 230 ps of setup uncertainty. Up to placement the clocks are ideal, the
parasitics are estimated from the placement, and hold is read before the clock tree and is not
judged there. From the clock tree on the clocks are propagated, hold is the worse of the slow and the
fast corner, and the wires are estimated from the placement (tree), taken from the global routes
(global) or extracted (routed, with capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one). Overflow is that of a trial global route after placement, or of the flow's own
global route. Area is the placed cells, macros included; utilization counts cells and macros over the
L-shaped core at the first placement.

===================  =============  =======  ======  =========  ========  ===  =======  ==================  ====  ==========  ===========
Run                  Outline (um)   Channel  Chains  Stage      WNS (ns)  TNS  Hold     Overflow            DRC   Area (mm2)  Utilization
===================  =============  =======  ======  =========  ========  ===  =======  ==================  ====  ==========  ===========
``outline``, plan    2,240 x 1,680  60 um    16      placement  +0.77     0    -0.71    12% short, 162%     --    2.184       77.7%
``outline``          2,720 x 2,040  60 um    16      placement  +0.65     0    -0.73    5% short, 229%      --    2.185       52.6%
``channels``         2,720 x 2,040  80 um    16      placement  +1.15     0    -0.70    none short          --    2.184       52.6%
``placement``        2,720 x 2,040  80 um    16      placement  +1.07     0    -0.70    none short          --    2.184       52.6%
``scan_chains``      2,720 x 2,040  80 um    32      placement  +1.26     0    -0.70    none short          --    2.183       52.6%
``ci_cb09b2f``       2,720 x 2,040  80 um    32      placement  +1.29     0    -0.71    none short          --    2.188       52.7%
``clock_tree``       2,720 x 2,040  80 um    32      tree       +1.18     0    +0.10    --                  --    2.271       52.7%
``global_route``     2,720 x 2,040  80 um    32      global     +0.02     0    +0.08    none short          --    2.287       52.7%
``signoff_1``        2,720 x 2,040  80 um    32      sign-off   +0.19     0    -0.15    none                0     2.316       52.7%
``signoff_2``        2,720 x 2,040  80 um    32      sign-off   +0.62     0    +0.07    none                1     2.330       52.7%
``signoff_3``        2,720 x 2,040  80 um    32      sign-off   +0.18     0    +0.07    none                0     2.318       52.7%
``signoff_4``        2,720 x 2,040  80 um    32      sign-off   +0.84     0    +0.07    none                0     2.321       52.7%
``signoff_5``        2,720 x 2,040  80 um    32      sign-off   +0.83     0    +0.07    none                0     2.321       52.7%
``clock_channels``   2,720 x 2,040  80 um    32      sign-off   +0.78     0    +0.10    none                --    --          52.7%
``signoff_6``        2,720 x 2,040  80 um    32      sign-off   +0.17     0    +0.11    none                0     2.316       52.7%
``signoff_7``        2,720 x 2,040  80 um    32      sign-off   +0.50     0    +0.11    none                0     2.316       52.7%
``signoff_8``        2,720 x 2,040  80 um    32      sign-off   +0.50     0    +0.11    none                0     2.316       52.7%
``signoff_9``        2,720 x 2,040  80 um    32      sign-off   +0.39     0    +0.11    none                0     2.316       52.7%
``gating_1``         2,720 x 2,040  80 um    32      global     --        --   --       11% short, 341%     --    --          49.4%
``gating_2``         2,720 x 2,040  80 um    32      tree       --        --   --       --                  --    --          49.4%
``work_10``          2,720 x 2,040  80 um    32      sign-off   +0.68     0    +0.10    none                0     2.223       49.4%
``signoff_10``       2,720 x 2,040  80 um    32      sign-off   +0.68     0    +0.10    none                0     2.223       49.4%
``signoff_11``       2,720 x 2,040  80 um    32      sign-off   +0.68     0    +0.10    none                0     2.223       49.4%
``area_1``           2,652 x 1,988  80 um    32      global     --        --   --       300 edges short     --    --          52.1%
``area_2``           2,652 x 1,988  80 um    32      global     +0.97     0    +0.08    none short          --    2.170       52.1%
``signoff_12``       2,652 x 1,988  80 um    32      sign-off   +0.78     0    +0.09    none                1     2.187       52.1%
``signoff_13``       2,652 x 1,988  80 um    32      sign-off   +0.78     0    +0.09    none                0     2.187       52.1%
``signoff_14``       2,652 x 1,988  80 um    32      sign-off   +0.78     0    +0.09    none                0     2.187       52.1%
``eco_1``            2,652 x 1,988  80 um    32      sign-off   +0.78     0    +0.09    none                0     2.206       52.1%
``signoff_15``       2,652 x 1,988  80 um    32      sign-off   +0.78     0    +0.09    none                0     2.206       52.1%
``signoff_16``       2,652 x 1,988  80 um    32      sign-off   +0.78     0    +0.09    none                0     2.206       52.1%
``metal_r1``         2,652 x 1,988  80 um    32      final      +0.92     0    +0.05    none                0     2.206       52.1%
``signoff_17``       2,652 x 1,988  80 um    32      sign-off   +0.94     0    +0.05    none                0     2.206       52.1%
``signoff_18``       2,652 x 1,988  80 um    32      sign-off   +0.39     0    +0.06    none                0     2.206       52.1%
``metal_ant_1``      2,652 x 1,988  80 um    32      sign-off   +0.39     0    +0.07    none                0     2.206       52.1%
``trial_1``          2,652 x 1,988  80 um    32      sign-off   +0.87     0    +0.10    none                0     2.190       52.1%
``trial_2``          2,652 x 1,988  80 um    32      sign-off   +0.35     0    +0.11    none                0     2.191       52.1%
``signoff_22``       2,652 x 1,988  80 um    32      sign-off   +0.89     0    +0.09    none                0     2.199       52.2%
``trial_3``          2,652 x 1,988  80 um    32      final      +0.98     0    +0.11    none                --    --          52.3%
``trial_4``          2,652 x 1,988  80 um    32      final      +0.68     0    +0.11    none                --    2.221       52.3%
``signoff_23``       2,652 x 1,988  80 um    32      sign-off   +0.67     0    +0.08    none                0     2.221       52.3%
``signoff_24``       2,652 x 1,988  80 um    32      sign-off   +0.67     0    +0.08    none                0     2.221       52.3%
``trial_5``          2,652 x 1,988  80 um    32      sign-off   +0.41     0    +0.08    none                0     --          52.3%
``trial_6``          2,652 x 1,988  80 um    32      sign-off   +0.89     0    +0.08    none                0     2.231       52.3%
``trial_17``         2,652 x 1,988  80 um    32      sign-off   +0.89     0    +0.08    none                0     2.227       52.3%
``signoff_25``       2,652 x 1,988  80 um    32      sign-off   +0.89     0    +0.08    none                0     2.227       52.3%
``signoff_26``       2,652 x 1,988  80 um    32      sign-off   +0.89     0    +0.08    none                0     2.227       52.3%
===================  =============  =======  ======  =========  ========  ===  =======  ==================  ====  ==========  ===========

"Short" is the share of the die where the trial route found fewer free tracks than wires, and the
peak load there. The ``signoff_`` rows are whole sign-off runs on the GDS of ``make gds``: slack is the
sign-off's on its own extraction, hold the worst of every mode and corner, and DRC the markers of its
routing and DRC checks. Their record is ``first_signoff.rst``; ``signoff_5`` (commit 37fa304) gave
SIGNOFF PASS. ``clock_channels`` (commit af90295) is the clock tree by bank channel, timed by the
sign-off's slack, clocks and electrical checks alone (``clock_channels.rst``). ``signoff_6`` (commit
0a03668) took the kit's via resistance in every stage and dropped the channel buffers; it failed on
two macro address pins over their slew limit and on the record of setup, which fell to +0.17 ns on one
read-select path, and led to the ECO of 21cd5b5. ``signoff_7`` is the closing ``make signoff`` of
21cd5b5 from a clean clone, SIGNOFF PASS, followed by the release run (``closing.rst``). ``signoff_8``
repeats it on 62d8fee, with the same figures. ``signoff_9`` is the closing ``make signoff`` of 9916f35,
whose flow extracts with OpenROAD as the sign-off does: SIGNOFF PASS and every project check passing. The ``global_route`` and ``clock_tree``
rows come from an earlier machine's runs. The runs of release 1.1 are in ``release_1_1.rst``:
``gating_1`` (commit a62ea82) put the bank channels' write-data gates at their flops' centre, which
fell into the next channel, and global routing stopped with 11% of the die short; ``gating_2`` (commit
99f616f) stopped at the clock tree, where front-end cells filled a channel and ten clock nets below the
gates reached across a stack; ``work_10`` (commit 8e81238, working build) passed the sign-off.
``signoff_10`` (commit 140526c, clean clone) gave SIGNOFF PASS with one project check failing, the
correlation, which ran beside the sign-off before its extraction existed; ``signoff_11`` (commit
7639d50) is the closing run. The runs of release 1.2 are in ``release_1_2.rst``: ``area_1`` (commit
1d32f37) stopped at global route on the new outline, ``area_2`` (commit b8185af, working build) with
the chains entering each channel once reached global route with no edge short, ``signoff_12`` (clean
clone of b8185af) failed on one routing marker and the abstract's supply pin check, and ``signoff_13``
(commit b54762f) is the closing run. ``signoff_14`` repeated it on a clean clone of a132370, the
release record's commit, with the same figures, and the release run on its layout passed. The runs of
release 1.3, the ECO, are in ``release_1_3.rst``, whose rows give the ECO layout: ``eco_1`` (commit
956abb9, working build) passed every check of the ECO's sign-off but record, ``signoff_15`` (clean clone
of 956abb9) passed both sign-offs and failed two project checks on the spares, and ``signoff_16`` (the
same clone at 7b84448) is the closing run. The runs of release 1.4, the metal-only ECO, are in
``release_1_4.rst``, whose rows give the 1.4 layout: ``metal_r1`` (working build, the first fix list,
flow's final timing) put 16 test nets over their glitch limit and one wide clock net over the antenna
rule, ``signoff_17`` (clean clone of b3a17fe) signed off 1.2 and 1.3 and failed the 1.4 sign-off on
five electrical pins, and ``signoff_18`` (clean clone of 8cb54fe, the route that holds the nets near
a limit) is the closing run, which signed off 1.2 and 1.3 and failed the 1.4 sign-off on antenna
alone (three nets). The trials ``metal_t1`` to ``metal_t3`` between them are described in the record.
``metal_ant_1`` is ``signoff_18``'s clone moved to 37a36ec (the antenna stage), with only the new stage,
final stage and GDS redone and the 1.4 sign-off alone run: SIGNOFF PASS, not a clean clone.
``signoff_19`` (clean clone of 158972a) signed off 1.2 and 1.3 and built the same 1.4 GDS as
``metal_ant_1``; its 1.4 sign-off was killed by the out-of-memory killer and, run again alone on that
build, gave SIGNOFF PASS (setup +0.395 ns, hold +0.066 ns). ``metal_t4`` to ``metal_t6`` are trials of
the route that also holds the quiet glitch victims (commits 4a3441e and 59c6707), on copies of
``signoff_18``'s build, described in ``release_1_4.rst``. ``signoff_20`` (clean clone of cff773c, that flow) is
the closing run of release 1.4: SIGNOFF PASS on 1.2, 1.3 and 1.4, the release run on its layout with
its records (d540252) passed, and the glitch, delay and current analyses of 1.4 leave the items listed
in ``remaining_1_4/``. ``ndr_1_4/ndr_edges.tsv`` is ``make metal-ndr-edges`` on the 1.4 layout of
``signoff_21`` (clean clone of 8544374), the same GDS as ``signoff_20``'s. The runs of release 1.5, a new layout of the
main flow, are in ``release_1_5.rst``: ``trial_1`` (clone of 520709d, the sources with 1.3's window)
passed every sign-off check but record, ``trial_2`` (clone of 16fbbbf, the first lane mends) passed
every layout check and failed the bench's checks on a fault of the bench, and ``signoff_22`` (clean
clone of ae623b6) is the closing run, SIGNOFF PASS with the glitch, delay and current analyses left in
``tb/pending``. The runs of release 1.6 are in ``release_1_6.rst``: ``trial_3`` and ``trial_4`` (the
main checkout, the spacing rule without and with the bound on the test routes), ``signoff_23`` (clean
clone of a8f9712, SIGNOFF PASS, cell kinds failed on the remap cells) and ``signoff_24`` (clean clone of
28bfb4a), the closing run, SIGNOFF PASS with the delay and current analyses left in ``tb/pending``.
The runs of release 1.7, the ECO stage's setup repair on the delay estimate's late wires, are in
``release_1_7.rst``: ``trial_5`` to ``trial_17`` in worktrees on copies of builds (the rows above are
those whose whole sign-off ran: ``trial_5`` failed electrical, ``trial_6`` and ``trial_17`` passed but
record) and ``signoff_25`` (clean clone of 309d0de), the closing run, SIGNOFF PASS with the delay and
current analyses left in ``tb/pending``; its clone had no lock copy beside it, and ``signoff_26`` (clean
clone of d9e20a2 beside the lock, the flow and the whole sign-off) built the same GDS and passed with
the lock compared.

Records: ``ci_cb09b2f.rst``, ``outline.rst``, ``channels.rst``, ``placement.rst``, ``scan_chains.rst``, ``constraints.rst``,
``grid.rst``, ``clock_tree.rst``, ``global_route.rst``, ``first_signoff.rst``, ``ir.rst``, ``mutants.rst``,
``clock_channels.rst``, ``extraction.rst``, ``router_markers.rst``, ``power_ir.rst``, ``bist_netlist.rst``,
``drc_full.rst``, ``views.rst``, ``bench_seeds.rst``, ``closing.rst``, ``gating_estimate.rst``,
``release_1_1.rst``, ``release_1_2.rst``, ``release_1_3.rst``, ``release_1_4.rst`` (with ``remaining_1_4/``),
``release_1_5.rst``, ``release_1_6.rst``, ``release_1_7.rst`` and
``stop_search.rst``. The tools' own lines behind them are in ``tools/logs.rst``.
