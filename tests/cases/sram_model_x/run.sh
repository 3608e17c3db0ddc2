#!/bin/sh
# SRAM models with unknown controls
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 \"FOUR-STATE SIMULATOR COMMAND\" SRAM_MODEL..." >&2
  exit 2
fi
simulator=$1
shift
here=$(dirname "$0")
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Run the bench on the given models
echo "sram_model_x: simulating $*"
$simulator --top sram_model_x_tb "$@" "$here/sram_model_x_tb.sv" > "$log" 2>&1
status=$?
grep '^sram_model_x:\|^SRAM MODEL X' "$log"

# Pass only on the bench's own verdict and a clean exit
if [ $status -ne 0 ] || ! grep -qx 'SRAM MODEL X PASS' "$log"; then
  tail -5 "$log" | grep -v '^sram_model_x:\|^SRAM MODEL X'
  echo "sram_model_x: FAILED (exit $status)"
  exit 1
fi
echo "sram_model_x: passed"
