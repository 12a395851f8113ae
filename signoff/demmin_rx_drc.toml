include = ["signoff/demmin_rx.limits.toml", "signoff/demmin_rx.common.toml"]
name = "demmin_rx-drc"
design = "design.json"

[files]
synth = "build/synth/demmin_rx.v"
def = "build/demmin_rx/6_final.def"
gds = "build/demmin_rx/final.gds"

# the kit's main and extra rules on the main layout, run by make signoff with --only drc; the extra rules
# run on one core and take over an hour on this die
[decks]
extra_rules = true
