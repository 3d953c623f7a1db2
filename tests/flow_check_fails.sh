#!/usr/bin/env bash
# Unconstrained endpoints: one at a level with none listed, and more than a listed figure
set -u
cd "$(dirname "$0")/.."
. tests/measure_env.sh
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "flow_check_fails: read tests/cases/flow_check"
scripts/flow_check.py --pending tests/cases/flow_check/pending tests/cases/flow_check fwd_port fwd_top >"$log" 2>&1
status=$?
cat "$log"
expect_failure flow_check_fails "$status" "$log" flow/fwd_port/unconstrained flow/fwd_top/unconstrained
