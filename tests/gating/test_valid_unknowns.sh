#!/bin/sh
# Show that the valid bit probe fails on a netlist whose directory valid flops lost their reset
#
# Usage: SIM=simulator [VALID_NETLIST=netlist] tests/gating/test_valid_unknowns.sh

set -e
cd "$(dirname "$0")/../.."
netlist=${VALID_NETLIST:-build/synth/order_encoder.v}
build=build/gating/valid_mutant
mkdir -p $build

# Tie the reset of every valid flop high
perl -0pe "s/(u_directory\.valid_q\[\d+\]\\\$\S*\s*\(\s*\.QN\([^)]*\),\s*\.CLK\([^)]*\),\s*\.D\([^)]*\),\s*\.RESETN\()[^)]*\)/\${1}1'b1)/g" \
  $netlist > $build/order_encoder.v
cut=$(grep -c "RESETN(1'b1)" $build/order_encoder.v || true)
echo "valid flops without reset: $cut"
if [ "$cut" -ne 128 ]; then
  echo "expected 128 valid flops to cut"
  exit 1
fi

# Run the probe on the cut netlist and expect a failure
if VALID_NETLIST=$build/order_encoder.v VALID_BUILD=$build/run sh tests/gating/run_valid_unknowns.sh templates; then
  echo "valid flops without reset not caught"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "valid flops without reset caught"
echo "1 passed, 0 failed"
