#!/usr/bin/env bash
# Scan shift through a netlist with a broken chain
set -u
cd "$(dirname "$0")/.."
. tests/measure_env.sh
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "scan_shift_fails: shift tests/cases/scan_broken_port.v"
MEASURE_OUT=$BUILD/measure/fails/scan SCAN_LEVELS=fwd_port SCAN_NETLISTS=fwd_port=tests/cases/scan_broken_port.v \
  scripts/scan_shift.sh >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"

# The sound chains still pass, chain 6 through its inverter and chain 7 through its clock inverters
for chain in 0 6 7; do
  if ! grep -q "^PASS fwd_port/chain$chain:" "$log"; then
    echo "scan_shift_fails: FAIL, the sound chain $chain did not pass"
    exit 1
  fi
done
expect_failure scan_shift_fails "$status" "$log" fwd_port/chain5
