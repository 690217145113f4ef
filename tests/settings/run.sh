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
  if ! grep -q "^PASS" "$log" && grep -q "no change of the active settings while the port was open" "$log"; then
    status=0
  fi
  note "coverage check fails without settings writes in the traffic" "$status"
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
    if ! run_seed "$folder/settings_tb" "$seed" "$folder/seed$seed.log"; then
      note "mutant $name caught by seed $seed: $(grep -m1 -E '^FAIL seed' "$folder/seed$seed.log" | sed -E 's/^FAIL seed [0-9]+: //')" 0
      return
    fi
  done
  note "mutant $name caught" 1
}

# The sign-off mutant draw of release 1.2 left this one alive on the top bench.
mutant active_loaded_inverted rtl/cpr_link.sv \
  "    active_loaded <= core_reset || apply;" \
  "    active_loaded <= !(core_reset || apply);"

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
