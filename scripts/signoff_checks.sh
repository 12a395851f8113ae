#!/usr/bin/env bash
# the whole flow to GDS, the sign-off command and the project's own checks on the final layout
set -uo pipefail
CHECK_LOGS=build/signoff_checks
source "$(dirname "$0")/check_lib.sh"
final=build/demmin_rx

check flow make gds routed-picture
check floorplan make check-floorplan
check constraints make check-constraints
check signoff signoff run signoff/demmin_rx.toml --out build/signoff/demmin_rx
grep -E '^SIGNOFF' "$CHECK_LOGS/signoff.log"

# the project's own checks on the final layout and netlist
check correlation make correlate
check cell_kinds python3 scripts/cell_kinds.py build/synth/demmin_rx.v $final/6_final.def
check clocks make check-clocks
check scan_shift make scan-shift SCAN_NETLIST=$final/6_final.v
check four_state make four-state FOUR_STATE_NETLISTS=$final/6_final.v
check bist_netlist make bist-netlist
check ir_shift make ir
check views make views

summary
