#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one check, keep its log, count the result
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "[ci] $name: start"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "[ci] $name: PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "[ci] $name: FAIL in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Start a check in the background, and count it when collect is called
pending_checks=()
check_in_background() {
  local name=$1
  shift
  echo "[ci] $name: start in the background"
  ( start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then status=0; else status=1; fi
    echo "$status $((SECONDS - start))" >"build/ci/$name.status" ) &
  pending_checks+=("$name")
}

collect() {
  wait
  local name status seconds
  for name in "${pending_checks[@]}"; do
    if [ ! -f "build/ci/$name.status" ]; then
      status=1
      seconds=0
    else
      read -r status seconds <"build/ci/$name.status"
    fi
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "[ci] $name: PASS in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "[ci] $name: FAIL in $seconds s, last lines of build/ci/$name.log:"
      tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
  done
  pending_checks=()
}

# Judge a signoff run by its verdict line, since OPEN and PARTIAL exit 0 and FAIL or ERROR do not
signoff_verdict() {
  local log=$1
  shift
  signoff "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && [ "$status" -eq 0 ]
}

# Locked limits and the function checks on the sources, coverage included since RTL freeze. Each run
# has a folder of its own, because a run empties its folder and a whole run's verdict stays in build/signoff.
# They run beside the unit tests and the flow, on four cores each.
check lock signoff lock
check_in_background function-fwd_port signoff_verdict build/ci/function-fwd_port.out run signoff/fwd_port.toml \
  -j 4 --only lock,design,bench,mutants,coverage --out build/ci/signoff/function-fwd_port
check_in_background function-fwd_top signoff_verdict build/ci/function-fwd_top.out run signoff/fwd_top.toml \
  -j 4 --only lock,design,bench,mutants,coverage --out build/ci/signoff/function-fwd_top

# Unit tests of the clock-crossing units, the partition and the top's units
check units make units

# Flow at full size through detailed routing, judged against the open items
check flow make flow-check

collect

# Equivalence of the last netlist of the flow with the RTL
check equivalence make equivalence
check equivalence-fails tests/equivalence_fails.sh

# Constraints and taps on the placed levels
check early-fwd_port signoff_verdict build/ci/early-fwd_port.out run signoff/fwd_port.toml --early build/fwd_port/place.def \
  --out build/ci/signoff/early-fwd_port
check early-fwd_top signoff_verdict build/ci/early-fwd_top.out run signoff/fwd_top.toml --early build/fwd_top/place.def \
  --out build/ci/signoff/early-fwd_top

# Floorplan and scan targets, and the check's own failing case
check floorplan make floorplan-check

# Bound checkers against planted wrong expectations
check checkers tests/checkers_fail.sh

# Routed slack of the scheduled groups against a planted tight group
check group-slack-fails tests/group_slack_fails.sh

# Power groups against a planted bad row and a planted total
check power-breakdown-fails tests/power_breakdown_fails.sh

# Flow check against one unconstrained endpoint and a count above its listed figure
check flow-check-fails tests/flow_check_fails.sh

echo "[ci] failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
