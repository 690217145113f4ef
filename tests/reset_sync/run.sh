#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk; run through make unit-tests}"
: "${RANDOM_START_SIM:?set by tools/tools.mk; run through make unit-tests}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/reset_sync_rtl"
here="$root/tests/reset_sync"
mkdir -p "$out"
cd "$root"

seeds="1 2 3 4"
random_starts="11 12 13"
rounds=60
if [[ "${1:-}" == "--quick" ]]; then
  seeds="1"
  random_starts="11"
  rounds=20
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

rtl=(rtl/cpr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/cpr_clock_gate.sv rtl/cpr_sync.sv rtl/cpr_reset_sync.sv
     rtl/cpr_seq.sv rtl/cpr_apb.sv)

# VERILATOR BENCH
build() {
  local folder=$1
  shift
  rm -rf "$folder"
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module reset_sync_tb -Mdir "$folder" -o reset_sync_tb "$@" "$here/reset_sync_tb.sv" \
    > "$folder.log" 2>&1
}

run_seed() {
  local binary=$1
  local seed=$2
  local log=$3
  "$binary" +seed="$seed" +rounds="$rounds" > "$log" 2>&1 || return 1
  grep -q "^PASS" "$log" || return 1
}

status=0
build "$out/verilator" "${rtl[@]}" || status=$?
note "verilator build" "$status"
if [[ "$status" == 0 ]]; then
  for seed in $seeds; do
    status=0
    run_seed "$out/verilator/reset_sync_tb" "$seed" "$out/verilator_seed$seed.log" || status=$?
    note "verilator seed $seed" "$status"
    [[ "$status" == 0 ]] || show_failures "$out/verilator_seed$seed.log"
  done
fi

# FOUR-STATE RUN
status=0
log="$out/four_state_1.log"
$UNIT_SIM --top reset_sync_tb --seed 1 "${rtl[@]}" "$here/reset_sync_tb.sv" +seed=1 +rounds="$rounds" \
  > "$log" 2>&1 || status=$?
if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
  status=1
fi
note "four-state seed 1" "$status"
[[ "$status" == 0 ]] || show_failures "$log"

# RANDOM START STATES
# Every synchronizer starts from random contents, and each release must still take two edges.
for start in $random_starts; do
  status=0
  log="$out/random_start_$start.log"
  $RANDOM_START_SIM "$start" cpr_reset_sync --top reset_sync_tb --seed "$start" \
    "${rtl[@]}" "$here/reset_sync_tb.sv" +seed="$start" +rounds="$rounds" > "$log" 2>&1 || status=$?
  if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
    status=1
  fi
  note "random start $start" "$status"
  [[ "$status" == 0 ]] || show_failures "$log"
done

# MUTANTS
# The replacements are given as pairs of texts, each of which must occur once in the file.
mutant() {
  local name=$1
  local file=$2
  shift 2
  local folder="$out/mutant_$name"
  mkdir -p "$folder.src"
  local copy="$folder.src/$(basename "$file")"
  if ! python3 - "$file" "$copy" "$@" <<'EOF'
import sys
source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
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
    if ! run_seed "$folder/reset_sync_tb" "$seed" "$folder/seed$seed.log"; then
      note "mutant $name caught by seed $seed: $(grep -m1 -E '^FAIL  ' "$folder/seed$seed.log" | sed -E 's/^FAIL  [0-9]+ ps: //')" 0
      return
    fi
  done
  note "mutant $name caught" 1
}

# The sign-off mutant draw of release 1.2 left this one alive on the top bench.
mutant first_stage_not_reset rtl/cpr_reset_sync.sv \
  "      first_stage <= 1'b0;
" \
  ""

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
