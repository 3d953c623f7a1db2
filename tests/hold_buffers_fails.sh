#!/usr/bin/env bash
# Hold buffer area of layouts that hold too many: one by hold repair's names and record, and one whose only
# hold cells are the route stage's delays at block pins and a hold-only master under another name
set -u
cd "$(dirname "$0")/.."
. tests/measure_env.sh
log=$(mktemp)
pins_log=$(mktemp)
trap 'rm -f "$log" "$pins_log"' EXIT

echo "hold_buffers_fails: measure tests/cases/hold_buffers_heavy.def"
env MEASURE_BUILD="$BUILD" MEASURE_LEVEL=fwd_port MEASURE_LAYOUT=tests/cases/hold_buffers_heavy.def \
  MEASURE_STAGE=final MEASURE_HOLD_RECORD=tests/cases/hold_buffers_heavy.txt \
  $MEASURE_RUN scripts/hold_buffers.tcl >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
( expect_failure hold_buffers_fails "$status" "$log" hold_buffers/fwd_port )
heavy=$?

# Without the pin delays and the hold-only master this layout has no hold cell and would pass
echo "hold_buffers_fails: measure tests/cases/hold_buffers_pin_delays.def"
env MEASURE_BUILD="$BUILD" MEASURE_LEVEL=fwd_top MEASURE_LAYOUT=tests/cases/hold_buffers_pin_delays.def \
  MEASURE_STAGE=final MEASURE_HOLD_RECORD=/dev/null \
  $MEASURE_RUN scripts/hold_buffers.tcl >"$pins_log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$pins_log"
counted=0
if grep -q '0 from hold repair, 2 pin delays, 1 more of the hold-only masters' "$pins_log"; then
  echo "hold_buffers_fails: counted 2 pin delays and 1 hold-only master"
else
  echo "hold_buffers_fails: FAIL, the pin delays or the hold-only master were not counted:"
  grep 'hold_buffers: ' "$pins_log" | sed 's/^/  | /'
  counted=1
fi
( expect_failure hold_buffers_fails "$status" "$pins_log" hold_buffers/fwd_top )
pins=$?
exit $(( heavy || counted || pins ))
