#!/usr/bin/env bash
set -euo pipefail
: "${UNIT_SIM:?set by tools/tools.mk}"

if [[ $# -lt 3 ]]; then
  echo "usage: random_start.sh START MODULE SIMULATOR_ARGUMENTS..." >&2
  exit 2
fi
start=$1
module=$2
shift 2

# The module's own assertions are dropped, because its random start state can fake a reset that
# enables them.
exec $UNIT_SIM --two-state="random:$start" --two-state-no-assert --two-state-module "$module" "$@"
