#!/usr/bin/env bash
# the whole flow to GDS, the sign-off command and the project's own checks on the final layout, the
# crosstalk and current analyses and the kit's full DRC deck
set -uo pipefail
CHECK_LOGS=build/signoff_checks
source "$(dirname "$0")/check_lib.sh"
final=build/demmin_rx
cores=${SIGNOFF_CORES:-5}
record=${SIGNOFF_RECORD:+--record}
rm -f "$CHECK_LOGS"/*.status

# flow
check flow make gds routed-picture
check floorplan make check-floorplan
check constraints make check-constraints

# From here on the analyses take the final layout as built (make -o): two make calls side by side that
# both renew a stamp race on its temporary file, and the project's checks beside them renew the flow's.
# Their outputs do not follow the layout then, so they start from an empty folder.
taken="make -o $final/6_final.odb -o $final/final.gds"
rm -rf build/analysis

# beside the sign-off: power and drop at the shift peak and in the memory BIST, the kit's full DRC deck
# with its extra rules, the project's checks on the final layout, and the analyses that need only the
# layout
commands[drop_shift]="signoff run signoff/demmin_rx.toml -j 2 --only power,ir -D workload=+test=shift_peak -D power_mode=shift --out build/signoff/shift_peak"
commands[drop_bist]="signoff run signoff/demmin_rx.toml -j 2 --only power,ir -D workload=test=bist --out build/signoff/bist"
commands[drc_full]="signoff run signoff/demmin_rx_drc.toml -j 2 --only drc --out build/signoff/drc_full"
commands[cell_kinds]="python3 scripts/cell_kinds.py build/synth/demmin_rx.v $final/6_final.def"
commands[clocks]="make check-clocks"
commands[scan_shift]="make scan-shift SCAN_NETLIST=$final/6_final.v"
commands[four_state]="make four-state FOUR_STATE_NETLISTS=$final/6_final.v"
commands[bist_netlist]="make bist-netlist"
commands[ir_shift]="make ir"
commands[views]="make views"
commands[glitch_limits]="$taken glitch-limits"
commands[glitch_limits_fault]="$taken glitch-limits-fault"
commands[glitch]="$taken glitch"
commands[glitch_fault]="$taken glitch-fault"
commands[threshold_fault]="$taken threshold-fault"
background drops drop_shift drop_bist
background drc drc_full
background project cell_kinds clocks scan_shift four_state bist_netlist ir_shift views
background glitches glitch_limits glitch_limits_fault glitch glitch_fault threshold_fault

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run, after a change that moves the main figures
check signoff signoff run signoff/demmin_rx.toml -j "$cores" --out build/signoff/demmin_rx $record
grep -E '^SIGNOFF' "$CHECK_LOGS/signoff.log"
collect drops project glitches

# once the sign-off and the drop runs have written them: the threshold against the sign-off's
# extraction, the delay estimate against its slacks and the current density from the power runs
commands[threshold]="$taken threshold"
commands[delay]="$taken delay"
commands[delay_fault]="$taken delay-fault"
commands[current]="$taken current"
commands[current_fault]="$taken current-fault"
background delays threshold delay delay_fault
background currents current current_fault

# the flow's timing against the sign-off's extraction, the share of flops behind a gate against its
# activity, and the hold cells by class
check correlation make correlate
check gating_share make gating-share
check hold_classes make hold-classes
collect delays currents

# the extra rules run on one core for over an hour
collect drc
grep -E '^SIGNOFF' "$CHECK_LOGS/drc_full.log"

summary
