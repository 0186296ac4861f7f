#!/bin/bash
# landing checks, each a make target; prints a count of passed and failed steps
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
mkdir -p build/ci
passed=0
failed=0
failures=()

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" THREADS="$threads" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "FAIL  $step ($(( $(date +%s) - start )) s), last lines of build/ci/$step.log:"
    tail -15 "build/ci/$step.log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
