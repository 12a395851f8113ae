#!/bin/bash
# the gating share must fail on a copy of the netlist with one gate taken out
# usage: tests/power/gate_removed.sh NETLIST ACTIVITY WORK_DIR
set -u
netlist=$1
activity=$2
work=$3
mkdir -p "$work"

python3 scripts/gating_share.py "$netlist" --activity "$activity" > "$work/whole.log" || { cat "$work/whole.log"; exit 1; }
gated=$(awk '/^behind a gate/ {print $NF}' "$work/whole.log")
clocked=$(awk '/^clocked per cycle/ {print $NF}' "$work/whole.log")

# a gate that clocks no flops changes neither figure, so take the first one that does
for gate in $(grep -o 'sg13g2_slgcp_1 \\[^ ]*' "$netlist" | sed 's/^sg13g2_slgcp_1 \\//'); do
  python3 tests/power/remove_gate.py "$netlist" "$work/gate_removed.v" --gate "$gate" > /dev/null
  if python3 scripts/gating_share.py "$work/gate_removed.v" --activity "$activity" \
       --min-gated "$gated" --max-clocked "$clocked" > "$work/gate_removed.log"; then
    continue
  fi
  echo "removed $gate"
  cat "$work/gate_removed.log"
  exit 0
done
echo "no gate removal was seen to fail the gating share"
exit 1
