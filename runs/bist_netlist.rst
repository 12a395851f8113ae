Memory BIST on the final netlist
================================

``make bist-netlist`` runs the bench's ``test=bist`` on ``build/demmin_rx/6_final.v`` in four states,
with the kit's cell models and its behavioural model of the SRAM macro, from unknown values. The run
writes the BIST control register over the ring in mid-traffic, waits for ``bist_done`` and reads the
status and both bytes of the fail map back over the ring. On the final layout of commit 427a8e3::

  BIST done after 10316 cycles
  15290 cycles, 466 beats, 18 packets ended, 1 cut, 7 lost
  BENCH PASS

The bench accepts 9,984 to 10,816 cycles from the start to ``bist_done``. The sign-off's own gate
simulation of the same run on that netlist, with cells from Liberty and from three random starts and
all ones, passed too.

The target was seen to fail on a copy of the netlist in which bit 63 of ``A_BIST_DIN`` of the macro
``u_lane1.u_buffer.g_bank[2].u_bank.u_half1.u_macro`` was tied high::

  edge 11843: bist_fail rose while the BIST ran
  edge 11998: BIST fail map: register 05 reads 20, expected 00 under mask ff
  BENCH FAIL

Bit 5 of the upper fail map byte is lane 1, bank 2, second macro, the one that was broken. The memory
unit testbench's fault runs, which check ``bist_fail`` and the exact fail map for stuck cells in four
macros, run in CI as part of ``unit_memory``; they passed on the sources of commit 427a8e3.
