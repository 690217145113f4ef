#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk; run through make unit-tests}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/settings_rtl"
here="$root/tests/settings"
mkdir -p "$out"
cd "$root"

seeds="1 2 3"
events=40
if [[ "${1:-}" == "--quick" ]]; then
  seeds="1"
  events=15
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

# The whole block, as the top bench builds it
rtl=(rtl/cpr_pkg.sv)
for file in rtl/*.sv; do
  [[ "$file" == rtl/cpr_pkg.sv ]] || rtl+=("$file")
done
rtl+=(macros/*.sv tb/models/*.v)

# VERILATOR BENCH
build() {
  local folder=$1
  shift
  rm -rf "$folder"
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module settings_tb -Mdir "$folder" -o settings_tb "$@" "$here/settings_tb.sv" \
    > "$folder.log" 2>&1
}

run_seed() {
  local binary=$1
  local seed=$2
  local log=$3
  shift 3
  "$binary" +seed="$seed" +events="$events" "$@" > "$log" 2>&1 || return 1
  grep -q "^PASS" "$log" || return 1
}

status=0
build "$out/verilator" "${rtl[@]}" || status=$?
note "verilator build" "$status"
if [[ "$status" == 0 ]]; then
  for seed in $seeds; do
    status=0
    run_seed "$out/verilator/settings_tb" "$seed" "$out/seed$seed.log" || status=$?
    note "seed $seed" "$status"
    [[ "$status" == 0 ]] || show_failures "$out/seed$seed.log"
  done
  grep -h "^COVER" "$out/seed1.log" | sed 's/^COVER //' | paste -sd, | sed 's/,/, /g; s/^/coverage of seed 1: /' || true

  # The coverage condition must fail when no settings are written during the traffic.
  status=1
  log="$out/no_events.log"
  "$out/verilator/settings_tb" +seed=1 +events=0 > "$log" 2>&1 || true
  if ! grep -q "^PASS" "$log" && grep -q "no change of the active settings while the port was open" "$log" \
     && grep -q "no clear met new symbols at a tile input" "$log"; then
    status=0
  fi
  note "coverage checks fail without settings writes and clears in the traffic" "$status"
fi

# FOUR-STATE RUN
status=0
log="$out/four_state_1.log"
$UNIT_SIM --top settings_tb --seed 1 "${rtl[@]}" "$here/settings_tb.sv" +seed=1 +events="$events" > "$log" 2>&1 || status=$?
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
    if ! run_seed "$folder/settings_tb" "$seed" "$folder/seed$seed.log"; then
      local log="$folder/seed$seed.log"
      note "mutant $name caught by seed $seed: $(grep -m1 -E '^FAIL  ' "$log" | sed -E 's/^FAIL  //'); $(grep -m1 -E '^FAIL seed' "$log" | sed -E 's/^FAIL seed [0-9]+: //')" 0
      return
    fi
  done
  note "mutant $name caught" 1
}

# The sign-off mutant draw of release 1.2 left this one alive on the top bench.
mutant active_loaded_inverted rtl/cpr_link.sv \
  "    active_loaded <= core_reset || apply;" \
  "    active_loaded <= !(core_reset || apply);"

# The top's draw of release 2.0 left the symbol load of lane 1 stuck at 1 in the tile of column 4,
# row 0. The rotator's copy takes a parameter for the stuck load, the tile's copy sets it in the lane
# that its own parameter names, and the top's copy names lane 1 in that tile alone.
mutant column4_row0_lane1_symbol_load_stuck rtl/cpr_rotator.sv \
  "module cpr_rotator import cpr_pkg::*; (" \
  "module cpr_rotator import cpr_pkg::*; #(parameter bit SYMBOL_STUCK = 1'b0) (" \
  "    if (load) begin
      symbol_q <= symbol;
" \
  "    if (load || SYMBOL_STUCK)
      symbol_q <= symbol;
    if (load) begin
" \
  -- rtl/cpr_tile.sv \
  "module cpr_tile import cpr_pkg::*; (" \
  "module cpr_tile import cpr_pkg::*; #(parameter int STUCK_LANE = -1) (" \
  "    cpr_rotator u_rotator (" \
  "    cpr_rotator #(.SYMBOL_STUCK(lane == STUCK_LANE)) u_rotator (" \
  -- rtl/cpr.sv \
  "      cpr_tile u_tile (" \
  "      cpr_tile #(.STUCK_LANE(c == 4 && r == 0 ? 1 : -1)) u_tile ("

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
