#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if (($# < 1)); then
  echo "usage: tb/random_starts.sh DESIGN_JSON [START ...]" >&2
  echo "0 passed, 1 failed"
  exit 1
fi
design_json=$1
shift
starts=("$@")
if ((${#starts[@]} == 0)); then starts=(ones $(seq 1 16)); fi

# DESIGN
if ! settings=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
for entry in design["bench"]["plusargs"]:
    print(entry)' "$design_json"); then
  echo "cannot read $design_json"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t lines <<< "$settings"
top=${lines[0]}
period_ns=${lines[1]}
runs=("${lines[@]:2}")
if ! sources=$(tb/sources.sh "$design_json"); then
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t sources <<< "$sources"

# The project's own checks that the sign-off bench may not hold come in through these two.
read -r -a extra_files <<< "${BENCH_FILES:-}"
read -r -a extra_plusargs <<< "${BENCH_PLUSARGS:-}"
for name in "${extra_files[@]}"; do
  if [[ ! -f $name ]]; then
    echo "no bench file $name"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
sources+=("${extra_files[@]}")

out=build/random-starts/$top
mkdir -p "$out/logs"

# BUILD
# Every variable that the sources leave uninitialised takes the start's value at run time.
echo "building $top from $design_json (${#sources[@]} files)"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$out/obj" -o bench "${sources[@]}" \
    > "$out/logs/build.log" 2>&1; then
  tail -n 30 "$out/logs/build.log"
  echo "0 passed, $((${#runs[@]} * ${#starts[@]})) failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s%N)
for entry in "${runs[@]}"; do
  for start_name in "${starts[@]}"; do
    case $start_name in
      ones) start_args=(+verilator+rand+reset+1) ;;
      zeros) start_args=(+verilator+rand+reset+0) ;;
      *[!0-9]* | '')
        echo "unknown start $start_name"
        failed=$((failed + 1))
        continue
        ;;
      *) start_args=(+verilator+rand+reset+2 "+verilator+seed+$start_name") ;;
    esac
    name="$(echo "$entry" | sed 's/^+//; s/ +/,/g') start=$start_name"
    log="$out/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
    started=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" "${start_args[@]}" $entry "${extra_plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    milliseconds=$((($(date +%s%N) - started) / 1000000))
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    if ((status == 0)) && [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      passed=$((passed + 1))
      printf 'PASS  %-32s %4d.%01d s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
    else
      failed=$((failed + 1))
      reason=$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log" | cut -c 1-100)
      printf 'FAIL  %-32s %4d.%01d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) \
        "${reason:-exit $status}"
    fi
  done
done
total=$((($(date +%s%N) - total_start) / 1000000))
printf 'runs took %d.%01d s together\n' $((total / 1000)) $((total % 1000 / 100))
echo "$passed passed, $failed failed"
((failed == 0))
