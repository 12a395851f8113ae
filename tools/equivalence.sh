#!/bin/bash
# tools/equivalence.sh NETLIST FOLDER, with the settings that the Makefile exports and tools/equivalence.mk gives
set -euo pipefail

netlist=$1
# eqcheck refuses a path through a symbolic link (build/ may be one) and inputs in its working folder
folder=$(realpath -m "$2")
inputs=$folder/inputs
rm -rf "$folder"
mkdir -p "$inputs"

libraries=(
  "$(realpath "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib")"
  "$(realpath "$SRAM_LIB_DIR/${SRAM}_slow_1p08V_125C.lib")"
)

yaml_list() {
  local items=()
  for item in "$@"; do items+=("'$item'"); done
  local IFS=,
  echo "[${items[*]}]"
}
yaml_map() {
  local items=()
  for pair in "$@"; do items+=("${pair%%=*}: ${pair#*=}"); done
  local IFS=,
  echo "{${items[*]}}"
}

# reference: the RTL as one flat module of word cells, with the macros and kit cells as instances
removed=()
for port in $EQUIVALENCE_REMOVED_PORTS; do removed+=(--remove-port "$port"); done
echo "reference"
"$SYNTH" ref --top "$DESIGN" --lib "${libraries[0]}" --lib "${libraries[1]}" "${removed[@]}" \
  --findings "$inputs/reference.findings" -o "$inputs/reference.v" $RTL_FILES > "$folder/reference.log" 2>&1 \
  || { tail -20 "$folder/reference.log"; exit 1; }

# an x of the RTL, such as a read past the end of an array, may take the value that synthesis chose
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/reference.findings"; then
  golden_x=dont_care
  echo "the RTL leaves values open, so they may take any value in the netlist:"
  grep -E '^(x|undriven|full_case|parallel_case) |can pass the end' "$inputs/reference.findings" | sed 's/^/  /'
fi

# hints: the flow's synthesis again, with its inner stages; it must give the flow's netlist
echo "synthesis stages"
mkdir -p "$inputs/synthesis"
EQUIVALENCE_STAGES=$inputs/stages SYNTH_DIR=$inputs/synthesis SYNTH_NETLIST=$inputs/synthesis/$DESIGN.v \
  SYNTH_THREADS=$EQUIVALENCE_THREADS "$SYNTH" tools/synth_stages.tcl > "$folder/stages.log" 2>&1 \
  || { tail -20 "$folder/stages.log"; exit 1; }
if ! cmp -s "$inputs/synthesis/$DESIGN.v" "$SYNTH_NETLIST"; then
  echo "the synthesis for the stages differs from $SYNTH_NETLIST: the hints may not fit"
fi

# candidate: the netlist with the removed outputs left as wires
EQUIVALENCE_REMOVED_PORTS=$EQUIVALENCE_REMOVED_PORTS perl -0pe '
  my %drop = map { $_ => 1 } split " ", $ENV{EQUIVALENCE_REMOVED_PORTS};
  s{(module\s+\S+\s*\()([^;]*?)(\)\s*;)}{$1 . join(",\n    ", grep { !$drop{$_} } map { s/^\s+|\s+$//gr } split /,/, $2) . $3}e;
  for my $port (keys %drop) { s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\Q$port\E\s*;/$1wire$2$port;/m }
' "$netlist" > "$inputs/candidate.v"

cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(yaml_list "${libraries[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(yaml_list $EQUIVALENCE_CLOCKS)
constants: $(yaml_map $EQUIVALENCE_CONSTANTS)
control_rule: off
hints: ['inputs/stages']
threads: $EQUIVALENCE_THREADS
budget_wall_s: $EQUIVALENCE_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

# the budget ends the search; the time-out only guards against a hang
echo "equivalence check, at most $EQUIVALENCE_WALL_S s"
cd "$folder"
status=0
timeout --kill-after=30 $((EQUIVALENCE_WALL_S + 60)) "$EQCHECK" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|diagnosis' eqcheck.out || tail -20 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equivalence check failed (exit $status), see $folder"
fi
exit $status
