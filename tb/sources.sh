#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
echo "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
echo tb/models/sg13g2_slgcp_1.v

for candidate in designs/rxbf.json design.json; do
  if [[ -f $candidate ]] && grep -q '"top": *"rxbf"' "$candidate"; then
    python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)' "$candidate"
    exit 0
  fi
done

echo rtl/rxbf_pkg.sv
git ls-files 'rtl/*.sv' | grep -v '^rtl/rxbf_pkg.sv$'
echo tb/rxbf_tb.sv
