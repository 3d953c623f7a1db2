#!/usr/bin/env bash
# Bound checkers against wrong expectations
set -u
cd "$(dirname "$0")/.."
out=${BUILD:-build}/checkers_fail
rm -rf "$out"
mkdir -p "$out/checkers"

# Plant one wrong expectation in each of four checkers
cp tb/checkers/*.sv "$out/checkers/"
sed -i 's/localparam int GRANT_DELAY = 2;/localparam int GRANT_DELAY = 3;/' "$out/checkers/latency_checker.sv"
sed -i 's/<= rd_flit\[LABEL_LSB-1:CRC_W\];/<= ~rd_flit[LABEL_LSB-1:CRC_W];/' "$out/checkers/port_checker.sv"
sed -i "s/stat_drop_vc, stat_drop_flush, stat_slip} === '0))/stat_drop_vc, stat_drop_flush, stat_slip} === '1))/" "$out/checkers/partition_checker.sv"
sed -i "s/|-> rst === 1'b1)/|-> rst === 1'b0)/" "$out/checkers/reset_sync_checker.sv"
if cmp -s tb/checkers/latency_checker.sv "$out/checkers/latency_checker.sv" || cmp -s tb/checkers/port_checker.sv "$out/checkers/port_checker.sv" ||
   cmp -s tb/checkers/partition_checker.sv "$out/checkers/partition_checker.sv" ||
   cmp -s tb/checkers/reset_sync_checker.sv "$out/checkers/reset_sync_checker.sv"; then
  echo "checkers_fail: FAIL, a planted fault did not apply"
  exit 1
fi
make -s bench-filelist
sed "s|tb/checkers/|$out/checkers/|" "${BUILD:-build}/bench/bench.f" > "$out/bench.f"

# Run the smoke test with the planted checkers, which must fail on all four; its slow capture
# asserts a core reset that the partition checker judges
echo "checkers_fail: smoke run with planted faults"
make -s bench BENCH_RUNS=smoke bench_list="$out/bench.f" BENCH_BUILD="$out/run" > "$out/make.log" 2>&1
status=$?
log=$(ls "$out"/run/*/smoke.log 2>/dev/null | head -n 1)
result=0
if [ "$status" -eq 0 ]; then
  echo "checkers_fail: FAIL, the smoke run passed with the faults"
  result=1
fi
for message in "not granted 3 cycles after it was announced" "flit written out of order" "partition output pulse or valid" \
  "expected 1 through edge 2"; do
  if grep -q "$message" "$log" 2>/dev/null; then
    echo "checkers_fail: caught: $message"
  else
    echo "checkers_fail: FAIL, not caught: $message"
    result=1
  fi
done
[ "$result" -eq 0 ] && echo "checkers_fail: PASS"
exit "$result"
