#!/bin/sh
# Builds the front end and locator testbenches in Verilator and runs them.
# Usage: tests/unit/fec/run.sh [build folder]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/fec}
mkdir -p "$build"

compile() {
  top=$1
  shift
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal --top-module "$top" -Mdir "$build/$top" -o "$top" \
    "$root/tb/models/sg13g2_slgcp_1.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/fec_pkg.sv" "$root/rtl/fec_searcher.sv" "$root/rtl/burst_locator.sv" "$@" \
    "$root/tests/unit/fec/fec_reference_pkg.sv" \
    "$root/tests/unit/fec/$top.sv" > "$build/$top.build.log" 2>&1 || { tail -30 "$build/$top.build.log"; exit 1; }
}

failed=0
run() {
  top=$1
  name=$2
  shift 2
  "$build/$top/$top" "$@" > "$build/$name.log" 2>&1 || true
  if [ "$(grep '^BENCH' "$build/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "pass  $name  $(grep -v '^BENCH\|^- ' "$build/$name.log" | tail -n 1)"
  else
    echo "FAIL  $name  (see $build/$name.log)"
    grep -h '^ERROR\|^BENCH' "$build/$name.log" | head -5
    failed=1
  fi
}

compile burst_locator_tb
compile lane_front_end_tb "$root/rtl/lane_front_end.sv"
run burst_locator_tb locator_1 +seed=1
run burst_locator_tb locator_2 +seed=2 +searches=600

run lane_front_end_tb front_end_lead5 +seed=1 +lead=5
run lane_front_end_tb front_end_lead0 +seed=2 +lead=0 +gap=0
run lane_front_end_tb front_end_lead19 +seed=3 +lead=19 +gap=25
run lane_front_end_tb front_end_relock +seed=4 +lead=11 +gap=5 +relock

exit $failed
