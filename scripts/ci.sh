#!/bin/bash
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
logs=${STEP_LOGS:-build/ci}
mkdir -p "$logs"
passed=0
failed=0
failures=()

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" THREADS="$threads" > "$logs/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $step ($(( $(date +%s) - start )) s)"
    grep -h '^lea_[a-z0-9_]*: SIGNOFF ' "$logs/$step.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "FAIL  $step ($(( $(date +%s) - start )) s), last lines of $logs/$step.log:"
    tail -15 "$logs/$step.log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
