#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk; run through make unit-tests}"
: "${RANDOM_START_SIM:?set by tools/tools.mk; run through make unit-tests}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/checker_rtl"
here="$root/tests/checker"
mkdir -p "$out"
cd "$root"

seeds="1 2 3 4"
four_state_seeds="1"
random_starts="11 12 13"
rounds=8
if [[ "${1:-}" == "--quick" ]]; then
  seeds="1"
  random_starts="11"
  rounds=3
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

# The failing tests and fields of a bench log
show_failures() {
  grep -E "^(FAIL|MISMATCH)" "$1" | sed 's/^/        /' || true
}

rtl=(rtl/cpr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/cpr_clock_gate.sv macros/fakeram7_128x64.sv
     rtl/cpr_ram_1p_128x64.sv rtl/cpr_checker.sv)

# LINT
cat > "$out/lint.vlt" <<'EOF'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/cpr_pkg.sv"
lint_off -file "*/tb/models/*"
EOF
status=0
verilator --lint-only -Wall "$out/lint.vlt" "${rtl[@]}" --top-module cpr_checker \
  > "$out/lint.log" 2>&1 || status=$?
note "lint cpr_checker" "$status"

# VERILATOR BENCH
build() {
  local folder=$1
  shift
  rm -rf "$folder"
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module checker_tb -Mdir "$folder" -o checker_tb "$@" "$here/checker_tb.sv" \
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
    run_seed "$out/verilator/checker_tb" "$seed" "$out/verilator_seed$seed.log" || status=$?
    note "verilator seed $seed" "$status"
    [[ "$status" == 0 ]] || show_failures "$out/verilator_seed$seed.log"
  done
  grep -h "^COVER" "$out/verilator_seed1.log" | tr '\n' ' ' | sed 's/COVER //g; s/^/coverage of seed 1: /; s/ $/\n/' || true
fi

# FOUR-STATE RUN
for seed in $four_state_seeds; do
  status=0
  log="$out/four_state_$seed.log"
  $UNIT_SIM --top checker_tb --seed "$seed" "${rtl[@]}" "$here/checker_tb.sv" \
    +seed="$seed" +rounds="$rounds" > "$log" 2>&1 || status=$?
  if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
    status=1
  fi
  note "four-state seed $seed" "$status"
  [[ "$status" == 0 ]] || show_failures "$log"
done

# RANDOM START STATES
# The checker starts from random register contents and must come out of the core reset
# clean; its own assertions are dropped because the start state can fake a clear.
for start in $random_starts; do
  status=0
  log="$out/random_start_$start.log"
  $RANDOM_START_SIM "$start" cpr_checker --top checker_tb --seed "$start" \
    "${rtl[@]}" "$here/checker_tb.sv" +seed="$start" +rounds=3 +short > "$log" 2>&1 || status=$?
  if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
    status=1
  fi
  note "random start $start" "$status"
  [[ "$status" == 0 ]] || show_failures "$log"
done

# MUTANTS
# Each mutant of the checker breaks one rule of the status counts, and the bench must
# fail on it. The replacements are given as pairs of texts.
mutant() {
  local name=$1
  shift
  local folder="$out/mutant_$name"
  mkdir -p "$folder.src"
  if ! python3 - "$folder.src/cpr_checker.sv" "$@" <<'EOF'
import sys
target, pairs = sys.argv[1], sys.argv[2:]
text = open("rtl/cpr_checker.sv").read()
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
  local files=("${rtl[@]/rtl\/cpr_checker.sv/$folder.src/cpr_checker.sv}")
  local status=0
  build "$folder" "${files[@]}" || status=$?
  if [[ "$status" != 0 ]]; then
    note "mutant $name (build)" 1
    return
  fi
  local caught=1
  local seed
  for seed in $seeds; do
    if ! run_seed "$folder/checker_tb" "$seed" "$folder/seed$seed.log"; then
      caught=0
      break
    fi
  done
  if [[ "$caught" == 0 ]]; then
    local by
    by=$(grep -E '^FAIL  ' "$folder/seed$seed.log" | sed -E 's/^FAIL  (.*) \([0-9]+ errors\)$/\1/' | paste -sd, | sed 's/,/, /g' || true)
    if grep -q "Assertion failed" "$folder/seed$seed.log"; then
      by="assertion $(grep -m1 -o 'Assertion failed in [A-Za-z0-9_.]*' "$folder/seed$seed.log" | sed 's/.*\.//')${by:+, $by}"
    fi
    note "mutant $name caught by $by" 0
  else
    note "mutant $name caught" 1
  fi
}

mutant slips_wrap \
  "if (slip && (slip_count != 8'hFF)) begin" \
  "if (slip) begin"
mutant losses_wrap \
  "if (loss && (loss_count != 8'hFF)) begin" \
  "if (loss) begin"
mutant slip_over_clear \
  "      slip_count <= '0;" \
  "      slip_count <= slip ? slip_count + 8'd1 : '0;"
mutant loss_over_clear \
  "      loss_count <= '0;" \
  "      loss_count <= loss ? loss_count + 8'd1 : '0;"
mutant slip_on_lock_entry \
  "assign slip = decided && decided_locked && (state == LOCKED) && (pending_turn != decided_turn);" \
  "assign slip = decided && (state == LOCKED) && (pending_turn != decided_turn);"
mutant slip_on_every_entry \
  "assign slip = decided && decided_locked && (state == LOCKED) && (pending_turn != decided_turn);" \
  "assign slip = decided && (state == LOCKED) && (!decided_locked || (pending_turn != decided_turn));"
mutant slip_on_same_turn \
  "assign slip = decided && decided_locked && (state == LOCKED) && (pending_turn != decided_turn);" \
  "assign slip = decided && decided_locked && (state == LOCKED);"
mutant loss_on_failed_test \
  "assign loss = decided && decided_locked && (state == SEARCH);" \
  "assign loss = decided && (state == SEARCH);"
mutant loss_on_clear \
  "      loss_count <= '0;" \
  "      loss_count <= 8'(state == LOCKED);"
mutant decision_through_clear \
  "    decided        <= count_last && !clear;" \
  "    decided        <= count_last;" \
  "    decided_locked <= (state == LOCKED) && !clear;" \
  "    decided_locked <= (state == LOCKED);"
mutant counts_gate_without_decision \
  "    .enable      (count_last || decided || clear || status_read)," \
  "    .enable      (count_last || clear || status_read),"
mutant counts_gate_without_clear \
  "    .enable      (count_last || decided || clear || status_read)," \
  "    .enable      (count_last || decided || status_read),"
mutant counts_read_late \
  "  logic [7:0] loss_count;" \
  "  logic [7:0] loss_count;
  logic [15:0] counts_late;
  always_ff @(posedge clk) counts_late <= {loss_count, slip_count};" \
  "access_rdata = {loss_count, slip_count, best_count" \
  "access_rdata = {counts_late, best_count"
mutant read_not_held \
  "access_done     <= access_issued || (access_start && access_status && !count_last) || status_wait;" \
  "access_done     <= access_issued || (access_start && access_status);"

# Release 2.1: a STATUS read clears both counts at the edge at which it samples them. The first
# mutant is release 2.0's logic of the counts.
mutant release_2_0_counts \
  "    if (clear || status_read) begin" \
  "    if (clear) begin" \
  "    .enable      (count_last || decided || clear || status_read)," \
  "    .enable      (count_last || decided || clear),"
mutant read_keeps_counts \
  "    if (clear || status_read) begin" \
  "    if (clear) begin"
mutant read_clear_gated_off \
  "    .enable      (count_last || decided || clear || status_read)," \
  "    .enable      (count_last || decided || clear),"
mutant read_keeps_losses \
  "      loss_count <= '0;" \
  "      loss_count <= clear ? '0 : loss_count;"
mutant read_clears_late \
  "  assign status_read = access_done && access_status;" \
  "  logic read_late;
  always_ff @(posedge clk) read_late <= access_done && access_status;
  assign status_read = read_late;"
mutant read_clears_early \
  "  assign status_read = access_done && access_status;" \
  "  assign status_read = access_start && access_status;"
mutant any_access_clears \
  "  assign status_read = access_done && access_status;" \
  "  assign status_read = access_done;"
mutant read_clears_at_start_of_hold \
  "  assign status_read = access_done && access_status;" \
  "  assign status_read = (access_done || status_wait) && access_status;"

# Survivor of sign-off's draw on the third base: the increment's bit 2 held at 0, so that the slip
# count goes from 3 back to 0. Only four or more slips between two reads show it.
mutant slip_increment_bit2_stuck_low \
  "        slip_count <= slip_count + 8'd1;" \
  "        slip_count <= (slip_count + 8'd1) & 8'hFB;"

# Entry 0 read again after a write to it: release 3.0's fetch condition, and a compare of the
# entry widened to every entry, which reads entry 0 after writes that do not change it
mutant no_refetch_after_zero_write \
  "      if (clear || enter_search || zero_written) begin" \
  "      if (clear || enter_search) begin"
mutant refetch_on_any_write \
  "  assign zero_written = store_write && (access_entry == 7'd0);" \
  "  assign zero_written = store_write;"

# Entry 0 read during a clear, which holds back a write to it until after the clear, and the held
# entry or the whole access and fetch control on the core clock, which stops while the subcarrier
# is disabled
mutant fetch_during_clear \
  "  assign fetch_issue  = fetch_pending && !clear && !core_reset && !pilot_read;" \
  "  assign fetch_issue  = fetch_pending && !core_reset && !pilot_read;"
mutant entry_zero_on_core_clock \
  "    .clk         (clk),
    .enable      (fetch_loaded || core_reset)," \
  "    .clk         (clk_core),
    .enable      (fetch_loaded || core_reset),"
mutant fetch_control_on_core_clock \
  "  // ACCESS AND FETCH CONTROL
  always_ff @(posedge clk) begin" \
  "  // ACCESS AND FETCH CONTROL
  always_ff @(posedge clk_core) begin"

# read_not_held and read_clears_late without the assertion no_count_at_read, for the bench's own checks
mutant read_not_held_unasserted \
  "access_done     <= access_issued || (access_start && access_status && !count_last) || status_wait;" \
  "access_done     <= access_issued || (access_start && access_status);" \
  "!(status_read && decided)" \
  "1'b1"
mutant read_clears_late_unasserted \
  "  assign status_read = access_done && access_status;" \
  "  logic read_late;
  always_ff @(posedge clk) read_late <= access_done && access_status;
  assign status_read = read_late;" \
  "!(status_read && decided)" \
  "1'b1"

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
