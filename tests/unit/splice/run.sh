#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/splice}
mkdir -p "$build"

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal \
  --top-module splice_tb --Mdir "$build" -o splice_tb \
  "$root/tb/models/sg13g2_slgcp_1.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/crc32_pkg.sv" \
  "$root/rtl/crc32_block_term.sv" \
  "$root/rtl/crc32_advance.sv" \
  "$root/rtl/splice_block_decode.sv" \
  "$root/rtl/splice_queue.sv" \
  "$root/rtl/splice_pack.sv" \
  "$root/rtl/splice_emit.sv" \
  "$root/rtl/skid_buffer.sv" \
  "$root/rtl/splice.sv" \
  "$root/tests/unit/splice/splice_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

failed=0
for args in \
  "+test=clean +seed=1" \
  "+test=clean +seed=2 +lag=1" \
  "+test=errors +seed=3" \
  "+test=errors +seed=4 +lag=2" \
  "+test=chaos +seed=11" \
  "+test=chaos +seed=12 +lag=2" \
  "+test=minimum +seed=5" \
  "+test=sustained +seed=6" \
  "+test=sustained +seed=7 +lag=2" \
  "+test=long +seed=10" \
  "+test=latency +seed=8" \
  "+test=reset +seed=9"
do
  if "$build/splice_tb" $args > "$build/run.log" 2>&1; then
    grep 'splice_tb:' "$build/run.log"
  else
    cat "$build/run.log"
    echo "splice_tb: FAIL $args"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "splice unit tests: $failed failed"
  exit 1
fi
echo "splice unit tests: all passed"
