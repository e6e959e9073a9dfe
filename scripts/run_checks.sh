#!/usr/bin/env bash
# runs each landing check in turn and keeps going after a failure, so one run
# shows all of them; steps joined by '+' run side by side and are reported each
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/checks
passed=0
failed=0
failures=()

for group in "$@"; do
  IFS=+ read -ra steps <<<"$group"
  start=$(date +%s)
  pids=()
  for step in "${steps[@]}"; do
    make --no-print-directory "$step" >"build/checks/${step}.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!steps[@]}"; do
    step=${steps[$index]}
    log="build/checks/${step}.log"
    if wait "${pids[$index]}"; then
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
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
