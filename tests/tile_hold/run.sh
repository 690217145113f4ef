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
# mutant NAME FILE OLD NEW [OLD NEW...] [-- FILE OLD NEW...] builds the bench on copies of the
# files with each text replaced, and the first failing seed catches it.
mutant() {
  local name=$1
  shift
  local folder="$out/mutant_$name"
  local copies
  rm -rf "$folder.src"
  if ! copies=$(python3 tests/mutate.py "$folder.src" "$@" 2> "$folder.src.log"); then
    note "mutant $name (text not found)" 1
    return
  fi
  local files=("${rtl[@]}")
  local original copy index
  while read -r original copy; do
    for index in "${!files[@]}"; do
      [[ "${files[$index]}" != "$original" ]] || files[$index]=$copy
    done
  done <<< "$copies"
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

# The load of one register 5 group stuck at 1 in one lane alone. The rotator's copy takes a
# parameter that picks the stuck group (symbol, cosine, sine from the top bit down), and the tile's
# copy sets it in that lane.
load_stuck() {
  local name=$1
  local lane=$2
  local group=$3
  mutant "$name" rtl/cpr_rotator.sv \
    "module cpr_rotator import cpr_pkg::*; (" \
    "module cpr_rotator import cpr_pkg::*; #(parameter logic [2:0] STUCK = 3'b000) (" \
    "    if (load) begin
      symbol_q <= symbol;
      cosine_q <= cosine;
      sine_q   <= sine;
    end" \
    "    if (load || STUCK[2])
      symbol_q <= symbol;
    if (load || STUCK[1])
      cosine_q <= cosine;
    if (load || STUCK[0])
      sine_q <= sine;" \
    -- rtl/cpr_tile.sv \
    "    cpr_rotator u_rotator (" \
    "    cpr_rotator #(.STUCK(lane == $lane ? 3'b$group : 3'b000)) u_rotator ("
}

# Survivors of the sign-off mutant draw of release 1.2, where the load is stuck in every lane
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

# Survivors of the draw of release 2.0 on the tile, one lane and group each. The top's draw left
# lane 1's symbol load of one tile, which lane1_symbol_load_stuck stands for here.
load_stuck lane0_sine_load_stuck 0 001
load_stuck lane1_symbol_load_stuck 1 100
load_stuck lane1_sine_load_stuck 1 001
load_stuck lane2_cosine_load_stuck 2 010
load_stuck lane2_sine_load_stuck 2 001

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
