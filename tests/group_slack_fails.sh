#!/usr/bin/env bash
# Routed slack of a scheduled group under 5% of the period with no offset
set -u
cd "$(dirname "$0")/.."
. tests/measure_env.sh
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "group_slack_fails: read tests/cases/group_slack_tight"
scripts/group_slack.py --table tests/cases/group_slack_tight.rst --signoff tests/cases/group_slack_tight >"$log" 2>&1
status=$?
cat "$log"
expect_failure group_slack_fails "$status" "$log" table_read
if grep -q '^FAIL grant_loop' "$log"; then
  echo "group_slack_fails: FAIL, the loop was failed although no offset can help it"
  exit 1
fi
