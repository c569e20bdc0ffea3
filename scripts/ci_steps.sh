#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

steps=(
  "bench|make signoff-fast"
  "place|make place"
  "early|make early"
  "floorplan|make floorplan-check"
)

passed=0
failed=0
mkdir -p build/ci

for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  echo "=== $name: $command"
  start=$(date +%s)
  if $command > "build/ci/$name.log" 2>&1; then
    status=pass
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  tail -n 25 "build/ci/$name.log"
  echo "=== $name: $status in $(( $(date +%s) - start )) s"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
