#!/bin/bash
set -euo pipefail

name=${1:-}
out=${UNIT_BUILD:-build/unit}/$name
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
arguments=()

case "$name" in
  control)
    files=(
      rtl/acq_regs.sv rtl/acq_bridge.sv rtl/acq_capture.sv rtl/acq_replica.sv rtl/acq_altboc.sv
      rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_1p_2048x64.sv rtl/sram_1p_1024x64.sv
      "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
    )
    ;;
  stream)
    python3 tb/unit/stream_vectors.py --seed 1 --out "$out/vectors"
    files=(
      rtl/acq_capture.sv rtl/acq_wipeoff.sv rtl/acq_replica.sv rtl/acq_altboc.sv
      rtl/sram_1p_2048x64.sv rtl/sram_1p_1024x64.sv
      "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    )
    arguments=("+vectors=$out/vectors")
    ;;
  *)
    echo "usage: tb/unit/run.sh control|stream" >&2
    exit 2
    ;;
esac

mkdir -p "$out"
verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 4 --top-module "acq_${name}_tb" -Mdir "$out/obj" \
  "tb/unit/acq_${name}_tb.sv" "${files[@]}" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
# drop the simulator's own closing lines, so that the bench's count is the last line
"$out/obj/Vacq_${name}_tb" +verilator+quiet "${arguments[@]}" | grep -v -e '^- .*Verilog \$finish' -e '%Fatal' -e 'Verilog \$stop' -e '^Aborting'
