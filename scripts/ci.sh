#!/usr/bin/env bash
# Runs every CI step, prints one line per step and a closing count, and
# fails when any step fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# A full disk fails the steps after the layout at their first write, so
# the free space is printed before the steps and after a failed one.
free_space() { df -h --output=avail,target build/ | tail -1; }
echo "free space: $(free_space)"

steps=(check-cases eco-cases function layout early layout-checks equivalence check-targets)
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -25 "build/ci/$step.log"
    echo "free space: $(free_space)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
