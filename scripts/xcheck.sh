#!/usr/bin/env bash
# usage: scripts/xcheck.sh [NETLIST], where NETLIST is Verilog or an OpenROAD database;
# DESIGN_JSON names the design whose RTL is run (design.json), XCHECK_WORK the work folder
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
design=${DESIGN_JSON:-design.json}
work=${XCHECK_WORK:-build/checks_own/xcheck}
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# kit models, read in place
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
libraries=(-l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v")

simulate() {
  local name=$1
  shift
  local log=$work/$name.log
  local summary

  for file in "$@" "${models[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
    if [ ! -s "$file" ]; then
      echo "$name: FAIL missing $file"
      failed=$((failed + 1))
      return
    fi
  done

  # the kit's cells take their inputs through the delayed signals of their
  # timing checks, which icarus connects only with -gspecify
  if ! iverilog -g2012 -gspecify -DFUNCTIONAL -s xcheck_tb -o "$work/$name.vvp" \
      "${models[@]}" "${libraries[@]}" "$@" scripts/xcheck.sv >"$work/$name.build.log" 2>&1; then
    grep -v -e "sorry: ifnone" -e "Timing checks are not supported" "$work/$name.build.log" | head -20
    echo "$name: FAIL does not compile, see $work/$name.build.log"
    failed=$((failed + 1))
    return
  fi

  timeout 120 vvp -n "$work/$name.vvp" >"$log" 2>&1 || true
  grep -E "^(PASS|FAIL) " "$log" | sed "s/^/$name: /"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" || true)
  if [ -z "$summary" ]; then
    tail -5 "$log"
    echo "$name: FAIL the simulation did not finish, see $log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

# RTL
if [ ! -s "$design" ]; then
  echo "rtl: FAIL missing $design"
  echo "0 passed, 1 failed"
  exit 1
fi
read -ra rtl_files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
simulate rtl "${rtl_files[@]}"

# netlist, written first when a database is given
if [ -n "$netlist" ]; then
  if [[ "$netlist" == *.odb ]]; then
    echo "read_db $netlist; write_verilog $work/netlist.v" >"$work/write_netlist.tcl"
    openroad -no_init -exit -threads 1 "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 || true
    netlist=$work/netlist.v
  fi
  simulate netlist "$netlist"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
