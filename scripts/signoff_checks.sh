#!/usr/bin/env bash
# the whole flow to GDS, the sign-off command and the project's own checks on the final layout
set -uo pipefail
CHECK_LOGS=build/signoff_checks
source "$(dirname "$0")/check_lib.sh"
final=build/demmin_rx

check flow make gds routed-picture
check floorplan make check-floorplan
check constraints make check-constraints
# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run, after a change that moves the main figures
check signoff signoff run signoff/demmin_rx.toml --out build/signoff/demmin_rx ${SIGNOFF_RECORD:+--record}
grep -E '^SIGNOFF' "$CHECK_LOGS/signoff.log"

# power and drop at the shift peak and in the memory BIST, beside the functional peak of the whole run
check drop_shift signoff run signoff/demmin_rx.toml --only power,ir -D workload=+test=shift_peak -D power_mode=shift \
  --out build/signoff/shift_peak
check drop_bist signoff run signoff/demmin_rx.toml --only power,ir -D workload=test=bist --out build/signoff/bist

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
