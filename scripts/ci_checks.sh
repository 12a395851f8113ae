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

# the ECO's patched sources and their sign-off; the start check must fail on a wrong GDS, and the
# patches on a copy that has them already
check eco_sources make eco-sources
check eco_function signoff run signoff/demmin_rx_eco.toml --only lock,design,bench --out build/signoff/eco_function
check eco_start_fault make eco-start-fault
check eco_patch_fault make eco-patch-fault
check eco_bench_proof make eco-bench-proof
check eco_unit make eco-unit
check eco_bench_seeds make eco-bench-seeds
check spare_cases make spare-cases

# the metal-only ECO of release 1.4 on the same sources; its start check must fail on a wrong GDS
check metal_function signoff run signoff/demmin_rx_metal.toml --only lock,design,bench --out build/signoff/metal_function
check metal_start_fault make metal-start-fault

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
