#!/bin/sh
# Testbench build and runs
#
# Usage: [BENCH_RTL=folder] scripts/run_bench.sh [test ...]   (every run when none is named)

set -e
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/tb}
tests=${*:-"workload latency templates groups sessions backpressure resets reset_sweep random short_records lane_throughput"}
period=1

# Regenerate the cases
python3 -B model/generate_cases.py

# Build the bench against the RTL and the macro models
mkdir -p $build
rtl=${BENCH_RTL:-.}
ls $rtl/rtl/*.sv $rtl/models/*.sv > $build/design.f
echo tb/order_encoder_tb.sv >> $build/design.f
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module order_encoder_tb \
  -f $build/design.f -Mdir $build/obj -o order_encoder_tb > $build/build.log 2>&1 || {
  tail -30 $build/build.log
  exit 1
}

# Run each test and keep its log
failed=0
start=$(date +%s.%N)
for test in $tests; do
  status=0
  $build/obj/order_encoder_tb +test=$test +period_ns=$period > $build/$test.log 2>&1 || status=$?
  figures=$(grep '^FIGURE' $build/$test.log | tr '\n' ' ')
  if [ $status -eq 0 ] && ! grep -q 'BENCH FAIL' $build/$test.log && \
     [ "$(grep -v '^- ' $build/$test.log | tail -n 1)" = "BENCH PASS" ]; then
    echo "$test: BENCH PASS $figures"
  else
    failed=$((failed + 1))
    echo "$test: failed (exit $status) $figures"
    grep -m 1 -A 3 'BENCH FAIL' $build/$test.log || tail -n 3 $build/$test.log
  fi
done
end=$(date +%s.%N)
echo "runs took $(echo "$end - $start" | bc) s"
count=$(echo $tests | wc -w)
echo "$((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
