#!/usr/bin/env bash
# runs each landing check in turn and keeps going after a failure, so one run shows all of them
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/checks
passed=0
failed=0
failures=()

for step in "$@"; do
  log="build/checks/${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "$status $step ($(( $(date +%s) - start )) s, log $log)"
  if [ "$status" = FAIL ]; then
    tail -n 40 "$log"
  fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
