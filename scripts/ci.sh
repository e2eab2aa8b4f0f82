#!/usr/bin/env bash
# Every check that CI runs, one step after another, with a count at the end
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

step function make ci-function
step flow make ci-flow
step equivalence make equivalence
step early make early
step floorplan-check make floorplan-check

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
