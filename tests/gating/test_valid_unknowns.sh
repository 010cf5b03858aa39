#!/bin/sh
# Show that the valid bit probe fails on RTL whose directory valid bits lost their reset
#
# Usage: SIM=simulator [VALID_NETLIST=netlist] tests/gating/test_valid_unknowns.sh

set -e
cd "$(dirname "$0")/../.."
netlist=${VALID_NETLIST:-build/synth/order_encoder.v}
build=build/gating/valid_mutant
mkdir -p $build

# Take the reset out of the directory valid bits in a copy of the RTL
mkdir -p $build/rtl
cp rtl/*.sv $build/rtl/
perl -0pi -e 's/if \(!rst_n\) begin\s*valid_q\[t\] <= 1\x27b0;\s*end else if \(write_hit\)/if (write_hit)/' \
  $build/rtl/template_directory.sv
if cmp -s rtl/template_directory.sv $build/rtl/template_directory.sv; then
  echo "found no valid bit reset to take out"
  exit 1
fi
echo "valid bits without reset in $build/rtl/template_directory.sv"

# Run the probe on the cut RTL and expect a failure
if VALID_RTL_DIR=$build/rtl VALID_DESIGNS=rtl VALID_BUILD=$build/run sh tests/gating/run_valid_unknowns.sh templates; then
  echo "valid bits without reset not caught"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "valid bits without reset caught"
echo "1 passed, 0 failed"
