#!/bin/sh
# frame buffer and memory BIST unit tests, in Verilator with the PDK's cell and SRAM models
# usage: tests/unit/memory/run.sh [build folder]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/memory}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module memory_tb -Mdir "$build/obj" -o memory_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_64x64.sv" \
  "$root/rtl/bank_channel.sv" \
  "$root/rtl/frame_buffer.sv" \
  "$root/rtl/mbist.sv" \
  "$root/tests/unit/memory/memory_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

failed=0
run() {
  name=$1
  shift
  "$build/obj/memory_tb" "$@" > "$build/$name.log" 2>&1 || true
  if [ "$(grep '^BENCH' "$build/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "pass  $name  $(grep -h '^FIGURE\|^reads checked' "$build/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL  $name  (see $build/$name.log)"
    grep -h '^ERROR\|^BENCH' "$build/$name.log" | head -5
    failed=1
  fi
}

run traffic_1 +test=traffic +seed=1
run traffic_2 +test=traffic +seed=2 +cycles=40000
run stream +test=stream +seed=3
run scan +test=scan +seed=9 +cycles=2000
run reset +test=reset +seed=10
run bist +test=bist +seed=4
# stuck cells: lane 0 bank 0 half 0, lane 1 bank 2 half 1, lane 1 bank 3 half 0, and one that only the
# last read of the test sees
run fault_0_0_0 +test=fault +seed=5 +fault_lane=0 +fault_bank=0 +fault_half=0 +fault_addr=0 +fault_bit=0 +fault_value=1
run fault_1_2_1 +test=fault +seed=6 +fault_lane=1 +fault_bank=2 +fault_half=1 +fault_addr=37 +fault_bit=50 +fault_value=0
run fault_1_3_0 +test=fault +seed=7 +fault_lane=1 +fault_bank=3 +fault_half=0 +fault_addr=63 +fault_bit=63 +fault_value=1
run fault_late +test=fault +seed=8 +fault_lane=1 +fault_bank=3 +fault_half=1 +fault_addr=63 +fault_bit=7 +fault_value=0 +fault_late=1

# shift with scan_en held low must fail the scan check
"$build/obj/memory_tb" +test=scan +seed=9 +cycles=2000 +break=shift > "$build/break_shift.log" 2>&1 || true
if [ "$(grep '^BENCH' "$build/break_shift.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "WRONG break_shift  (see $build/break_shift.log)"
  failed=1
else
  echo "fails as it must  break_shift  $(grep -h '^ERROR' "$build/break_shift.log" | head -n 1)"
fi

exit $failed
