#!/usr/bin/env bash
# SHA-256 of the synthesized netlist, of each stage's database (as DEF and as
# the database file), and of the GDS with its dates cleared
set -euo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW_BUILD:-build/flow/tamegan_acq}
backend=${BACKEND_BUILD:-build/backend}
out=${CHECKSUMS:-$backend/reports/checksums.txt}
work=${CHECKSUM_WORK:-$backend/checksums}
mkdir -p "$work" "$(dirname "$out")"

stages=(
  "synth $flow/1_synth.v"
  "floorplan $flow/floorplan.odb"
  "placed $flow/placed.odb"
  "scan $backend/scan.odb"
  "cts $backend/cts.odb"
  "global_route $backend/global_route.odb"
  "global_route_repaired $backend/global_route_repaired.odb"
  "antenna $backend/antenna.odb"
  "route $backend/route.odb"
  "route_eco $backend/route_eco.odb"
  "final $backend/6_final.odb"
)

: >"$out.new"
for entry in "${stages[@]}"; do
  read -r stage file <<<"$entry"
  if [ ! -f "$file" ]; then
    echo "checksums: $file is missing" >&2
    exit 1
  fi
  case "$file" in
    *.odb)
      def=$work/$stage.def
      echo "read_db $file
write_def $def" >"$work/$stage.tcl"
      openroad -no_init -exit -threads 1 "$work/$stage.tcl" >"$work/$stage.log" 2>&1
      sum=$(sha256sum "$def" | cut -d' ' -f1)
      rm -f "$def"
      # Antenna repair runs pin access on the new diodes in parallel, which
      # numbers their access points in an order that changes from run to run.
      # The DEF and every later database are unaffected, so only the DEF of
      # this stage is compared.
      if [ "$stage" = antenna ]; then
        echo "$stage def $sum" >>"$out.new"
      else
        echo "$stage def $sum odb $(sha256sum "$file" | cut -d' ' -f1)" >>"$out.new"
      fi
      ;;
    *)
      echo "$stage file $(sha256sum "$file" | cut -d' ' -f1)" >>"$out.new"
      ;;
  esac
done
echo "gds stream $(python3 scripts/gds_digest.py "$backend/6_final.gds")" >>"$out.new"
mv "$out.new" "$out"
cat "$out"
