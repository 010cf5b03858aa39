#!/bin/sh
# The project's testbench runs on the gated design and release 1.0, or the commit that MITER_BASE
# names, side by side
#
# Usage: [MITER_BASE=commit] tests/gating/run_top_miter.sh [test ...]

set -e
cd "$(dirname "$0")/../.."
base=${MITER_BASE:-594fc2a}
if [ -n "$MITER_BASE" ]; then
  build=build/gating/top_against_$base
else
  build=build/gating/top
fi
tests=${*:-"workload latency templates groups sessions backpressure resets reset_sweep random"}

# Build the bench against both designs
python3 -B tests/gating/make_top_miter.py --base $base $build
(cat $build/rtl.f; ls models/*.sv; echo tests/gating/order_encoder_miter.sv; echo tb/order_encoder_tb.sv) > $build/design.f
echo "building the top miter"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module order_encoder_tb \
  -f $build/design.f -Mdir $build/obj -o order_encoder_tb > $build/build.log 2>&1 || {
  tail -30 $build/build.log
  exit 1
}

# Run each test and require the bench's pass and no mismatch
failed=0
for test in $tests; do
  status=0
  $build/obj/order_encoder_tb +test=$test +period_ns=1 > $build/$test.log 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' $build/$test.log && grep -q '^MITER 0 mismatches' $build/$test.log; then
    core=$(grep -c 'reset, core 1 mac 0$' $build/$test.log || true)
    mac=$(grep -c 'reset, core 0 mac 1$' $build/$test.log || true)
    both=$(grep -c 'reset, core 1 mac 1$' $build/$test.log || true)
    echo "$test: pass, $(grep -c '^bench:' $build/$test.log) notes, resets core alone $core, mac alone $mac, both $both"
    grep '^MITER resets\|^MITER directory' $build/$test.log | sed 's/^/  /' || true
  else
    failed=$((failed + 1))
    echo "$test: failed (exit $status)"
    grep -m 3 'MITER MISMATCH\|BENCH FAIL' $build/$test.log || tail -n 3 $build/$test.log
  fi
done
count=$(echo $tests | wc -w)
echo "$((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
