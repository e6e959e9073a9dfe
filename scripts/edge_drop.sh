#!/usr/bin/env bash
# usage: scripts/edge_drop.sh, with DATABASE=6_final.odb and SAIF=full.pins.saif;
# FUNC_SDC names the functional constraints (flow/constraints/func.sdc), EDGE_DROP_WORK the work folder
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "edge drop: FAIL"
  exit 1
}

# inputs
database=${DATABASE:-build/backend/6_final.odb}
spef=$(dirname "$database")/6_final.nominal.spef
saif=${SAIF:-build/checks_own/idle_power/full.pins.saif}
limit_pct=${EDGE_DROP_LIMIT_PCT:-0.5}
func_sdc=${FUNC_SDC:-flow/constraints/func.sdc}
work=${EDGE_DROP_WORK:-build/checks_own/edge_drop}

for variable in PDK_ROOT FLOW_HOME; do
  [ -n "${!variable:-}" ] || fail "missing environment variable $variable"
done
command -v openroad >/dev/null || fail "missing tool openroad"
tech_lef=${KIT_TECH_LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
[ -s "$saif" ] || fail "missing full-load activity $saif, run make idle-power-final first"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in "$database" "$spef" "$tech_lef" "$func_sdc" /opt/signoff/sdc.tcl \
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"; do
  [ -s "$file" ] || fail "missing $file"
done
[[ "$limit_pct" =~ ^[0-9]*\.?[0-9]+$ ]] || fail "EDGE_DROP_LIMIT_PCT is not a number: $limit_pct"

rm -rf "$work"
mkdir -p "$work"

# both feeds on both nets
status=0
EDGE_DROP_DATABASE=$database EDGE_DROP_SPEF=$spef EDGE_DROP_SAIF=$saif EDGE_DROP_TECH_LEF=$tech_lef \
EDGE_DROP_LIMIT_PCT=$limit_pct EDGE_DROP_WORK=$work EDGE_DROP_SDC=$func_sdc \
  openroad -no_init -exit -threads 4 scripts/edge_drop.tcl >"$work/edge_drop.log" 2>&1 || status=$?
grep -E "^(total power|typical corner|net |VDD |VSS |edge drop)" "$work/edge_drop.log" || true

# verdict
if grep -E "^\[(ERROR|CRITICAL) |^Error[: ]" "$work/edge_drop.log"; then
  fail "the analysis reported an error, see $work/edge_drop.log"
fi
if grep -E "^\[WARNING (PSM|ORD|ODB)-" "$work/edge_drop.log"; then
  fail "the grid analysis warned, see $work/edge_drop.log"
fi
grep -q "^edge drop: \(PASS\|FAIL\)" "$work/edge_drop.log" || fail "the analysis stopped with status $status, see $work/edge_drop.log"
if grep -q "^edge drop: PASS" "$work/edge_drop.log"; then
  [ $status -eq 0 ] || fail "openroad ended with status $status after a pass, see $work/edge_drop.log"
  exit 0
fi
exit 1
