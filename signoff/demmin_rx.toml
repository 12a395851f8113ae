include = ["signoff/demmin_rx.limits.toml", "signoff/demmin_rx.common.toml"]
design = "design.json"

[files]
synth = "build/synth/demmin_rx.v"
def = "build/demmin_rx/6_final.def"
gds = "build/demmin_rx/final.gds"

# the kit's extra rules run on one core and take over an hour on this die; a release leaves them out too
[decks]
extra_rules = false
