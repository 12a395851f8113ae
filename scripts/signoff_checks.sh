#!/usr/bin/env bash
# the whole flow to GDS, the sign-off command and the project's own checks on the final layout
set -uo pipefail
CHECK_LOGS=build/signoff_checks
source "$(dirname "$0")/check_lib.sh"
final=build/demmin_rx

check flow make gds routed-picture
check floorplan make check-floorplan
check constraints make check-constraints
# the sign-off, with its power and drop at the shift peak and in the memory BIST, and the project's own
# checks on the final layout and netlist, side by side
rm -f "$CHECK_LOGS"/*.status
commands[drop_shift]="signoff run signoff/demmin_rx.toml --only power,ir -D workload=+test=shift_peak -D power_mode=shift --out build/signoff/shift_peak"
commands[drop_bist]="signoff run signoff/demmin_rx.toml --only power,ir -D workload=test=bist --out build/signoff/bist"
commands[cell_kinds]="python3 scripts/cell_kinds.py build/synth/demmin_rx.v $final/6_final.def"
commands[clocks]="make check-clocks"
commands[scan_shift]="make scan-shift SCAN_NETLIST=$final/6_final.v"
commands[four_state]="make four-state FOUR_STATE_NETLISTS=$final/6_final.v"
commands[bist_netlist]="make bist-netlist"
commands[ir_shift]="make ir"
commands[views]="make views"
background shift drop_shift
background bist drop_bist
background project cell_kinds clocks scan_shift four_state bist_netlist ir_shift views

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run, after a change that moves the main figures
check signoff signoff run signoff/demmin_rx.toml --out build/signoff/demmin_rx ${SIGNOFF_RECORD:+--record}
grep -E '^SIGNOFF' "$CHECK_LOGS/signoff.log"
collect

# the flow's timing against the sign-off's extraction, and the share of flops behind a gate against its
# activity, once the sign-off has written them
check correlation make correlate
check gating_share make gating-share

summary
