#!/usr/bin/env bash
# the whole flow to GDS, the sign-off command and the project's own checks on the final layout, for the
# release 1.2 start, the ECO of release 1.3 built on it and the metal-only ECO of release 1.4 on that
set -uo pipefail
CHECK_LOGS=build/signoff_checks
source "$(dirname "$0")/check_lib.sh"
final=build/demmin_rx
eco=build/eco/demmin_rx
metal=build/metal/demmin_rx
cores=${SIGNOFF_CORES:-5}
record=${SIGNOFF_RECORD:+--record}

# start
check start_flow make gds routed-picture
check start_floorplan make check-floorplan
check start_constraints make check-constraints

# ECO sources, synthesis and the start's GDS
check eco_start make eco-start
check eco_sources make eco-sources
check eco_synth make eco-synth

# From here on the ECO's make calls take the built layouts, sources and synthesis as they are (make -o):
# two calls side by side that both renew a stamp race on its temporary file. None of
# them redoes a stage or rewrites a stamp that the start's checks beside them are reading. The layout
# threads of those calls may then change too, which the route stamps would otherwise count as a change
# of the stage.
start_taken="-o $final/6_final.odb -o $final/final.gds"
eco_taken="-o $eco/6_final.odb -o $eco/final.gds -o build/eco/src/design.json -o build/eco/synth/demmin_rx.v"
metal_taken="-o $metal/6_final.odb -o $metal/final.gds"
eco_project="make $start_taken $eco_taken PNR_THREADS=4"
metal_project="make $start_taken $eco_taken $metal_taken PNR_THREADS=4"

# the start's sign-off with its power and drop at the shift peak and in the memory BIST, beside the
# layout stages of both ECOs, which need only the start's database, and the glitch analyses of the
# layouts of 1.3 and 1.4; the 1.3 analyses are the record before the fix and fail only when they
# cannot run
rm -f "$CHECK_LOGS"/*.status
commands[start_drop_shift]="signoff run signoff/demmin_rx.toml -j 2 --only power,ir -D workload=+test=shift_peak -D power_mode=shift --out build/signoff/shift_peak"
commands[start_drop_bist]="signoff run signoff/demmin_rx.toml -j 2 --only power,ir -D workload=test=bist --out build/signoff/bist"
commands[eco_layout]="make $start_taken eco-layout"
commands[metal_start]="make $start_taken metal-start"
commands[metal_layout]="make $start_taken $eco_taken metal-layout"
commands[metal_limits]="make $start_taken $eco_taken metal-limits"
commands[metal_glitch_start]="make $start_taken $eco_taken metal-glitch-start"
commands[metal_glitch]="make $start_taken $eco_taken $metal_taken metal-glitch"
commands[metal_threshold_start]="make $start_taken $eco_taken metal-threshold-start"
commands[metal_threshold]="make $start_taken $eco_taken $metal_taken metal-threshold"
background start_drops start_drop_shift start_drop_bist
background eco_layout eco_layout metal_start metal_layout metal_limits \
  metal_glitch_start metal_glitch metal_threshold_start metal_threshold

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run, after a change that moves the main figures
check start_signoff signoff run signoff/demmin_rx.toml -j "$cores" --out build/signoff/demmin_rx $record
grep -E '^SIGNOFF' "$CHECK_LOGS/start_signoff.log"
collect

# the sign-offs of both ECOs side by side, their power and drop runs, the project's checks on the three
# final layouts and the analyses' faults
commands[eco_drop_shift]="signoff run signoff/demmin_rx_eco.toml -j 2 --only power,ir -D workload=+test=shift_peak -D power_mode=shift --out build/signoff/eco_shift_peak"
commands[eco_drop_bist]="signoff run signoff/demmin_rx_eco.toml -j 2 --only power,ir -D workload=test=bist --out build/signoff/eco_bist"
commands[start_cell_kinds]="python3 scripts/cell_kinds.py build/synth/demmin_rx.v $final/6_final.def"
commands[start_clocks]="make check-clocks"
commands[start_scan_shift]="make scan-shift SCAN_NETLIST=$final/6_final.v"
commands[start_four_state]="make four-state FOUR_STATE_NETLISTS=$final/6_final.v"
commands[start_bist_netlist]="make bist-netlist"
commands[start_ir_shift]="make ir"
commands[start_views]="make views"
commands[eco_cell_kinds]="$eco_project eco-cell-kinds"
commands[eco_clocks]="$eco_project eco-check-clocks"
commands[eco_scan_shift]="$eco_project eco-scan-shift"
commands[eco_four_state]="$eco_project eco-four-state"
commands[eco_bist_netlist]="$eco_project eco-bist-netlist"
commands[eco_ir_shift]="$eco_project eco-ir"
commands[eco_views]="$eco_project eco-views"
commands[metal_signoff]="signoff run signoff/demmin_rx_metal.toml -j $cores --out build/signoff/demmin_rx-metal $record"
commands[metal_drop_shift]="signoff run signoff/demmin_rx_metal.toml -j 2 --only power,ir -D workload=+test=shift_peak -D power_mode=shift --out build/signoff/metal_shift_peak"
commands[metal_drop_bist]="signoff run signoff/demmin_rx_metal.toml -j 2 --only power,ir -D workload=test=bist --out build/signoff/metal_bist"
commands[metal_cell_kinds]="$metal_project metal-cell-kinds"
commands[metal_clocks]="$metal_project metal-check-clocks"
commands[metal_scan_shift]="$metal_project metal-scan-shift"
commands[metal_four_state]="$metal_project metal-four-state"
commands[metal_bist_netlist]="$metal_project metal-bist-netlist"
commands[metal_ir_shift]="$metal_project metal-ir"
commands[metal_views]="$metal_project metal-views"
commands[metal_start_fault]="make metal-start-fault"
commands[metal_glitch_fault]="make $start_taken $eco_taken metal-glitch-fault"
commands[metal_threshold_fault]="make $start_taken $eco_taken metal-threshold-fault"
commands[metal_limits_fault]="make $start_taken $eco_taken metal-limits-fault"
commands[eco_cones_fault]="make $start_taken $eco_taken eco-cones-fault"
background metal_signoff metal_signoff metal_drop_shift metal_drop_bist
background eco_drops eco_drop_shift eco_drop_bist
background start_project start_cell_kinds start_clocks start_scan_shift start_four_state start_bist_netlist start_ir_shift start_views
background eco_project eco_cell_kinds eco_clocks eco_scan_shift eco_four_state eco_bist_netlist eco_ir_shift eco_views
background metal_project metal_cell_kinds metal_clocks metal_scan_shift metal_four_state metal_bist_netlist metal_ir_shift metal_views
background metal_faults metal_start_fault metal_glitch_fault metal_threshold_fault metal_limits_fault eco_cones_fault

check eco_signoff signoff run signoff/demmin_rx_eco.toml -j "$cores" --out build/signoff/demmin_rx-eco $record
grep -E '^SIGNOFF' "$CHECK_LOGS/eco_signoff.log"
collect
grep -E '^SIGNOFF' "$CHECK_LOGS/metal_signoff.log"

# once each sign-off has written them: the delay estimate against the sign-offs' slacks and the current
# density from their power runs, on both ECO layouts, with their faults
for analysis in delay current; do
  commands[metal_${analysis}_start]="make $start_taken $eco_taken metal-$analysis-start"
  commands[metal_${analysis}]="make $start_taken $eco_taken $metal_taken metal-$analysis"
  commands[metal_${analysis}_fault]="make $start_taken $eco_taken $metal_taken metal-$analysis-fault"
done
background metal_delays metal_delay_start metal_delay metal_delay_fault
background metal_currents metal_current_start metal_current metal_current_fault

# the flow's timing against the sign-off's extraction, the share of flops behind a gate against its
# activity, and the hold cells by class
check start_correlation make correlate
check start_gating_share make gating-share
check start_hold_classes make hold-classes
check eco_correlation make $start_taken $eco_taken eco-correlate
check eco_gating_share make $start_taken $eco_taken eco-gating-share
check eco_hold_classes make $start_taken $eco_taken eco-hold-classes
check metal_correlation make $start_taken $eco_taken $metal_taken metal-correlate
check metal_gating_share make $start_taken $eco_taken $metal_taken metal-gating-share
check metal_hold_classes make $start_taken $eco_taken $metal_taken metal-hold-classes
collect

# the fix list against what the analyses of 1.3 give
check metal_fixes make $start_taken $eco_taken metal-fixes
check metal_fixes_fault make $start_taken $eco_taken metal-fixes-fault

design_summary start eco metal
summary
