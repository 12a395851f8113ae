include = ["signoff/demmin_rx.limits.toml", "signoff/demmin_rx.common.toml"]
name = "demmin_rx-metal"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/demmin_rx.v"
def = "build/metal/demmin_rx/6_final.def"
gds = "build/metal/demmin_rx/final.gds"

# the kit's extra rules run on one core and take over an hour on this die; a release leaves them out too
[decks]
extra_rules = false

[frozen]
start = "build/eco/demmin_rx/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: the nets of eco/metal/fixes.tsv get non-default rules and are routed again on release 1.3's routed database, and the router moves some neighbouring wires to make way"

# no cell of the start is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# recorded only: the fixed nets and the neighbours that the router moved
[[goal]]
figure = "nets_rerouted"

# 600 ns of skew and 8 cycles of valid gaps held back on the later lane, in each skew run
[[goal]]
figure = "bench_min_paired_skew_cycles"
min = 85
