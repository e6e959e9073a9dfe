#!/usr/bin/env bash
# usage: scripts/power_groups.sh, with NETLIST=final.v, PARASITICS=6_final (the
# .nominal, .max and .min SPEF beside it), FUNC_SDC the functional constraints,
# ACTIVITY the work folder of a finished idle power check, POWER_GROUPS_WORK the work folder,
# POWER_GROUPS_BASELINE the record of the release to compare with and POWER_GROUPS_LABEL
# the name of this build in the record that it writes (record.txt in the work folder)
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "power groups: FAIL"
  exit 1
}

# inputs
netlist=${NETLIST:-build/backend/views/tamegan_acq.v}
parasitics=${PARASITICS:-build/backend/6_final}
func_sdc=${FUNC_SDC:-flow/constraints/func.sdc}
activity=${ACTIVITY:-build/checks_own/idle_power}
work=${POWER_GROUPS_WORK:-build/checks_own/power_groups}
baseline=${POWER_GROUPS_BASELINE:-runs/idle_power_groups_1.2.txt}
label=${POWER_GROUPS_LABEL:-this build, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)}

for variable in PDK_ROOT FLOW_HOME; do
  [ -n "${!variable:-}" ] || fail "missing environment variable $variable"
done
for tool in openroad tclsh; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$netlist" "$parasitics".{nominal,max,min}.spef "$func_sdc" "$activity"/{full,idle}.pins.saif \
  "$activity"/{full,idle}.log "$activity/power.log"; do
  [ -s "$file" ] || fail "missing $file"
done
# the activity must come from this netlist; constraints come from a checkout, so their dates say nothing
for file in "$netlist" "$parasitics".nominal.spef; do
  [ "$file" -ot "$activity/full.pins.saif" ] || fail "$file is newer than the activity in $activity"
done

# the check's totals and windows, from its own log
power_log=$activity/power.log
grep -q "^idle power: \(PASS\|FAIL\)" "$power_log" || fail "the idle power check in $activity did not finish"
read -r full_mw full_start full_end < <(sed -n 's/^full load \([0-9.]*\) mW, whole back-to-back passes from \([0-9]*\) to \([0-9]*\) ns$/\1 \2 \3/p' "$power_log")
read -r idle_mw idle_start idle_end < <(sed -n 's/^idle \([0-9.]*\) mW, clocks running without pass or capture from \([0-9]*\) to \([0-9]*\) ns$/\1 \2 \3/p' "$power_log")
[ -n "${full_mw:-}" ] && [ -n "${idle_mw:-}" ] || fail "no full-load or idle line in $power_log"
for window in full idle; do
  grep -q "^window closes at" "$activity/$window.log" || fail "the $window run ended before its window closed, see $activity/$window.log"
  start=${window}_start
  end=${window}_end
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$activity/$window.pins.saif")
  [ "$duration" = "$(( (${!end} - ${!start}) * 1000 ))" ] \
    || fail "$activity/$window.pins.saif lasts ${duration:-no} ps, the $window window $(( ${!end} - ${!start} )) ns"
  [ "$(tail -c 8 "$activity/$window.pins.saif" | tr -d '\n')" = "))))" ] || fail "$activity/$window.pins.saif is cut short"
done

rm -rf "$work"
mkdir -p "$work"
started=$(date +%s)

# typical power, and the root chains and insertion at slow and fast
declare -A rc=([typical]=nominal [slow]=max [fast]=min)
declare -A threads=([typical]=2 [slow]=1 [fast]=1)
declare -A session
for corner in typical slow fast; do
  POWER_GROUPS_CORNER=$corner POWER_GROUPS_WORK=$work POWER_GROUPS_NETLIST=$netlist POWER_GROUPS_SDC=$func_sdc \
  POWER_GROUPS_SPEF=$parasitics.${rc[$corner]}.spef \
  POWER_GROUPS_FULL_SAIF=$activity/full.pins.saif POWER_GROUPS_IDLE_SAIF=$activity/idle.pins.saif \
    openroad -no_init -exit -threads "${threads[$corner]}" scripts/power_groups.tcl >"$work/$corner.log" 2>&1 &
  session[$corner]=$!
done
for corner in typical slow fast; do
  wait "${session[$corner]}" || fail "the $corner session failed, see $work/$corner.log"
  grep -q "^power groups $corner: done" "$work/$corner.log" || fail "the $corner session stopped, see $work/$corner.log"
done
echo "sessions $(( $(date +%s) - started )) s, on $netlist with $activity"

POWER_GROUPS_CORNER=summary POWER_GROUPS_WORK=$work POWER_GROUPS_CHECK_FULL_MW=$full_mw POWER_GROUPS_CHECK_IDLE_MW=$idle_mw \
POWER_GROUPS_BASELINE=$baseline POWER_GROUPS_LABEL=$label \
  tclsh scripts/power_groups.tcl 2>&1 | tee "$work/summary.log" || true
grep -q "^power groups: \(PASS\|FAIL\)" "$work/summary.log" || fail "the summary stopped, see $work/summary.log"
grep -q "^power groups: PASS" "$work/summary.log"
