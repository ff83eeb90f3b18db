# ============================================================================
# steps.sh  Step runner shared by the check scripts
# ============================================================================

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "---- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "---- $name: FAIL"
  fi
}

summary() {
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
