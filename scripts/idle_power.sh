#!/usr/bin/env bash
# usage: scripts/idle_power.sh, with DATABASE=placed.odb, or NETLIST=final.v and SPEF=final.spef;
# DESIGN_JSON names the design whose RTL and bench run (design.json), FUNC_SDC its
# functional constraints (flow/constraints/func.sdc), IDLE_POWER_WORK the work folder;
# ACTIVITY the work folder of an earlier run on the same design, whose traces are
# taken instead of simulating again; IDLE_GOAL_MW the release's idle goal
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "idle power: FAIL"
  exit 1
}

# inputs
database=${DATABASE:-build/flow/tamegan_acq/placed.odb}
netlist=${NETLIST:-}
spef=${SPEF:-}
design=${DESIGN_JSON:-design.json}
func_sdc=${FUNC_SDC:-flow/constraints/func.sdc}
work=${IDLE_POWER_WORK:-build/checks_own/idle_power}
activity=${ACTIVITY:-}
threads=4

# idle goal of release 2.0, at the typical corner
idle_goal_mw=${IDLE_GOAL_MW:-1.4}
[[ "$idle_goal_mw" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "IDLE_GOAL_MW $idle_goal_mw is no figure in mW"

for variable in PDK_ROOT FLOW_HOME; do
  [ -n "${!variable:-}" ] || fail "missing environment variable $variable"
done
tools=(openroad python3)
[ -n "$activity" ] || tools+=(verilator yosys)
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
if [ -n "$netlist$spef" ]; then
  [ -n "$netlist" ] && [ -n "$spef" ] || fail "NETLIST and SPEF must be given together"
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  [ -s "$spef" ] || fail "missing parasitics $spef"
  database=
else
  [ -s "$database" ] || fail "missing database $database"
fi
if [ -n "$activity" ]; then
  for file in "$activity"/{full,idle}.saif "$activity"/{rtl,full,idle}.log; do
    [ -s "$file" ] || fail "missing $file"
  done
  [ "$(realpath "$activity")" != "$(realpath -m "$work")" ] || fail "ACTIVITY and IDLE_POWER_WORK are both $work"
  # the traces must come from this design
  for file in $database $netlist $spef; do
    [ "$file" -ot "$activity/full.saif" ] || fail "$file is newer than the traces in $activity"
  done
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=(
  "$sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$cell_lib" "${sram_models[@]}" "$design" "$func_sdc"; do
  [ -s "$file" ] || fail "missing $file"
done
# the bench and its defines, from the design
read -ra bench_files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t bench_defines < <(python3 -c '
import json, sys
for name, value in json.load(open(sys.argv[1]))["bench"].get("defines", {}).items():
    print(f"-D{name}={value}")' "$design")
[ "${#bench_files[@]}" -gt 0 ] || fail "$design names no bench file"
for file in "${bench_files[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"
started=$(date +%s)

# simulation, unless the traces of an earlier run are given
if [ -z "$activity" ]; then
  # workload run and clock from design.json
  read -r period workload < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
runs = [run for run in design["bench"]["plusargs"] if "test=workload" in run]
print(design["clocks"][0]["period_ns"], runs[0] if runs else "")' "$design")
  [ -n "$workload" ] || fail "$design has no workload run"
  read -ra rtl_files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

  # gate-level netlist
  if [ -n "$database" ]; then
    netlist=$work/netlist.v
    echo "read_db $database; write_verilog $netlist" >"$work/write_netlist.tcl"
    openroad -no_init -exit -threads 1 "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 \
      || fail "writing the netlist from $database failed, see $work/write_netlist.log"
  fi

  # cell models from Liberty; the clock gate's model is in idle_power.sv
  yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
    || fail "yosys could not write the cell models"

  # RTL run for the windows, built beside the gate-level model
  verilator_flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${bench_defines[@]}" -j 2)
  verilator "${verilator_flags[@]}" --top-module tamegan_acq_tb -Mdir "$work/rtl" -o sim \
    "${sram_models[@]}" scripts/idle_power.sv "${rtl_files[@]}" "${bench_files[@]}" >"$work/rtl_build.log" 2>&1 &
  rtl_build=$!
  verilator "${verilator_flags[@]}" --trace-saif --trace-underscore --top-module idle_power_tb -Mdir "$work/gates" -o sim \
    scripts/idle_power.vlt "${sram_models[@]}" "$(realpath "$work")/cells.v" "$netlist" scripts/idle_power.sv "${bench_files[@]}" \
    >"$work/gates_build.log" 2>&1 &
  gates_build=$!
  wait $rtl_build || fail "the RTL bench did not build, see $work/rtl_build.log"
  wait $gates_build || fail "the gate-level bench did not build, see $work/gates_build.log"

  read -ra plusargs <<<"$workload +period_ns=$period"
  "$work/rtl/sim" "${plusargs[@]}" >"$work/rtl.log" 2>&1 || true
else
  cp -p "$activity"/{rtl,full,idle}.log "$activity"/{full,idle}.saif "$work"
  echo "traces and logs copied from $activity, not simulated again"
fi

# windows of the RTL run
grep -qx "BENCH PASS" "$work/rtl.log" || fail "the RTL workload run did not pass, see $work/rtl.log"
for figure in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
  value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name {print $3}' "$work/rtl.log")
  [[ "$value" =~ ^[0-9]+$ ]] || fail "the RTL workload run printed no FIGURE $figure"
  declare "$figure=$value"
done
(( full_start_ns < full_end_ns && idle_start_ns < idle_end_ns )) || fail "a window ends before it starts"

if [ -z "$activity" ]; then
  # gate-level runs, one for each window
  "$work/gates/sim" "${plusargs[@]}" +saif="$work/full.saif" \
    +window_start_ns="$full_start_ns" +window_end_ns="$full_end_ns" >"$work/full.log" 2>&1 &
  full_run=$!
  "$work/gates/sim" "${plusargs[@]}" +saif="$work/idle.saif" \
    +window_start_ns="$idle_start_ns" +window_end_ns="$idle_end_ns" >"$work/idle.log" 2>&1 &
  idle_run=$!
  wait $full_run || fail "the full-load run failed, see $work/full.log"
  wait $idle_run || fail "the idle run failed, see $work/idle.log"
fi

# the idle run passes every check of the workload up to its window, so its
# lines must equal the RTL run's
for window in full idle; do
  log=$work/$window.log
  grep -q "^window closes at" "$log" || fail "the $window run ended before its window closed, see $log"
  if grep -E "BENCH FAIL|%Error|%Fatal" "$log"; then
    fail "the gate-level $window run failed, see $log"
  fi
done
grep -E "^(case|segment|FIGURE segment)" "$work/rtl.log" >"$work/rtl.lines"
grep -E "^(case|segment|FIGURE segment)" "$work/idle.log" >"$work/idle.lines"
cmp -s "$work/rtl.lines" "$work/idle.lines" || fail "the gate-level workload differs from the RTL run, see $work/idle.log"
echo "gate-level workload matches the RTL run ($(wc -l <"$work/idle.lines") lines), $(( $(date +%s) - started )) s"
for run in rtl idle; do
  cycles=$(awk '$1 == "FIGURE" && $2 == "segment_cycles" {print $3}' "$work/$run.log")
  [[ "$cycles" =~ ^[0-9]+$ ]] || fail "the $run workload run printed no FIGURE segment_cycles"
  echo "segment_cycles $cycles, $([ $run = rtl ] && echo RTL || echo "gate level, $netlist")"
done

# power
IDLE_POWER_DATABASE=$database IDLE_POWER_SDC=$func_sdc IDLE_POWER_NETLIST=$netlist IDLE_POWER_SPEF=$spef IDLE_POWER_WORK=$work \
IDLE_POWER_FULL="$full_start_ns $full_end_ns" IDLE_POWER_IDLE="$idle_start_ns $idle_end_ns" \
IDLE_POWER_GOAL_MW=$idle_goal_mw \
  openroad -no_init -exit -threads $threads scripts/idle_power.tcl 2>&1 | tee "$work/power.log" || true
echo "run time $(( $(date +%s) - started )) s"
grep -q "^idle power: \(PASS\|FAIL\)" "$work/power.log" || fail "the power analysis stopped, see $work/power.log"
grep -q "^idle power: PASS" "$work/power.log"
