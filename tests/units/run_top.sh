#!/bin/sh
# Unit tests of the top's own blocks, in Verilator and in the simulator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/units}
seed=${SEED:-1}
mkdir -p "$build"

sources="$root/rtl/fwd_pkg.sv $root/rtl/sync_bit.sv $root/rtl/reset_sync.sv $root/rtl/sram_table.sv
  $root/rtl/round_robin.sv $root/rtl/head_queue.sv $root/rtl/credit_counter.sv $root/rtl/allocator.sv
  $root/rtl/clock_gate.sv $root/rtl/path_table.sv $root/rtl/ahb_slave.sv $root/rtl/regs.sv $root/rtl/link_sync.sv
  $root/models/fakeram_256x64.sv
  $root/tb/checkers/allocator_checker.sv $root/tb/checkers/credit_checker.sv
  $root/tb/checkers/table_checker.sv $root/tb/checkers/ahb_checker.sv $root/tb/checkers/regs_checker.sv
  $root/tests/units/top_units_tb.sv"


# Take the kit's clock gate from the platform's models as a library
cell_models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
sources="$sources -v $(ls "$cell_models"/asap7sc7p5t_SEQ_RVT_TT_*.v | head -n 1)"

status=0

# Check that a log ends in a pass
judge() {
  if grep -q "^UNITS PASS" "$2" && ! grep -q -E "UNITS FAIL|%Error|Assertion failed|^ERROR|^Error" "$2"; then
    echo "run_top: $1 passed"
  else
    echo "run_top: $1 FAILED (see $2)"
    status=1
  fi
}

echo "run_top: building with Verilator in $build/verilator"
if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module top_units_tb -Mdir "$build/verilator" $sources > "$build/verilator_build.log" 2>&1; then
  echo "run_top: running Verilator (seed $seed)"
  "$build/verilator/Vtop_units_tb" +verilator+seed+$seed +verilator+error+limit+1000 2>&1 | tee "$build/verilator.log" | grep -E "^\[units\]|UNITS|Error|error" || true
  judge verilator "$build/verilator.log"
else
  echo "run_top: Verilator build FAILED (see $build/verilator_build.log)"
  status=1
fi

# The simulator command comes from the make include in tools/
if [ -z "$SIM_RUN" ]; then
  echo "run_top: simulator run FAILED (SIM_RUN is not set)"
  exit 1
fi
echo "run_top: running the simulator (seed $seed)"
printf '%s\n' $sources > "$build/units.f"
if (cd "$build" && $SIM_RUN -f units.f --top top_units_tb --seed "$seed") > "$build/sim.log" 2>&1; then
  grep -E "^\[units\]|UNITS" "$build/sim.log" || true
  judge simulator "$build/sim.log"
else
  grep -E "^\[units\]|UNITS|rror" "$build/sim.log" | head -40 || true
  echo "run_top: simulator run FAILED (see $build/sim.log)"
  status=1
fi

exit $status
