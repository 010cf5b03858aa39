#!/bin/sh
# Scan enable through every clock gate at the top
#
# Usage: [SCAN_RTL=folder] tests/gating/run_scan_gates.sh

set -e
cd "$(dirname "$0")/../.."
build=${SCAN_BUILD:-build/gating/scan}
mkdir -p $build

# Build the top with a probe bound into every clock gate
echo "building the scan gate bench"
(ls ${SCAN_RTL:-rtl}/*.sv models/*.sv; echo tests/gating/scan_gates_tb.sv) > $build/files.f
verilator --binary --timing -j 4 --no-assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_gates_tb -f $build/files.f -Mdir $build/obj -o scan_gates_tb > $build/build.log 2>&1 || {
  tail -20 $build/build.log
  exit 1
}

# Shift and judge every gate
$build/obj/scan_gates_tb > $build/run.log 2>&1 || true
grep -v '^- ' $build/run.log | grep -v '^GATE CLOSED' || true
grep -m 5 '^GATE CLOSED' $build/run.log || true
[ "$(grep -v '^- ' $build/run.log | tail -n 1)" = "1 passed, 0 failed" ]
