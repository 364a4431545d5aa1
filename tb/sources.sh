#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# A design file named on the command line replaces the top's.
design_json=""
if (($# > 0)); then
  if [[ ! -f $1 ]]; then
    echo "no design file $1" >&2
    exit 1
  fi
  design_json=$1
fi
for candidate in designs/rxbf.json design.json; do
  if [[ -z $design_json && -f $candidate ]] && grep -q '"top": *"rxbf"' "$candidate"; then
    design_json=$candidate
  fi
done

echo "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
echo "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
echo tb/models/sg13g2_slgcp_1.v

if [[ -n $design_json ]]; then
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)' "$design_json"
  exit
fi

echo rtl/rxbf_pkg.sv
git ls-files 'rtl/*.sv' | grep -v '^rtl/rxbf_pkg.sv$'
echo tb/rxbf_tb.sv
