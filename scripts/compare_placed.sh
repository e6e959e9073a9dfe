#!/usr/bin/env bash
# usage: scripts/compare_placed.sh OUTLINE_RECORD MACRO_RECORD, with CHECK_DATABASE=database and COMPARE_WORK=work folder
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL $1"
  echo "compare placed: FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/compare_placed.sh OUTLINE_RECORD MACRO_RECORD"
outline_record=$1
macro_record=$2
database=${CHECK_DATABASE:-build/flow/tamegan_acq/placed.odb}
work=${COMPARE_WORK:-build/checks_own/compare_placed}
for file in "$database" "$outline_record" "$macro_record"; do
  [ -s "$file" ] || fail "missing $file"
done
command -v openroad >/dev/null || fail "missing tool openroad"
mkdir -p "$work" || fail "no work folder $work"
database_outline=$work/database_outline.txt
database_macros=$work/database_macros.txt
for file in "$outline_record" "$macro_record"; do
  for output in "$database_outline" "$database_macros"; do
    [ "$(realpath "$file")" != "$(realpath -m "$output")" ] || fail "the record $file is a work file"
  done
done
rm -f "$database_outline" "$database_macros"

CHECK_DATABASE=$database OUTLINE_OUTPUT=$database_outline PLACES_OUTPUT=$database_macros \
  openroad -no_init -exit -threads 2 scripts/macro_places.tcl >"$work/macro_places.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$database_outline" ] || [ ! -s "$database_macros" ]; then
  fail "reading $database stopped with status $status, see $work/macro_places.log"
fi
if grep -E "^\[(WARNING|ERROR|CRITICAL) |^(Warning|Error)[: ]" "$work/macro_places.log"; then
  fail "reading $database warned, see $work/macro_places.log"
fi
echo "records of $database in $work"

failed=0
python3 scripts/block_outline.py compare --database "$outline_record" "$database_outline" || failed=1
python3 scripts/block_outline.py compare-macros "$macro_record" "$database_macros" || failed=1
if [ $failed -eq 0 ]; then
  echo "compare placed: PASS"
else
  echo "compare placed: FAIL"
  exit 1
fi
