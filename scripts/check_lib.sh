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
  collect
  echo
  echo "${passed} passed, ${failed} failed${failures[*]:+: ${failures[*]}}"
  [ "$failed" -eq 0 ]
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
  group_jobs[$group]=$!
  group_checks[$group]="$*"
  group_order+=("$group")
}

# waits for the named groups, or for every group started and not yet collected, and counts their checks
collect() {
  local wanted=("$@")
  local group job name status seconds
  if [ ${#wanted[@]} -eq 0 ]; then
    for group in "${group_order[@]}"; do
      [ -n "${group_jobs[$group]:-}" ] && wanted+=("$group")
    done
  fi
  for group in "${wanted[@]}"; do
    job=${group_jobs[$group]:-}
    [ -n "$job" ] || { echo "collect: no group $group"; exit 2; }
    wait "$job"
  done
  for group in "${wanted[@]}"; do
    for name in ${group_checks[$group]}; do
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
    unset "group_jobs[$group]"
  done
}

declare -A commands group_jobs group_checks
counted=()
group_order=()
