#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BUILD:-build}/span_rtl/unit
mkdir -p "$out"

# Lint of the two blocks with everything they instantiate
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module span_pair \
  rtl/cpr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/cpr_clock_gate.sv \
  macros/fakeregfile_128x64.sv macros/fakeram7_128x64.sv \
  rtl/cpr_ram_1r1w_128x64.sv rtl/cpr_ram_1p_128x64.sv rtl/cpr_span.sv rtl/cpr_checker.sv \
  tests/span/span_pair.sv > "$out/lint.log" 2>&1 \
  || { cat "$out/lint.log"; exit 1; }

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module span_tb -Mdir "$out/obj" -f tests/span/span.f > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

passed=0
failed=0
for seed in 1 2 3; do
  if "$out/obj/Vspan_tb" "+seed=$seed" > "$out/seed$seed.log" 2>&1 \
     && grep -q '^1 passed, 0 failed$' "$out/seed$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -20 "$out/seed$seed.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
