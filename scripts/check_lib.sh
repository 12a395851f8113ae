# counted checks; a check that cannot run fails
cd "$(dirname "$0")/.."
mkdir -p "$CHECK_LOGS"
passed=0
failed=0
failures=()

check() {
  local name="$1"
  shift
  local log="$CHECK_LOGS/$name.log"
  local start=$SECONDS
  counted+=("$name")
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

summary() {
  echo
  echo "${passed} passed, ${failed} failed${failures[*]:+: ${failures[*]}}"
  [ "$failed" -eq 0 ]
}

# the counts of each design whose checks are named DESIGN_CHECK
design_summary() {
  local design name total
  local missed=()
  for design in "$@"; do
    total=0
    missed=()
    for name in "${counted[@]}"; do
      [[ $name == "$design"_* ]] && total=$((total + 1))
    done
    for name in "${failures[@]}"; do
      [[ $name == "$design"_* ]] && missed+=("$name")
    done
    echo "$design: $((total - ${#missed[@]})) passed, ${#missed[@]} failed${missed[*]:+: ${missed[*]}}"
  done
}

# a serial group of checks in the background, each counted once collect has waited for it
background() {
  local group="$1"
  shift
  (
    for name in "$@"; do
      local log="$CHECK_LOGS/$name.log"
      local start=$SECONDS
      ( eval "${commands[$name]}" ) > "$log" 2>&1
      echo "$? $((SECONDS - start))" > "$CHECK_LOGS/$name.status"
    done
  ) &
  groups+=("$!")
  queued+=("$@")
}

collect() {
  local job name status seconds
  for job in "${groups[@]}"; do
    wait "$job"
  done
  for name in "${queued[@]}"; do
    counted+=("$name")
    if [ ! -f "$CHECK_LOGS/$name.status" ]; then
      status=1
      seconds=0
    else
      read -r status seconds < "$CHECK_LOGS/$name.status"
    fi
    if [ "$status" = 0 ]; then
      passed=$((passed + 1))
      echo "pass  $name  ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name  ($seconds s), last lines of $CHECK_LOGS/$name.log:"
      tail -15 "$CHECK_LOGS/$name.log" | sed 's/^/      /'
    fi
  done
  groups=()
  queued=()
}

declare -A commands
counted=()
groups=()
queued=()
