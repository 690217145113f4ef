#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk; run through make unit-tests}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/status_rtl"
here="$root/tests/status"
mkdir -p "$out"
cd "$root"

seeds="1 2 3 4"
spans=300
if [[ "${1:-}" == "--quick" ]]; then
  seeds="1"
  spans=120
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
    --top-module status_tb -Mdir "$folder" -o status_tb "$@" "$here/status_tb.sv" \
    > "$folder.log" 2>&1
}

run_seed() {
  local binary=$1
  local seed=$2
  local log=$3
  shift 3
  "$binary" +seed="$seed" +spans="$spans" "$@" > "$log" 2>&1 || return 1
  grep -q "^PASS" "$log" || return 1
}

status=0
build "$out/verilator" "${rtl[@]}" || status=$?
note "verilator build" "$status"
if [[ "$status" == 0 ]]; then
  for seed in $seeds; do
    status=0
    run_seed "$out/verilator/status_tb" "$seed" "$out/seed$seed.log" || status=$?
    note "seed $seed: $(grep -h '^seed' "$out/seed$seed.log" | sed 's/^seed [0-9]*: //')" "$status"
    [[ "$status" == 0 ]] || show_failures "$out/seed$seed.log"
    echo "      $(grep -h '^COVER reads' "$out/seed$seed.log" | sed 's/^COVER //' | paste -sd, | sed 's/,/, /g')"
  done

  # The coverage condition must fail when every read keeps away from the decisions.
  status=1
  log="$out/avoid_decisions.log"
  if ! run_seed "$out/verilator/status_tb" 1 "$log" +avoid_decisions \
     && grep -q "no STATUS read reached the core in the cycle of a decision" "$log"; then
    status=0
  fi
  note "coverage check fails with reads away from the decisions" "$status"

  # The same for other accesses while counts are unread, and for a read that the core reset ends
  # with pslverr after the checker sampled.
  status=1
  log="$out/no_other_accesses.log"
  if ! run_seed "$out/verilator/status_tb" 1 "$log" +no_other_accesses \
     && grep -q "no other access came while counts were unread" "$log"; then
    status=0
  fi
  note "coverage check fails without other accesses" "$status"
  status=1
  log="$out/late_resets.log"
  if ! run_seed "$out/verilator/status_tb" 1 "$log" +first_reset_delay=4 \
     && grep -q "reset rounds: 0 reads with pslverr after the checker sampled" "$log"; then
    status=0
  fi
  note "coverage check fails with every reset after the answer" "$status"
fi

# FOUR-STATE RUN
status=0
log="$out/four_state_1.log"
$UNIT_SIM --top status_tb --seed 1 "${rtl[@]}" "$here/status_tb.sv" +seed=1 +spans="$spans" > "$log" 2>&1 || status=$?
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
    if ! run_seed "$folder/status_tb" "$seed" "$folder/seed$seed.log"; then
      local why
      why=$(grep -m1 -o -E '^FAIL  .*|Assertion failed in [A-Za-z0-9_.]*' "$folder/seed$seed.log" \
            | sed -E 's/^FAIL  //; s/Assertion failed in .*\./assertion /' || true)
      note "mutant $name caught by seed $seed: $why" 0
      return
    fi
  done
  note "mutant $name caught" 1
}

# The same replacements as in the checker's unit bench
mutant read_not_held rtl/cpr_checker.sv \
  "access_done     <= access_issued || (access_start && access_status && !count_last) || status_wait;" \
  "access_done     <= access_issued || (access_start && access_status);"
mutant release_2_0_counts rtl/cpr_checker.sv \
  "    if (clear || status_read) begin" \
  "    if (clear) begin" \
  "    .enable      (count_last || decided || clear || status_read)," \
  "    .enable      (count_last || decided || clear),"
mutant read_clear_gated_off rtl/cpr_checker.sv \
  "    .enable      (count_last || decided || clear || status_read)," \
  "    .enable      (count_last || decided || clear),"
mutant read_clears_late rtl/cpr_checker.sv \
  "  assign status_read = access_done && access_status;" \
  "  logic read_late;
  always_ff @(posedge clk) read_late <= access_done && access_status;
  assign status_read = read_late;"
mutant any_access_clears rtl/cpr_checker.sv \
  "  assign status_read = access_done && access_status;" \
  "  assign status_read = access_done;"

# read_not_held and read_clears_late without the assertion no_count_at_read, for the bench's own checks
mutant read_not_held_unasserted rtl/cpr_checker.sv \
  "access_done     <= access_issued || (access_start && access_status && !count_last) || status_wait;" \
  "access_done     <= access_issued || (access_start && access_status);" \
  "!(status_read && decided)" \
  "1'b1"
mutant read_clears_late_unasserted rtl/cpr_checker.sv \
  "  assign status_read = access_done && access_status;" \
  "  logic read_late;
  always_ff @(posedge clk) read_late <= access_done && access_status;
  assign status_read = read_late;" \
  "!(status_read && decided)" \
  "1'b1"

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
