#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# Each may be set from the environment
lanes=${LANES:-1}
source=$(cd "${RTL_SOURCE:-$root/rtl}" && pwd)
out=${LANES_OUT:-$root/build/lanes_$lanes}
runs=${RUNS:-core_reset pilots}
periods=${PERIODS:-0.7407 0.7143}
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

# RTL COPY
rm -rf "$out"
mkdir -p "$out/rtl" "$out/cases" "$out/logs"
cp "$source"/*.sv "$out/rtl/"
sed -i -E "s/(localparam int LANES +=) *[0-9]+;/\1 $lanes;/" "$out/rtl/cpr_pkg.sv"
if ! grep -q -E "localparam int LANES += $lanes;" "$out/rtl/cpr_pkg.sv"; then
  echo "FAIL  LANES not found in $out/rtl/cpr_pkg.sv"
  exit 1
fi

# CASES
status=0
CPR_PACKAGE="$out/rtl/cpr_pkg.sv" python3 tests/gen_cases.py --out "$out/cases" --runs $runs \
  > "$out/logs/cases.log" 2>&1 || status=$?
note "cases of $runs at LANES = $lanes" "$status"
[[ "$status" == 0 ]] || { tail -3 "$out/logs/cases.log"; exit 1; }

# BENCH
# The same files and options as the bench's own build, on two jobs
printf '%s\n' "$out/rtl/cpr_pkg.sv" > "$out/files.f"
for file in "$out"/rtl/*.sv; do
  [[ "$file" == "$out/rtl/cpr_pkg.sv" ]] || echo "$file" >> "$out/files.f"
done
printf '%s\n' macros/*.sv tb/models/*.v tb/cpr_tb.sv tb/cpr_probes.sv >> "$out/files.f"
status=0
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module cpr_tb -Mdir "$out/obj" -o cpr_tb \
  -f "$out/files.f" > "$out/logs/build.log" 2>&1 || status=$?
note "bench build from $source at LANES = $lanes" "$status"
[[ "$status" == 0 ]] || { tail -20 "$out/logs/build.log"; exit 1; }

# RUNS
# Judged as the bench's own runs are: exit code 0, BENCH PASS last and no error anywhere.
for period in $periods; do
  for run in $runs; do
    log="$out/logs/${run}_$period.log"
    status=0
    "$out/obj/cpr_tb" +test="$run" +cases="$out/cases" +period_ns="$period" > "$log" 2>&1 || status=$?
    last=$(grep -v '^- ' "$log" | tail -1)
    if [[ "$status" == 0 && "$last" != "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
      status=1
    fi
    note "$run at LANES = $lanes, $period ns" "$status"
    [[ "$status" == 0 ]] || grep -m1 'BENCH FAIL' "$log" | sed 's/^/        /' || true
  done
done

echo "$passed passed, $failed failed"
[[ "$failed" == 0 ]]
