#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with a count of both.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

for step in "$@"; do
  echo "=== $step"
  if bash -c "$step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done

for step in "${failures[@]}"; do
  echo "FAILED: $step"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
