#!/usr/bin/env bash
# Power breakdown of an unreadable instance table and of one that misses its report's total
set -u
cd "$(dirname "$0")/.."
. tests/measure_env.sh
cases=tests/cases/power_breakdown
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Check the good case first, so that a failure below is the planted one
echo "power_breakdown_fails: split $cases/good.tsv"
scripts/power_breakdown.py $cases/good.tsv $cases/block.def --report $cases/report.json --liberty $cases/cells.lib >"$log" 2>&1
status=$?
cat "$log"
if [ "$status" -ne 0 ] || ! grep -q '^clock network  *1 ' "$log" || ! grep -q '^combinational  *1 ' "$log"; then
  echo "power_breakdown_fails: FAIL, the good case did not give one clock buffer and one data buffer"
  exit 1
fi

# Give it a row with a unit in a power field
echo "power_breakdown_fails: split $cases/bad_row.tsv"
scripts/power_breakdown.py $cases/bad_row.tsv $cases/block.def --report $cases/report.json --liberty $cases/cells.lib >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
expect_failure power_breakdown_fails "$status" "$log" rows

# Give it a report whose total is 1 mW above the instances
echo "power_breakdown_fails: split $cases/good.tsv against $cases/report_high.json"
scripts/power_breakdown.py $cases/good.tsv $cases/block.def --report $cases/report_high.json --liberty $cases/cells.lib >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
expect_failure power_breakdown_fails "$status" "$log" total
