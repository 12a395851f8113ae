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
