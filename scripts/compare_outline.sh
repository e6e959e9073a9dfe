#!/usr/bin/env bash
# usage: scripts/compare_outline.sh NEW_LEF RECORD, with COMPARE_WORK=work folder
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL $1"
  echo "compare outline: FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/compare_outline.sh NEW_LEF RECORD"
lef=$1
record=$2
work=${COMPARE_WORK:-build/checks_own/compare_outline}
for file in "$lef" "$record"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "no work folder $work"
new_record=$work/lef_outline.txt
[ "$(realpath "$record")" != "$(realpath -m "$new_record")" ] || fail "the record $record is the work file"

python3 scripts/block_outline.py record "$lef" >"$new_record" || fail "$lef: $(sed 's/^FAIL record: //' "$new_record")"
echo "record of $lef in $new_record"

if python3 scripts/block_outline.py compare "$record" "$new_record"; then
  echo "compare outline: PASS"
else
  echo "compare outline: FAIL"
  exit 1
fi
