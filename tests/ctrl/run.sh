#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk; run through make unit-tests}"
: "${RANDOM_START_SIM:?set by tools/tools.mk; run through make unit-tests}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/ctrl_rtl"
here="$root/tests/ctrl"
mkdir -p "$out"
cd "$root"

seeds="1 2 3 4 5 6"
rounds=16
random_starts="11 12 13 14 15 16"
if [[ "${1:-}" == "--quick" ]]; then
  seeds="1"
  rounds=4
  random_starts="11"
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

# CLOCK GATE MODELS
# The tile's wrapper and cell model are used where they exist; otherwise a
# stand-in is written under the build folder.
mkdir -p "$out/models"
gate_files=()
if [[ -f rtl/cpr_clock_gate.sv ]]; then
  gate_files+=(rtl/cpr_clock_gate.sv)
else
  cat > "$out/models/cpr_clock_gate.sv" <<'EOF'
// Clock gate wrapper around the kit's integrated clock gate.
module cpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK(gated_clk),
    .ENA (enable),
    .SE  (test_enable),
    .CLK (clk)
  );

endmodule
EOF
  gate_files+=("$out/models/cpr_clock_gate.sv")
fi
if [[ -f tb/models/ICGx1_ASAP7_75t_R.v ]]; then
  gate_files+=(tb/models/ICGx1_ASAP7_75t_R.v)
else
  cat > "$out/models/ICGx1_ASAP7_75t_R.v" <<'EOF'
// Behavioural integrated clock gate.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
  gate_files+=("$out/models/ICGx1_ASAP7_75t_R.v")
fi

rtl=(rtl/cpr_pkg.sv rtl/cpr_sync.sv rtl/cpr_reset_sync.sv rtl/cpr_apb.sv rtl/cpr_seq.sv rtl/cpr_link.sv)

# LINT
# The package holds sizes that these modules do not use.
cat > "$out/lint.vlt" <<'EOF'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/cpr_pkg.sv"
lint_off -file "*/models/*"
EOF
for top in cpr_apb cpr_seq cpr_link cpr_sync cpr_reset_sync; do
  status=0
  verilator --lint-only -Wall "$out/lint.vlt" "${rtl[@]}" "${gate_files[@]}" --top-module "$top" \
    > "$out/lint_$top.log" 2>&1 || status=$?
  note "lint $top" "$status"
done

# VERILATOR BENCH
build() {
  local folder=$1
  shift
  rm -rf "$folder"
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module ctrl_tb -Mdir "$folder" -o ctrl_tb "$@" "${gate_files[@]}" "$here/ctrl_tb.sv" \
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
    run_seed "$out/verilator/ctrl_tb" "$seed" "$out/verilator_seed$seed.log" || status=$?
    note "verilator seed $seed" "$status"
  done
  grep -h "^FIGURE" "$out"/verilator_seed*.log | sort | uniq -c || true
fi

# RANDOM START STATES
# Each module runs from random register contents, checked against a
# four-state run. Its own assertions are dropped there, because a random
# start can fake a one-cycle reset that enables them.
for module in cpr_apb cpr_seq cpr_link; do
  for start in $random_starts; do
    status=0
    log="$out/four_state_${module}_$start.log"
    $RANDOM_START_SIM "$start" "$module" --top ctrl_tb --seed "$start" \
      "${rtl[@]}" "${gate_files[@]}" "$here/ctrl_tb.sv" +seed="$start" +rounds=4 \
      > "$log" 2>&1 || status=$?
    if [[ "$status" == 0 ]] && ! grep -q "^PASS" "$log"; then
      status=1
    fi
    note "random start $module $start" "$status"
  done
done

# MUTANTS
# Each mutant breaks one rule of the design, and the bench must fail on it.
# Further pairs of texts may follow the first.
mutant() {
  local name=$1
  local file=$2
  shift 2
  local folder="$out/mutant_$name"
  mkdir -p "$folder.src"
  local files=()
  local source
  for source in "${rtl[@]}"; do
    if [[ "$source" == "$file" ]]; then
      if ! python3 - "$source" "$folder.src/$(basename "$source")" "$@" <<'EOF'
import sys
source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if old not in text:
        sys.exit(1)
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
      then
        note "mutant $name (text not found)" 1
        return
      fi
      files+=("$folder.src/$(basename "$source")")
    else
      files+=("$source")
    fi
  done
  local status=0
  build "$folder" "${files[@]}" || status=$?
  if [[ "$status" != 0 ]]; then
    note "mutant $name (build)" 1
    return
  fi
  local caught=1
  local seed
  for seed in $seeds; do
    if ! run_seed "$folder/ctrl_tb" "$seed" "$folder/seed$seed.log"; then
      caught=0
      break
    fi
  done
  note "mutant $name caught" "$caught"
}

# A register left without reset must be caught by the random start runs
random_start_mutant() {
  local name=$1
  local file=$2
  local module=$3
  local from=$4
  local folder="$out/mutant_$name"
  mkdir -p "$folder"
  if ! grep -qF -- "$from" "$file"; then
    note "mutant $name (text not found)" 1
    return
  fi
  local files=()
  local source
  for source in "${rtl[@]}"; do
    if [[ "$source" == "$file" ]]; then
      python3 -c 'import sys; s = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(s.replace(sys.argv[3], "", 1))' \
        "$source" "$folder/$(basename "$source")" "$from"
      files+=("$folder/$(basename "$source")")
    else
      files+=("$source")
    fi
  done
  local caught=1
  local start
  for start in $random_starts; do
    if $RANDOM_START_SIM "$start" "$module" --top ctrl_tb --seed "$start" \
         "${files[@]}" "${gate_files[@]}" "$here/ctrl_tb.sv" +seed="$start" +rounds=4 \
         > "$folder/start$start.log" 2>&1 && grep -q "^PASS" "$folder/start$start.log"; then
      continue
    fi
    caught=0
    break
  done
  note "mutant $name caught" "$caught"
}

mutant enable_overtakes rtl/cpr_apb.sv \
  "end else if (!copy_due && !copy_busy && !settings_write) begin" \
  "end else begin"
mutant no_copy_after_core_reset rtl/cpr_apb.sv \
  "(copy_due || settings_write || core_in_reset_sync)" \
  "(copy_due || settings_write)"
mutant no_drain rtl/cpr_seq.sv \
  "localparam int DRAIN_CYCLES = 3;" \
  "localparam int DRAIN_CYCLES = 0;"
mutant stale_result rtl/cpr_link.sv \
  "acc_ack <= acc_req_sync && !acc_armed;" \
  "acc_ack <= acc_req_sync;"
mutant no_error_in_reset rtl/cpr_apb.sv \
  "end else if (core_in_reset_sync) begin
        pready <= 1'b1;
        pslverr <= 1'b1;" \
  "end else if (core_in_reset_sync) begin
        pready <= 1'b0;
        pslverr <= 1'b1;"

# Release 3.0's sequencer, which woke from IDLE on the enable alone. The second copy
# drops the assertion wake_after_settings, so that the bench's own checks must see it.
mutant wake_before_settings rtl/cpr_seq.sv \
  "if (enable_sync && settings_valid) begin" \
  "if (enable_sync) begin"
mutant wake_before_settings_unasserted rtl/cpr_seq.sv \
  "if (enable_sync && settings_valid) begin" \
  "if (enable_sync) begin" \
  "state == WAKE |-> settings_valid);" \
  "state == WAKE |-> 1'b1);"

random_start_mutant sequencer_without_reset rtl/cpr_seq.sv cpr_seq \
  "      state <= SLEEP;
      count <= TIMER_BITS'(CLEAR_CYCLES - 1);
"

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
