#!/usr/bin/env bash
# compares a build's stage checksums with a recorded list, stage by stage
set -euo pipefail

built=$1
recorded=$2

for file in "$built" "$recorded"; do
  if [ ! -s "$file" ]; then
    echo "FAIL checksums: $file is missing or empty"
    exit 1
  fi
done

status=0
first=""
while read -r stage rest; do
  case "$stage" in
    "" | "#"*) continue ;;
  esac
  line=$(awk -v stage="$stage" '$1 == stage' "$built")
  if [ -z "$line" ]; then
    echo "FAIL $stage: not in $built"
    status=1
  elif [ "$line" != "$stage $rest" ]; then
    echo "FAIL $stage: $line, recorded $stage $rest"
    status=1
    first=${first:-$stage}
  else
    echo "PASS $stage"
  fi
done <"$recorded"

if [ "$status" -eq 0 ]; then
  echo "checksums: PASS"
else
  echo "checksums: FAIL${first:+, first differing stage $first}"
fi
exit "$status"
