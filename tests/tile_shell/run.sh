#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk; run through make unit-tests}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/tile_shell_rtl"
here="$root/tests/tile_shell"
mkdir -p "$out"
cd "$root"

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
  grep -E "^FAIL|%Error" "$1" | head -5 | sed 's/^/        /' || true
}

rtl=(rtl/cpr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/cpr_clock_gate.sv rtl/cpr_rotator.sv rtl/cpr_slicer.sv
     rtl/cpr_detector.sv rtl/cpr_tile.sv)

# CASES
cases="$out/shell_cases.hex"
status=0
python3 "$here/shell_cases.py" "$cases" > "$out/shell_cases.log" 2>&1 || status=$?
note "cases from the model: $(tail -1 "$out/shell_cases.log")" "$status"

# VERILATOR BENCH
build() {
  local folder=$1
  shift
  rm -rf "$folder"
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module tile_shell_tb -Mdir "$folder" -o tile_shell_tb "$@" "$here/tile_shell_tb.sv" \
    > "$folder.log" 2>&1
}

# The slicer's own assertions are counted and do not stop the run, so that the comparison with the
# model still reports a wrong decision. Any of them fails the run.
run_cases() {
  local binary=$1
  local file=$2
  local log=$3
  "$binary" +cases="$file" +verilator+error+limit+1000000 > "$log" 2>&1 || return 1
  grep -q "^PASS" "$log" && ! grep -q "%Error" "$log"
}

status=0
build "$out/verilator" "${rtl[@]}" || status=$?
note "verilator build" "$status"
if [[ "$status" == 0 ]]; then
  status=0
  run_cases "$out/verilator/tile_shell_tb" "$cases" "$out/verilator.log" || status=$?
  note "verilator: $(grep -m1 -E '^(PASS|FAIL) ' "$out/verilator.log" || echo 'no result')" "$status"
  [[ "$status" == 0 ]] || show_failures "$out/verilator.log"

  # The bench must fail on one wrong expected decision and on an empty case file.
  status=1
  log="$out/wrong_case.log"
  awk 'NR == 700 { $7 = sprintf("%018x", 1) } { print }' "$cases" > "$out/wrong_case.hex"
  if ! run_cases "$out/verilator/tile_shell_tb" "$out/wrong_case.hex" "$log" && grep -q "^FAIL  .*case 699 lane 0" "$log"; then
    status=0
  fi
  note "bench fails on a wrong expected decision" "$status"
  status=1
  log="$out/no_cases.log"
  : > "$out/no_cases.hex"
  if ! run_cases "$out/verilator/tile_shell_tb" "$out/no_cases.hex" "$log" && grep -q "no cases read" "$log"; then
    status=0
  fi
  note "bench fails without cases" "$status"
fi

# FOUR-STATE RUN
status=0
log="$out/four_state.log"
$UNIT_SIM --top tile_shell_tb --seed 1 "${rtl[@]}" "$here/tile_shell_tb.sv" +cases="$cases" > "$log" 2>&1 || status=$?
if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
  status=1
fi
note "four-state" "$status"
[[ "$status" == 0 ]] || show_failures "$log"

# MUTANTS
# mutant NAME FILE OLD NEW [OLD NEW...] [-- FILE OLD NEW...] builds the bench on copies of the
# files with each text replaced, which must fail.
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
  if run_cases "$folder/tile_shell_tb" "$cases" "$folder/run.log"; then
    note "mutant $name caught" 1
    return
  fi
  note "mutant $name caught: $(grep -m1 -E '^FAIL  ' "$folder/run.log" | sed -E 's/^FAIL  //'), $(grep -m1 -E '^FAIL [0-9]' "$folder/run.log" | sed -E 's/^FAIL //'), $(grep -c 'decision outside the shell' "$folder/run.log") shell assertions" 0
}

# Survivor of the sign-off mutant draw of release 2.0 on the tile: bit 9 of lane 0's squared norm
# stuck at 0. The slicer's copy masks its norm by a parameter that the tile's copy sets in lane 0.
mutant lane0_norm_bit9_stuck_low rtl/cpr_slicer.sv \
  "module cpr_slicer import cpr_pkg::*; (" \
  "module cpr_slicer import cpr_pkg::*; #(parameter logic [12:0] NORM_MASK = '1) (" \
  "  assign norm         = squared_norm(d0);" \
  "  assign norm         = squared_norm(d0) & NORM_MASK;" \
  -- rtl/cpr_tile.sv \
  "    cpr_slicer u_slicer (" \
  "    cpr_slicer #(.NORM_MASK(lane == 0 ? ~13'h200 : '1)) u_slicer ("

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
