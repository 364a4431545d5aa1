#!/usr/bin/env bash
# Unit benches of the bench copy: each NAME.f in build/bench/tb/units lists its
# sources from the project's root, and its top module is NAME. UNITS_RTL names
# another folder to read in place of rtl/, such as an older copy of the RTL.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
units=${UNITS_DIR:-build/bench/tb/units}
out=${UNITS_OUT:-build/bench/units}
rtl=${UNITS_RTL:-rtl}
mkdir -p "$out"

lists=("$units"/*.f)
if [ ! -e "${lists[0]}" ]; then
  echo "no unit benches in $units"
  exit 1
fi

passed=0
failed=0
for list in "${lists[@]}"; do
  name=$(basename "$list" .f)
  sed "s#^rtl/#$rtl/#" "$list" > "$out/$name.f"
  log="$out/$name.log"
  poppy sim -f "$out/$name.f" --top "$name" --threads 1 --build-threads 4 --seed 1 > "$log" 2>&1
  status=$?
  last=$(grep -v '^$' "$log" | tail -n 1)
  if ((status == 0)) && [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $(grep -m 3 'BENCH FAIL\|rror' "$log" | cut -c 1-150 | tr '\n' ' ')"
  fi
done
echo "$passed passed, $failed failed"
((failed == 0))
