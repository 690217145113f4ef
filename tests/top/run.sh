#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top_rtl/tests"
here="$root/tests/top"
mkdir -p "$out"
cd "$root"

seeds="1 2 3 4"
if [[ "${1:-}" == "--quick" ]]; then
  seeds="1"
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

gate_files=(rtl/cpr_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v)

# LINT
# The package holds sizes that a single module does not use. The gate cell's latch model makes
# every gate enable look asynchronous.
cat > "$out/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/cpr_pkg.sv"
lint_off -file "*/tb/models/*"
lint_off -rule SYNCASYNCNET
// The tile's scan inputs are stitched in the layout flow.
lint_off -rule UNUSEDSIGNAL -file "*/cpr_tile.sv" -match "*scan_in*"
// The tile's assertion enable starts at 0 in simulation and has no reset on purpose; synthesis
// keeps no register for it. Newer linters flag its initial value.
lint_off -rule PROCASSINIT -file "*/cpr_tile.sv" -match "*checks_on*"
VLT
for top in cpr_loop cpr_reduce; do
  status=0
  verilator --lint-only -Wall "$out/lint.vlt" rtl/cpr_pkg.sv "rtl/$top.sv" "${gate_files[@]}" --top-module "$top" \
    > "$out/lint_$top.log" 2>&1 || status=$?
  note "lint $top" "$status"
done

all_rtl=(rtl/cpr_pkg.sv)
for file in rtl/*.sv; do
  [[ "$file" == rtl/cpr_pkg.sv ]] || all_rtl+=("$file")
done
status=0
verilator --lint-only -Wall "$out/lint.vlt" "${all_rtl[@]}" macros/*.sv tb/models/*.v --top-module cpr \
  > "$out/lint_cpr.log" 2>&1 || status=$?
note "lint cpr" "$status"

# TABLE
status=0
python3 scripts/gen_table.py --check rtl/cpr_loop.sv > "$out/table.log" 2>&1 || status=$?
note "table of cpr_loop" "$status"

# UNIT TESTS
build() {
  local folder=$1
  local top=$2
  shift 2
  rm -rf "$folder"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$folder" -o "$top" rtl/cpr_pkg.sv "$@" "${gate_files[@]}" "$here/$top.sv" \
    > "$folder.log" 2>&1
}

run_seeds() {
  local binary=$1
  local log=$2
  local seed
  for seed in $seeds; do
    "$binary" +seed="$seed" > "$log.$seed" 2>&1 || return 1
    grep -q "^PASS" "$log.$seed" || return 1
  done
}

for unit in loop reduce; do
  status=0
  build "$out/$unit" "${unit}_tb" "rtl/cpr_$unit.sv" || status=$?
  note "build ${unit}_tb" "$status"
  if [[ "$status" == 0 ]]; then
    status=0
    run_seeds "$out/$unit/${unit}_tb" "$out/$unit.run" || status=$?
    note "run ${unit}_tb" "$status"
  fi
done

# MUTANTS
# Each mutant breaks one rule, and the unit test or the table check must fail on it.
mutant() {
  local name=$1
  local unit=$2
  local from=$3
  local to=$4
  local folder="$out/mutant_$name"
  local source="rtl/cpr_$unit.sv"
  mkdir -p "$folder.src"
  if ! grep -qF -- "$from" "$source"; then
    note "mutant $name (text not found)" 1
    return
  fi
  python3 -c 'import sys; s = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(s.replace(sys.argv[3], sys.argv[4], 1))' \
    "$source" "$folder.src/cpr_$unit.sv" "$from" "$to"
  if [[ "$unit" == loop ]] && ! python3 scripts/gen_table.py --check "$folder.src/cpr_$unit.sv" > "$folder.table.log" 2>&1; then
    note "mutant $name caught" 0
    return
  fi
  if ! build "$folder" "${unit}_tb" "$folder.src/cpr_$unit.sv"; then
    note "mutant $name (build)" 1
    return
  fi
  local caught=0
  run_seeds "$folder/${unit}_tb" "$folder.run" && caught=1
  note "mutant $name caught" "$caught"
}

mutant table_entry loop "8'd100: quarter_wave = 9'd" "8'd100: quarter_wave = 9'd1 + 9'd"
mutant no_clamp loop "    else if (integral_sum_q[FREQ_BITS])" "    else if (1'b0)"
mutant start_late loop "assign running = running_q | word_taken;" "assign running = running_q;"
mutant proportional_kept loop "      proportional_valid <= error_valid;" "      proportional_valid <= 1'b1;"
mutant quadrant_swap loop "        cosine_next = -plain_sine;" "        cosine_next = plain_sine;"
mutant upper_row_dropped reduce "for (int r = 0; r < ROWS; r++) begin" "for (int r = 0; r < 1; r++) begin"
mutant valid_not_cleared reduce "        column_sum_valid[h] <= 1'b0;" "        column_sum_valid[h] <= column_valid[HALF_COLUMNS*h];"

# The range assertion must fire when register 3 can reach -512.
name=assertion_range
folder="$out/mutant_$name"
mkdir -p "$folder.src"
python3 -c 'import sys; s = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(s.replace("cosine_next = -plain_cosine;", "cosine_next = -plain_cosine - 1;", 1))' \
  rtl/cpr_loop.sv "$folder.src/cpr_loop.sv"
status=1
if build "$folder" loop_tb "$folder.src/cpr_loop.sv"; then
  "$folder/loop_tb" +seed=1 > "$folder.run" 2>&1
  grep -q "trig_range" "$folder.run" && status=0
fi
note "mutant $name caught by the assertion" "$status"

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
