#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk; run through make unit-tests}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/tile_hold_rtl"
here="$root/tests/tile_hold"
mkdir -p "$out"
cd "$root"

seeds="1 2 3"
cycles=6000
if [[ "${1:-}" == "--quick" ]]; then
  seeds="1"
  cycles=2000
fi

passed=0
failed=0

note() {
  if [[ "$2" == 0 ]]; then
    passed=$((passed + 1))
    echo "ok    $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1"
  fi
}

show_failures() {
  grep -E "^FAIL" "$1" | head -5 | sed 's/^/        /' || true
}

rtl=(rtl/cpr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/cpr_clock_gate.sv rtl/cpr_rotator.sv rtl/cpr_slicer.sv
     rtl/cpr_detector.sv rtl/cpr_tile.sv)

# VERILATOR BENCH
build() {
  local folder=$1
  shift
  rm -rf "$folder"
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module tile_hold_tb -Mdir "$folder" -o tile_hold_tb "$@" "$here/tile_hold_tb.sv" \
    > "$folder.log" 2>&1
}

run_seed() {
  local binary=$1
  local seed=$2
  local log=$3
  shift 3
  "$binary" +seed="$seed" +cycles="$cycles" "$@" > "$log" 2>&1 || return 1
  grep -q "^PASS" "$log" || return 1
}

status=0
build "$out/verilator" "${rtl[@]}" || status=$?
note "verilator build" "$status"
if [[ "$status" == 0 ]]; then
  for seed in $seeds; do
    status=0
    run_seed "$out/verilator/tile_hold_tb" "$seed" "$out/verilator_seed$seed.log" || status=$?
    note "verilator seed $seed" "$status"
    [[ "$status" == 0 ]] || show_failures "$out/verilator_seed$seed.log"
  done
  grep -h "^COVER" "$out/verilator_seed1.log" | sed 's/^COVER /coverage of seed 1: /' || true

  # The coverage condition must fail when no clear comes after the first.
  status=1
  log="$out/no_clears.log"
  if ! run_seed "$out/verilator/tile_hold_tb" 1 "$log" +no_clears && grep -q "no clear met new symbols" "$log"; then
    status=0
  fi
  note "coverage check fails without clears" "$status"
fi

# FOUR-STATE RUN
status=0
log="$out/four_state_1.log"
$UNIT_SIM --top tile_hold_tb --seed 1 "${rtl[@]}" "$here/tile_hold_tb.sv" +seed=1 +cycles=2000 \
  > "$log" 2>&1 || status=$?
if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
  status=1
fi
note "four-state seed 1" "$status"
[[ "$status" == 0 ]] || show_failures "$log"

# MUTANTS
# The replacements are given as pairs of texts, each of which must occur once in the file.
mutant() {
  local name=$1
  local file=$2
  shift 2
  local folder="$out/mutant_$name"
  mkdir -p "$folder.src"
  local copy="$folder.src/$(basename "$file")"
  if ! python3 - "$file" "$copy" "$@" <<'PYTHON'
import sys
source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(target, "w").write(text)
PYTHON
  then
    note "mutant $name (text not found)" 1
    return
  fi
  local files=("${rtl[@]/$file/$copy}")
  local status=0
  build "$folder" "${files[@]}" || status=$?
  if [[ "$status" != 0 ]]; then
    note "mutant $name (build)" 1
    return
  fi
  local seed
  for seed in $seeds; do
    if ! run_seed "$folder/tile_hold_tb" "$seed" "$folder/seed$seed.log"; then
      note "mutant $name caught by seed $seed: $(grep -m1 -E '^FAIL  ' "$folder/seed$seed.log" | sed -E 's/^FAIL  //')" 0
      return
    fi
  done
  note "mutant $name caught" 1
}

# The first is the survivor of the sign-off mutant draw of release 1.2, where the load of the
# symbol register alone is stuck at 1.
mutant symbol_load_stuck rtl/cpr_rotator.sv \
  "    if (load) begin
      symbol_q <= symbol;
" \
  "    symbol_q <= symbol;
    if (load) begin
"
mutant broadcast_load_stuck rtl/cpr_rotator.sv \
  "      cosine_q <= cosine;
      sine_q   <= sine;
    end" \
  "    end
    cosine_q <= cosine;
    sine_q   <= sine;"

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
