#!/usr/bin/env bash
# Steps joined by a plus sign run side by side, and the next step waits for all of them.
set -u
mkdir -p build/checks
passed=0
failed=0
failures=()

report() {
  local step=$1 status=$2 seconds=$3
  local log=build/checks/$step.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $step ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "FAIL $step ($seconds s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

for group in "$@"; do
  IFS=+ read -r -a steps <<< "$group"
  pids=()
  for step in "${steps[@]}"; do
    (
      start=$SECONDS
      make --no-print-directory "$step" > "build/checks/$step.log" 2>&1
      status=$?
      echo $((SECONDS - start)) > "build/checks/$step.seconds"
      exit $status
    ) &
    pids+=("$!")
  done
  for index in "${!steps[@]}"; do
    wait "${pids[$index]}"
    status=$?
    report "${steps[$index]}" "$status" "$(cat "build/checks/${steps[$index]}.seconds")"
  done
done

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
