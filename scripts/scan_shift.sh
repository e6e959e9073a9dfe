#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [NETLIST [CHAIN_REPORT [WORK_FOLDER]]]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/backend/views/tamegan_acq.v}
chains=${2:-build/backend/reports/scan_chains.rpt}
work=${3:-build/backend/scan_shift}
for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    echo "0 passed, 8 failed"
    exit 1
  fi
done
mkdir -p "$work"

# cell models from the kit's Liberty, SRAMs as empty boxes
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -lib $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib; \
  read_liberty -lib $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib; \
  read_liberty -lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
  write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/macros.v"

lengths=()
for c in 0 1 2 3 4 5 6 7; do
  length=$(awk -v c="$c" '$1 == "chain" && $2 == c && $3 == "length" {print $4}' "$chains")
  if [ -z "$length" ]; then
    echo "chain $c is not in $chains"
    echo "0 passed, 8 failed"
    exit 1
  fi
  lengths+=("+length$c=$length")
done

iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" scripts/scan_shift.sv "$work/cells.v" "$work/macros.v" "$netlist"
vvp -n "$work/scan_shift.vvp" "${lengths[@]}" | tee "$work/scan_shift.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/scan_shift.log" || true)
if [ "$summary" != "8 passed, 0 failed" ]; then
  exit 1
fi
