#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${RING_UNIT_BUILD:-$root/build/unit/ring}
mkdir -p "$work"

verilator --binary --timing -j 3 -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module ring_tb --Mdir "$work/obj" -o ring_tb \
  "$root/tb/models/sg13g2_slgcp_1.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/demmin_pkg.sv" \
  "$root/rtl/sync_cell.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/ring_node.sv" \
  "$root/rtl/register_file.sv" \
  "$root/rtl/config_sync.sv" \
  "$root/rtl/status_sync.sv" \
  "$root/rtl/event_counters.sv" \
  "$root/tests/unit/ring/ring_stack.sv" \
  "$root/tests/unit/ring/ring_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

failed=0
for test in forward registers config short_core_reset status first_cycle core_reset_status bist_ring_reset \
            core_held_after_power_up; do
  # the power-up case reads the snapshot registers' start state, so it starts from random values
  start=
  if [ "$test" = core_held_after_power_up ]; then
    start=+verilator+rand+reset+2
  fi
  "$work/obj/ring_tb" +test=$test $start +verilator+seed+1 > "$work/$test.log" 2>&1 || true
  result=$(grep -E '^(PASS|FAIL)' "$work/$test.log" | tail -1)
  echo "${result:-FAIL $test: no result}"
  case "$result" in
    PASS*) ;;
    *) failed=1; grep -m 10 '^ERROR' "$work/$test.log" || true ;;
  esac
done
exit $failed
