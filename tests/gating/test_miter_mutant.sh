#!/bin/sh
# Show that the miters, the directory reset bench and the scan gate bench fail on faulty gates
#
# The first mutant drops the clear from the beat pointer gate of the egress read side, so a clear no
# longer reaches the pointer. The miter must report mismatches. The second drops the row write from the
# directory's valid gate, so covered entries stay valid, and the miter against release 1.1 must fail. The
# third makes the valid bits' reset wait for their gate, which a reset never opens, so the directory reset
# bench must fail. The last two tie a directory gate's test enable low, an entry gate's and then the valid
# gate's, and the scan gate bench must fail.

set -e
cd "$(dirname "$0")/../.."
mutant=build/gating/mutant_rtl

# Copy the RTL and break one enable
rm -rf $mutant
mkdir -p $mutant
cp rtl/*.sv $mutant/
sed -i 's/\.enable(clear || issue)/.enable(issue)/' $mutant/egress_read.sv
grep -q '\.enable(issue), .test_enable(scan_en), .gated_clk(beat_clk)' $mutant/egress_read.sv

# Run the miter on the mutant and expect a failure
echo "running the miter on the mutant"
if MITER_RTL=$mutant MITER_BUILD=build/gating/mutant sh tests/gating/run_miters.sh egress_read; then
  echo "mutant not caught"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "mutant caught"

# Close the directory's valid gate to row writes and expect the miter against release 1.1 to fail
cp rtl/template_directory.sv $mutant/template_directory.sv
sed -i 's/\.enable(write_enable || invalidate_q)/.enable(write_enable)/' $mutant/template_directory.sv
grep -q '\.enable(write_enable), .test_enable(scan_en), .gated_clk(valid_clk)' $mutant/template_directory.sv
echo "running the miter against release 1.1 on the valid gate mutant"
if MITER_RTL=$mutant MITER_BASE=7594ef2 MITER_BUILD=build/gating/mutant_valid sh tests/gating/run_miters.sh \
  template_directory; then
  echo "valid gate mutant not caught"
  echo "1 passed, 1 failed"
  exit 1
fi
echo "valid gate mutant caught"

# Take the asynchronous reset off the valid bits and expect the directory reset bench to fail
cp rtl/template_directory.sv $mutant/template_directory.sv
sed -i 's/always_ff @(posedge valid_clk or negedge rst_n)/always_ff @(posedge valid_clk)/' $mutant/template_directory.sv
grep -q 'always_ff @(posedge valid_clk) begin' $mutant/template_directory.sv
echo "running the directory reset bench on the valid reset mutant"
if MITER_RTL=$mutant MITER_BUILD=build/gating/mutant_reset sh tests/gating/run_directory_resets.sh reset_sweep; then
  echo "valid reset mutant not caught"
  echo "2 passed, 1 failed"
  exit 1
fi
echo "valid reset mutant caught"

# Tie one directory gate's test enable low and expect the scan gate bench to fail
echo "running the scan gate bench on a gate without scan_en"
cp rtl/template_directory.sv $mutant/template_directory.sv
sed -i 's/\.test_enable(scan_en), \.gated_clk(entry_clk)/.test_enable(1'"'"'b0), .gated_clk(entry_clk)/' $mutant/template_directory.sv
grep -q "test_enable(1'b0)" $mutant/template_directory.sv
if SCAN_RTL=$mutant SCAN_BUILD=build/gating/scan_mutant sh tests/gating/run_scan_gates.sh; then
  echo "closed gate not caught"
  echo "3 passed, 1 failed"
  exit 1
fi
echo "closed gate caught"

# Tie the valid gate's test enable low and expect the scan gate bench to fail
echo "running the scan gate bench on a valid gate without scan_en"
cp rtl/template_directory.sv $mutant/template_directory.sv
sed -i 's/\.test_enable(scan_en), \.gated_clk(valid_clk)/.test_enable(1'"'"'b0), .gated_clk(valid_clk)/' $mutant/template_directory.sv
grep -q "test_enable(1'b0), .gated_clk(valid_clk)" $mutant/template_directory.sv
if SCAN_RTL=$mutant SCAN_BUILD=build/gating/scan_mutant_valid sh tests/gating/run_scan_gates.sh; then
  echo "closed valid gate not caught"
  echo "4 passed, 1 failed"
  exit 1
fi
echo "closed valid gate caught"
echo "5 passed, 0 failed"
