#!/bin/sh
# Builds the readout and aligner testbenches in Verilator and runs every case, then the runs
# that feed each check a wrong input and must fail.
# Usage: tests/unit/readout/run.sh [build folder]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/readout}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

bench() {
  top=$1
  shift
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal \
    --top-module "$top" -Mdir "$build/$top" -o "$top" \
    "$root/tb/models/sg13g2_slgcp_1.sv" \
    "$root/rtl/clock_gate.sv" \
    "$@" > "$build/$top.log" 2>&1 || { tail -30 "$build/$top.log"; exit 1; }
}

bench readout_tb "$root/rtl/sf_queue.sv" "$root/rtl/lane_readout.sv" "$root/tests/unit/readout/readout_tb.sv"
bench aligner_tb "$root/rtl/lane_aligner.sv" "$root/tests/unit/readout/aligner_tb.sv"
bench queue_tb "$root/rtl/sf_queue.sv" "$root/tests/unit/readout/queue_tb.sv"
bench rx_lane_tb -DFUNCTIONAL \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$root/rtl/fec_pkg.sv" \
  "$root/rtl/fec_searcher.sv" \
  "$root/rtl/burst_locator.sv" \
  "$root/rtl/lane_front_end.sv" \
  "$root/rtl/sram_64x64.sv" \
  "$root/rtl/bank_channel.sv" \
  "$root/rtl/frame_buffer.sv" \
  "$root/rtl/sf_queue.sv" \
  "$root/rtl/lane_readout.sv" \
  "$root/rtl/rx_lane.sv" \
  "$root/tests/unit/readout/rx_lane_tb.sv"

failed=0
run() {
  expect=$1
  top=$2
  name=$3
  shift 3
  "$build/$top/$top" "$@" > "$build/$name.log" 2>&1 || true
  verdict=$(grep '^BENCH' "$build/$name.log" | tail -n 1)
  if [ "$expect" = pass ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "pass  $name  $(grep -h '^FIGURE\|^superframes\|^first pair\|^skew' "$build/$name.log" | tr '\n' ' ')"
  elif [ "$expect" = fail ] && [ "$verdict" != "BENCH PASS" ]; then
    echo "fails as it must  $name  $(grep -h '^CHECK' "$build/$name.log" | head -n 1)"
  else
    echo "WRONG $name  (see $build/$name.log)"
    grep -h '^CHECK\|^BENCH' "$build/$name.log" | head -5
    failed=1
  fi
}

run pass readout_tb random_1 +test=random +seed=1
run pass readout_tb random_2 +test=random +seed=2
run pass readout_tb edges +test=edges +seed=3
run pass readout_tb latency +test=latency +seed=4
run pass readout_tb stall_1 +test=stall +seed=5
run pass readout_tb stall_2 +test=stall +seed=6
run pass readout_tb skip_1 +test=skip +seed=7
run pass readout_tb skip_2 +test=skip +seed=8
run pass readout_tb enable_1 +test=enable +seed=9
run pass readout_tb enable_2 +test=enable +seed=10

run pass rx_lane_tb lane
run pass rx_lane_tb lane_bist +bist
run pass aligner_tb pair_early_86 +test=pair +skew=-86
run pass aligner_tb pair_early_78 +test=pair +skew=-78
run pass aligner_tb pair_early_60 +test=pair +skew=-60
run pass aligner_tb pair_even +test=pair +skew=0
run pass aligner_tb pair_late_60 +test=pair +skew=60
run pass aligner_tb pair_late_78 +test=pair +skew=78
run pass aligner_tb pair_late_86 +test=pair +skew=86
run pass aligner_tb apart_early_87 +test=apart +skew=-87
run pass aligner_tb apart_late_87 +test=apart +skew=87
run pass aligner_tb alarm_early +test=alarm +skew=-78
run pass aligner_tb alarm_late +test=alarm +skew=78
run pass aligner_tb alarm_early_86 +test=alarm +skew=-86
run pass aligner_tb alarm_late_86 +test=alarm +skew=86
run pass aligner_tb missing_marker +test=missing +skew=-40
run pass aligner_tb drop_early +test=drop +skew=-78
run pass aligner_tb drop_late +test=drop +skew=78
run pass aligner_tb drop_early_86 +test=drop +skew=-86
run pass aligner_tb drop_late_86 +test=drop +skew=86
run pass aligner_tb lock_early +test=lock +skew=-78
run pass aligner_tb lock_late +test=lock +skew=78
run pass aligner_tb lock_early_86 +test=lock +skew=-86
run pass aligner_tb lock_late_86 +test=lock +skew=86
run pass aligner_tb hold +test=hold +skew=30
run pass aligner_tb slot0_early +test=slot0 +skew=-86
run pass aligner_tb slot0_late +test=slot0 +skew=86
run pass aligner_tb waits_early +test=waits +skew=-86
run pass aligner_tb waits_late_four +test=waits +skew=86 +failed=4
run pass aligner_tb gap_1 +test=gap +skew=87 +gap=1 +gap_pair=11
run pass aligner_tb gap_20 +test=gap +skew=-87 +gap=-20 +gap_pair=14
run pass aligner_tb solo_early +test=solo +skew=-86
run pass aligner_tb solo_late +test=solo +skew=86
run pass aligner_tb long_300 +test=long +skew=-86 +pairs=400 +run=300
run pass aligner_tb long_512 +test=long +skew=86 +pairs=600 +run=512 +start_shift=1
run pass aligner_tb long_513 +test=long +skew=-86 +pairs=600 +run=513 +end_shift=1
run pass aligner_tb long_600 +test=long +skew=80 +pairs=700 +run=600 +start_shift=1 +end_shift=1
run pass aligner_tb lone_5 +test=lone +skew=-86 +run=5
run pass aligner_tb lone_15 +test=lone +skew=86 +run=15
run pass aligner_tb lone_20 +test=lone +skew=-86 +run=20
run pass aligner_tb lone_30 +test=lone +skew=86 +run=30
run pass aligner_tb lone_100 +test=lone +skew=-86 +pairs=200 +run=100
run pass aligner_tb lone_300 +test=lone +skew=86 +pairs=400 +run=300
run pass aligner_tb move_53 +test=move +skew=77 +gap=53 +gap_pair=20
run pass aligner_tb move_60 +test=move +skew=77 +gap=60 +gap_pair=20
run pass aligner_tb move_back_60 +test=move +skew=-77 +gap=-60 +gap_pair=20
run pass queue_tb queue_256 +run=256
run pass queue_tb queue_300 +run=300
run pass queue_tb queue_512 +run=512
run pass queue_tb queue_tail_700 +run=700 +tail

run fail readout_tb break_mask +test=edges +seed=3 +break=mask
run fail readout_tb break_scrambler +test=random +seed=1 +break=scrambler
run fail readout_tb break_cut +test=random +seed=1 +break=cut
run fail readout_tb break_bad +test=random +seed=1 +break=bad
run fail readout_tb break_stall +test=stall +seed=5 +break=stall
run fail readout_tb break_latency +test=latency +seed=4 +break=latency
run fail readout_tb break_marker +test=edges +seed=3 +break=marker
run fail readout_tb break_release +test=stall +seed=5 +break=release
run fail readout_tb break_rows +test=random +seed=1 +break=rows
run fail rx_lane_tb break_lane +break=lane
run fail aligner_tb break_pairing +test=pair +skew=-60 +break=pairing
run fail aligner_tb break_skew +test=pair +skew=90
run fail aligner_tb break_alarm +test=alarm +skew=40 +break=alarm
run fail aligner_tb break_drop +test=drop +skew=-40 +break=drop
run fail aligner_tb break_lock +test=lock +skew=40 +break=lock

exit $failed
