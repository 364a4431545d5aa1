#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# FOURSTATE_DESIGN names another design file, such as the ECO's patched copy.
out=${FOURSTATE_OUT:-build/bench/fourstate}
mkdir -p "$out"

{
  echo -DFUNCTIONAL
  tb/sources.sh ${FOURSTATE_DESIGN:-}
} > "$out/files.f"

if (($# == 0)); then set -- idle; fi

passed=0
failed=0
for name in "$@"; do
  log="$out/$name.log"
  start=$(date +%s%N)
  poppy sim -f "$out/files.f" --top rxbf_tb --threads 4 --build-threads 4 \
    "+test=$name" +period_ns=8.333 > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  last=$(grep -v '^$' "$log" | grep -v '^- ' | tail -n 1)
  if ((status == 0)) && [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|unknown' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  four-state test=%-16s %4d.%01d s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'ERROR\|BENCH FAIL\|rror' "$log" | cut -c 1-110)
    printf 'FAIL  four-state test=%-16s %4d.%01d s  %s\n' "$name" $((milliseconds / 1000)) \
      $((milliseconds % 1000 / 100)) "${reason:-exit $status}"
  fi
done
echo "$passed passed, $failed failed"
((failed == 0))
