#!/usr/bin/env bash
# Every check that CI runs, with a count at the end
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# The function step (bench, coverage, mutants) needs only the sources, so it runs beside the
# layout steps, with its output held until they end
mkdir -p build
function_log=build/ci_function.log
function_start=$SECONDS
make ci-function > "$function_log" 2>&1 &
function_pid=$!

step flow make ci-flow
step equivalence make equivalence
step early make early
step floorplan-check make floorplan-check

echo "=== function: make ci-function"
if wait "$function_pid"; then
  function_status=0
else
  function_status=1
fi
cat "$function_log"
if [ "$function_status" -eq 0 ]; then
  passed=$((passed + 1))
  echo "=== function passed in $((SECONDS - function_start)) s"
else
  failed=$((failed + 1))
  failures="$failures function"
  echo "=== function FAILED in $((SECONDS - function_start)) s"
fi

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
