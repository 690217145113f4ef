#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk; run through make unit-tests}"
: "${RANDOM_START_SIM:?set by tools/tools.mk; run through make unit-tests}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/tile_clear_rtl"
here="$root/tests/tile_clear"
mkdir -p "$out"
cd "$root"

seeds="1 2 3"
random_starts="21 22"
random_cycles=4000
if [[ "${1:-}" == "--quick" ]]; then
  seeds="1"
  random_starts="21"
  random_cycles=1000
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
  grep -E "^FAIL|%Error|[Ee]rror:" "$1" | head -5 | sed 's/^/        /' || true
}

rtl=(rtl/cpr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/cpr_clock_gate.sv rtl/cpr_rotator.sv rtl/cpr_slicer.sv
     rtl/cpr_detector.sv rtl/cpr_tile.sv)

# VERILATOR BENCH
build() {
  local folder=$1
  shift
  rm -rf "$folder"
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module tile_clear_tb -Mdir "$folder" -o tile_clear_tb "$@" "$here/tile_clear_tb.sv" \
    > "$folder.log" 2>&1
}

run_seed() {
  local binary=$1
  local seed=$2
  local log=$3
  shift 3
  "$binary" +seed="$seed" +random_cycles="$random_cycles" "$@" > "$log" 2>&1 || return 1
  grep -q "^PASS" "$log" || return 1
}

status=0
build "$out/verilator" "${rtl[@]}" || status=$?
note "verilator build" "$status"
if [[ "$status" == 0 ]]; then
  for seed in $seeds; do
    status=0
    run_seed "$out/verilator/tile_clear_tb" "$seed" "$out/verilator_seed$seed.log" || status=$?
    note "verilator seed $seed" "$status"
    [[ "$status" == 0 ]] || show_failures "$out/verilator_seed$seed.log"
  done
  grep -h "^COVER" "$out/verilator_seed1.log" | sed 's/^COVER /coverage of seed 1: /' || true

  # The coverage condition must fail when no clear comes after the first.
  status=1
  log="$out/no_clears.log"
  if ! run_seed "$out/verilator/tile_clear_tb" 1 "$log" +no_clears && grep -q "no word was dropped by a clear" "$log"; then
    status=0
  fi
  note "coverage check fails without clears" "$status"
fi

# FOUR-STATE RUN
status=0
log="$out/four_state_1.log"
$UNIT_SIM --top tile_clear_tb --seed 1 "${rtl[@]}" "$here/tile_clear_tb.sv" +seed=1 +random_cycles=1000 \
  > "$log" 2>&1 || status=$?
if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
  status=1
fi
note "four-state seed 1" "$status"
[[ "$status" == 0 ]] || show_failures "$log"

# RANDOM START STATES
# The tile's own flops, the valid pipeline among them, start from random contents. The first clear
# must leave every output valid low until new words arrive.
for start in $random_starts; do
  status=0
  log="$out/random_start_$start.log"
  $RANDOM_START_SIM "$start" cpr_tile --top tile_clear_tb --seed "$start" \
    "${rtl[@]}" "$here/tile_clear_tb.sv" +seed="$start" +random_cycles=1000 > "$log" 2>&1 || status=$?
  if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
    status=1
  fi
  note "random start $start" "$status"
  [[ "$status" == 0 ]] || show_failures "$log"
done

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
    if ! run_seed "$folder/tile_clear_tb" "$seed" "$folder/seed$seed.log"; then
      local log="$folder/seed$seed.log"
      note "mutant $name caught by seed $seed: $(grep -m1 -E '^FAIL  .*_valid' "$log" | sed -E 's/^FAIL  //'); $(grep -m1 -E '^FAIL  .*clock' "$log" | sed -E 's/^FAIL  //'); $(grep -m1 -E '^FAIL seed' "$log" | sed -E 's/^FAIL seed [0-9]+: //')" 0
      return
    fi
  done
  note "mutant $name caught" 1
}

# Survivor of the sign-off mutant draw of release 2.0 on the tile: the tile's registered clear
# stuck at 0 for all of its loads.
mutant clear_stuck_low rtl/cpr_tile.sv \
  "  always_ff @(posedge clk) begin
    clear <= in_clear;
  end" \
  "  assign clear = 1'b0;"

# The random start must fail on the same copy, where the start state's words are never dropped.
start=${random_starts%% *}
copy="$out/mutant_clear_stuck_low.src/cpr_tile.sv"
log="$out/mutant_clear_stuck_low.random_start_$start.log"
status=1
if [[ -f "$copy" ]]; then
  $RANDOM_START_SIM "$start" cpr_tile --top tile_clear_tb --seed "$start" "${rtl[@]/rtl\/cpr_tile.sv/$copy}" \
    "$here/tile_clear_tb.sv" +seed="$start" +random_cycles=1000 > "$log" 2>&1 || true
  if ! grep -q "^PASS" "$log" && grep -q "^FAIL  .*_valid" "$log"; then
    status=0
  fi
fi
note "mutant clear_stuck_low caught by random start $start: $(grep -m1 -E '^FAIL  .*_valid' "$log" | sed -E 's/^FAIL  //')" "$status"

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
