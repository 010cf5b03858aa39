#!/bin/sh
# Miter runs of the gated units against release 1.0, or against the commit that MITER_BASE names
#
# Usage: [MITER_RTL=folder] [MITER_BASE=commit] [MITER_SEED=n] tests/gating/run_miters.sh [unit ...]

set -e
cd "$(dirname "$0")/../.."
base=${MITER_BASE:-594fc2a}
if [ -n "$MITER_BASE" ]; then
  build=${MITER_BUILD:-build/gating/against_$base}
else
  build=${MITER_BUILD:-build/gating}
fi
units=${*:-"template_directory config_unit descriptor_fetch byte_aligner group_drain offset_allocator egress_read egress_write"}

# Run with the units' own assertions off, since the random inputs break their protocol rules

# Write the benches and the reference copies
python3 -B tests/gating/make_miters.py --base $base $build

failed=0
for unit in $units; do
  echo "building $unit"
  ls ${MITER_RTL:-rtl}/*.sv models/*.sv > $build/$unit.f
  echo $build/${unit}_base.sv >> $build/$unit.f
  echo $build/${unit}_miter.sv >> $build/$unit.f
  verilator --binary --timing -j 4 --no-assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ${unit}_miter \
    -f $build/$unit.f -Mdir $build/obj_$unit -o ${unit}_miter > $build/$unit.build.log 2>&1 || {
    tail -20 $build/$unit.build.log
    failed=$((failed + 1))
    continue
  }
  $build/obj_$unit/${unit}_miter ${MITER_SEED:+"+verilator+seed+$MITER_SEED"} > $build/$unit.log 2>&1 || true
  grep -v '^- ' $build/$unit.log | tail -n 12
  if [ "$(grep -v '^- ' $build/$unit.log | tail -n 1)" != "MITER PASS" ]; then
    failed=$((failed + 1))
  fi
done
count=$(echo $units | wc -w)
echo "$((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
