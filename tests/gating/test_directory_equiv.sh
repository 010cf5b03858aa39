#!/bin/sh
# Show that the directory equivalence fails on a valid gate that a row write no longer opens

set -e
cd "$(dirname "$0")/../.."
mutant=build/gating/equiv_mutant_rtl

# Copy the RTL and drop the row write from the valid gate's enable
rm -rf $mutant
mkdir -p $mutant
cp rtl/*.sv $mutant/
sed -i 's/\.enable(write_enable || invalidate_q)/.enable(write_enable)/' $mutant/template_directory.sv
grep -q '\.enable(write_enable), .test_enable(scan_en), .gated_clk(valid_clk)' $mutant/template_directory.sv

# Expect the equivalence against release 1.1 to fail
echo "running the directory equivalence on the valid gate mutant"
if make --no-print-directory directory-equiv EQUIV_UNIT_RTL=$mutant EQUIV_UNIT_AREA=equiv_unit_mutant; then
  echo "valid gate mutant not caught"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "valid gate mutant caught"
echo "1 passed, 0 failed"
