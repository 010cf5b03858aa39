#!/bin/sh
# Core, mac and both resets asserted in directory writes, clears and checks, gated design against the
# reference commit (MITER_BASE, release 1.1 by default)
#
# Usage: [MITER_BASE=commit] [MITER_RTL=folder] tests/gating/run_directory_resets.sh [test ...]

set -e
cd "$(dirname "$0")/../.."
base=${MITER_BASE:-7594ef2}
build=${MITER_BUILD:-build/gating/directory_resets_$base}
tests=${*:-"templates random groups reset_sweep"}

# Build the bench on the gated and the reference design
python3 -B tests/gating/make_top_miter.py --base $base $build
if [ -n "$MITER_RTL" ]; then
  sed -i "s|^rtl/|$MITER_RTL/|" $build/rtl.f
fi
(cat $build/rtl.f; ls models/*.sv; echo tests/gating/order_encoder_miter.sv; echo tests/gating/directory_reset_tb.sv) \
  > $build/design.f
echo "building the directory reset bench"
verilator --binary --timing -j 4 --no-assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module directory_reset_tb -f $build/design.f -Mdir $build/obj -o directory_reset_tb > $build/build.log 2>&1 || {
  tail -30 $build/build.log
  exit 1
}

# Replay each test's beats with resets injected, and require no mismatch
failed=0
for test in $tests; do
  echo "running $test"
  $build/obj/directory_reset_tb +test=$test > $build/$test.log 2>&1 || true
  grep '^directory resets:\|MISMATCH\|^MITER directory' $build/$test.log | head -n 16
  if ! grep -q '^DIRECTORY RESETS PASS' $build/$test.log; then
    failed=$((failed + 1))
    grep '^DIRECTORY RESETS' $build/$test.log || tail -n 3 $build/$test.log
  fi
done
count=$(echo $tests | wc -w)
echo "$((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
