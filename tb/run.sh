#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench
mkdir -p "$out/logs"

default_tests=(workload reset_core reset_sys reset_cfg ring backpressure early_trigger search
               fullscale gates4 first_beat meet)

# SOURCES
mapfile -t sources < <(tb/sources.sh)
design_json=""
for candidate in designs/rxbf.json design.json; do
  if [[ -f $candidate ]] && grep -q '"top": *"rxbf"' "$candidate"; then
    design_json=$candidate
    break
  fi
done
if [[ -n $design_json ]]; then
  mapfile -t listed_runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design_json")
else
  listed_runs=()
  for name in "${default_tests[@]}"; do listed_runs+=("+test=$name"); done
fi

if (($# > 0)); then
  runs=()
  for name in "$@"; do runs+=("+test=$name"); done
else
  runs=("${listed_runs[@]}")
fi

# BUILD
echo "building from ${design_json:-the committed RTL} (${#sources[@]} files)"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
    --top-module rxbf_tb --Mdir "$out/obj" -o rxbf_tb "${sources[@]}" \
    > "$out/logs/build.log" 2>&1; then
  tail -n 30 "$out/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$out/obj/rxbf_tb" $entry +period_ns=8.333 > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if ((status == 0)) && [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %4d.%01d s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log" | cut -c 1-110)
    printf 'FAIL  %-22s %4d.%01d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) \
      "${reason:-exit $status}"
  fi
done
total=$((($(date +%s%N) - total_start) / 1000000))
printf 'runs took %d.%01d s together\n' $((total / 1000)) $((total % 1000 / 100))
echo "$passed passed, $failed failed"
((failed == 0))
