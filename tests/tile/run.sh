#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/tile_rtl/unit
seed=${SEED:-1}
mkdir -p "$out"

sources=(
  "$root/rtl/cpr_pkg.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  "$root/rtl/cpr_clock_gate.sv"
  "$root/rtl/cpr_rotator.sv"
  "$root/rtl/cpr_slicer.sv"
  "$root/rtl/cpr_detector.sv"
  "$root/rtl/cpr_tile.sv"
  "$root/tests/tile/cpr_tile_unit_tb.sv"
)

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module cpr_tile_unit_tb --Mdir "$out/obj" -j 2 "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/Vcpr_tile_unit_tb" +seed="$seed" | tee "$out/run.log"

grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"
