#!/usr/bin/env bash
# Port partition unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Run Verilator, the four-state simulator of tools/ (command in SIM_RUN), or both
mode=${1:-all}
shift || true
plusargs=("$@")
build=${BUILD_DIR:-build/units/port}
seed=${SEED:-1}
mkdir -p "$build"

# Use a copy of the package when FLIT_W asks for another width
package=rtl/fwd_pkg.sv
if [[ -n "${FLIT_W:-}" ]]; then
  package=$build/fwd_pkg_${FLIT_W}.sv
  sed -E "s/(localparam int FLIT_W = )[0-9]+;/\1${FLIT_W};/" rtl/fwd_pkg.sv > "$package"
  grep -q "FLIT_W = ${FLIT_W};" "$package" || { echo "run_port: cannot set FLIT_W ${FLIT_W}"; exit 1; }
fi

sources=(
  "$package"
  rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/sram_vc.sv models/fakeregfile_128x64.sv
  rtl/fifo_flush.sv rtl/rx_gearbox.sv rtl/rx_fifo.sv rtl/tx_fifo.sv rtl/tx_gearbox.sv
  rtl/crc_check.sv rtl/crc_delta.sv rtl/label_choice.sv rtl/hold_queue.sv rtl/ingress.sv rtl/vc_buffer.sv
  rtl/fwd_port.sv
  tb/checkers/port_checker.sv
  tb/checkers/vc_buffer_checker.sv
  tests/units/port_tb.sv
)
# Take the kit cells of the clock mux and the clock gate from the platform's models as libraries
cell_models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
sources+=(-v "$cell_models"/asap7sc7p5t_AO_RVT_TT_201020.v -v "$cell_models"/asap7sc7p5t_INVBUF_RVT_TT_201020.v)
sources+=(-v "$(ls "$cell_models"/asap7sc7p5t_SEQ_RVT_TT_*.v | head -n 1)")
printf '%s\n' "${sources[@]}" > "$build/files.f"

status=0

# A run passes on exit code 0, the pass line and no error or failed assertion
judge() {
  local code=$1 log=$2
  if [[ $code -ne 0 ]]; then
    echo "run_port: exit code $code"
    return 1
  fi
  if grep -q -E "^(ERROR|%Error|%Fatal)|[Aa]ssertion failed" "$log"; then
    echo "run_port: errors in $log"
    return 1
  fi
  grep -q "^PORT UNIT PASS" "$log"
}

run_verilator() {
  echo "run_port: building with Verilator in $build/verilator"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module port_tb --Mdir "$build/verilator" -o port_tb -f "$build/files.f" \
    > "$build/verilator_build.log" 2>&1 || { tail -30 "$build/verilator_build.log"; return 1; }
  echo "run_port: running Verilator, seed $seed"
  "$build/verilator/port_tb" +verilator+seed+"$seed" "${plusargs[@]}" 2>&1 | tee "$build/verilator_run.log"
  judge "${PIPESTATUS[0]}" "$build/verilator_run.log"
}

run_sim() {
  if [[ -z "${SIM_RUN:-}" ]]; then
    echo "run_port: SIM_RUN is not set, so the four-state run cannot be made"
    return 1
  fi
  echo "run_port: running the four-state simulator, seed $seed"
  # shellcheck disable=SC2086
  $SIM_RUN -f "$build/files.f" --top port_tb --seed "$seed" "${plusargs[@]}" 2>&1 | tee "$build/sim_run.log"
  judge "${PIPESTATUS[0]}" "$build/sim_run.log"
}

case "$mode" in
  verilator) run_verilator || status=1 ;;
  sim) run_sim || status=1 ;;
  all)
    run_verilator || status=1
    run_sim || status=1
    ;;
  *) echo "run_port: unknown mode $mode"; exit 2 ;;
esac

if [[ $status -eq 0 ]]; then
  echo "run_port: PASS"
else
  echo "run_port: FAIL"
fi
exit $status
