#!/usr/bin/env bash
# Clock-crossing unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${UNITS_BUILD:-$root/build/units/cdc}")
widths=${WIDTHS:-"384 192 256 448"}
tests="cut full rate sat idle"
reset_seeds=${RESET_SEEDS:-"1 2 3 4"}
threads=${THREADS:-4}

# Take the event-driven simulator's command from the tool settings
sim_run=$(cd "$root" && printf 'include $(sort $(wildcard tools/*.mk))\nprint:\n\t@echo $(SIM_RUN)\n' | make -s -f - print)
if [ -z "$sim_run" ]; then
  echo "FAIL: no simulator command (SIM_RUN in tools/*.mk or the environment)"
  exit 1
fi
for tool in verilator make; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0
runs=0

# Judge one log: pass needs exit 0 and BENCH PASS
judge() {
  local name=$1 log=$2 rc=$3
  runs=$((runs + 1))
  if [ "$rc" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $rc, $log)"
    grep -m 3 -E "BENCH FAIL|rror" "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# The overflow run must be stopped by the checker
judge_overflow() {
  local name=$1 log=$2 rc=$3
  runs=$((runs + 1))
  if [ "$rc" -ne 0 ] && grep -q -E "tx_fifo (overflow|credits out of range)" "$log"; then
    echo "PASS $name (checker caught the overflow)"
  else
    echo "FAIL $name: the forced overflow was not caught (exit $rc, $log)"
    failures=$((failures + 1))
  fi
}

for width in $widths; do
  dir=$out/w$width
  mkdir -p "$dir"
  echo "== FLIT_W $width in $dir"

  # Copy the package with the width changed
  sed "s/localparam int FLIT_W = [0-9]*;/localparam int FLIT_W = $width;/" "$root/rtl/fwd_pkg.sv" > "$dir/fwd_pkg.sv"
  if ! grep -q "FLIT_W = $width;" "$dir/fwd_pkg.sv"; then
    echo "FAIL: FLIT_W not found in rtl/fwd_pkg.sv"
    exit 1
  fi
  {
    echo "$dir/fwd_pkg.sv"
    for file in clock_gate sync_bit reset_sync fifo_flush rx_gearbox rx_fifo tx_fifo tx_gearbox; do
      echo "$root/rtl/$file.sv"
    done
    echo "$root/tb/checkers/rx_fifo_checker.sv"
    echo "$root/tb/checkers/tx_fifo_checker.sv"
    echo "$root/tests/units/cdc_units_tb.sv"
    echo "-v $(ls "${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v | head -n 1)"
  } > "$dir/files.f"

  # Build for Verilator
  echo "building with Verilator"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --timescale 1ps/1ps --top-module cdc_units_tb -Mdir "$dir/verilator" -j "$threads" \
      -f "$dir/files.f" > "$dir/verilator_build.log" 2>&1; then
    echo "FAIL FLIT_W $width: Verilator build (see $dir/verilator_build.log)"
    failures=$((failures + 1))
    continue
  fi

  runlist=""
  for test in $tests; do
    runlist="$runlist $test:1"
  done
  for seed in $reset_seeds; do
    runlist="$runlist reset:$seed flush:$seed"
  done

  # Run every test in both simulators
  for run in $runlist overflow:1; do
    test=${run%%:*}
    seed=${run##*:}
    name="w$width $test seed $seed"

    log=$dir/verilator_${test}_$seed.log
    (cd "$dir" && ./verilator/Vcdc_units_tb +test=$test +seed=$seed) > "$log" 2>&1
    rc=$?
    if [ "$test" = overflow ]; then
      judge_overflow "verilator $name" "$log" $rc
    else
      judge "verilator $name" "$log" $rc
    fi

    log=$dir/sim_${test}_$seed.log
    (cd "$dir" && $sim_run --timescale 1ps/1ps --top cdc_units_tb -f files.f +test=$test +seed=$seed) > "$log" 2>&1
    rc=$?
    if [ "$test" = overflow ]; then
      judge_overflow "simulator $name" "$log" $rc
    else
      judge "simulator $name" "$log" $rc
    fi
  done
done

echo "$((runs - failures)) of $runs runs passed"
if [ "$failures" -ne 0 ] || [ "$runs" -eq 0 ]; then
  exit 1
fi
