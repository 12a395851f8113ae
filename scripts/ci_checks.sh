#!/usr/bin/env bash
# the checks of every landing, each counted; a check that cannot run fails
set -uo pipefail
CHECK_LOGS=build/ci
source "$(dirname "$0")/check_lib.sh"

# reference model and unit benches
check model tests/unit/model/run.sh
for unit in fec memory readout splice ring; do
  check "unit_$unit" tests/unit/$unit/run.sh
done

# every bench run over twelve seeds from random start states
check bench_seeds make bench-seeds

# sign-off of the sources: lock, design, bench, mutants and, since the RTL freeze, coverage
check signoff_function signoff run signoff/demmin_rx.toml --only lock,design,bench,mutants,coverage

# both skew runs pair the lanes at 85 cycles of skew, and fail in their gap phases with the aligner's
# window at 78 cycles; the aligner's unit cases bound the window from both sides
check bench_skew make bench-skew
check bench_skew_fault make bench-skew-fault
check aligner_window_fault make aligner-window-fault

# synthesis and the flow through global placement, with the floorplan and scan rules
check flow make ci-flow
check floorplan_faults make floorplan-faults
check gate_enables make gate-enables

# the placed netlist against the RTL, and the project's own scan and reset checks on it
check equivalence make equivalence
check scan_shift make scan-shift
check four_state make four-state

# constraints and taps of the placed design in every mode and corner
check signoff_early signoff run signoff/demmin_rx.toml --early build/demmin_rx/3_place.def

summary
