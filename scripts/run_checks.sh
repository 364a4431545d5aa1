#!/usr/bin/env bash
set -u
mkdir -p build/checks
passed=0
failed=0
failures=()

for step in "$@"; do
  log=build/checks/$step.log
  start=$SECONDS
  if make --no-print-directory "$step" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $step ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "FAIL $step ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
done

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
