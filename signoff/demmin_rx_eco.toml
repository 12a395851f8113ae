include = ["signoff/demmin_rx.limits.toml", "signoff/demmin_rx.common.toml"]
name = "demmin_rx-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/demmin_rx.v"
def = "build/eco/demmin_rx/6_final.def"
gds = "build/eco/demmin_rx/final.gds"

[frozen]
start = "build/demmin_rx/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the late change moves no cell of the start
[[goal]]
figure = "cells_moved"
max = 0

# 600 ns of skew and 8 cycles of valid gaps held back on the later lane
[[goal]]
figure = "bench_max_paired_skew_cycles"
min = 85
