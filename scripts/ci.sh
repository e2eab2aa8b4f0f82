#!/usr/bin/env bash
# Every check that CI runs, with a count at the end
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

count() {
  local name="$1"
  local status="$2"
  local start="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local status=0
  "$@" || status=1
  count "$name" "$status" "$start"
}

# A step that runs beside the others, with its output held until it is collected
declare -A background_pid background_start
background() {
  local name="$1"
  shift
  background_start[$name]=$SECONDS
  "$@" > "build/ci_$name.log" 2>&1 &
  background_pid[$name]=$!
}

collect() {
  local name="$1"
  local status=0
  echo "=== $name: (beside the other steps)"
  wait "${background_pid[$name]}" || status=1
  cat "build/ci_$name.log"
  count "$name" "$status" "${background_start[$name]}"
}

# The function steps (bench, coverage, mutants) need only the sources, so they run beside the
# layout steps
mkdir -p build
background function make ci-function
step flow make ci-flow
step equivalence make equivalence
step early make early
step floorplan-check make floorplan-check
collect function

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
