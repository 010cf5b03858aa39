#!/bin/sh
# The configuration unit's rule 3 check of a beat that wraps from 7 to 0, in the unit's miter
#
# The sign-off bench has no template that reaches this branch once the check pipeline is gated. The
# miter runs the gated unit beside its release 1.0 copy on random commands and compares every output,
# so a run that takes the branch and passes shows the gated check giving release 1.0's result there.
# The count is then read again from a copy of the coverage file with the count set to zero and from
# one without the point, and both must fail.

set -e
cd "$(dirname "$0")/../.."
build=${MITER_BUILD:-build/gating}/wrap
text="previous_beat_q == 3'd7 && order_beat_q == 3'd0"
instance=config_unit_miter.new_unit
mkdir -p $build

python3 -B tests/gating/make_miters.py $build > /dev/null
ls rtl/*.sv models/*.sv > $build/config_unit.f
echo $build/config_unit_base.sv >> $build/config_unit.f
echo $build/config_unit_miter.sv >> $build/config_unit.f
verilator --binary --timing -j 4 --no-assert -Wno-fatal -Wno-lint -Wno-style --coverage-line --timescale 1ns/1ps \
  --top-module config_unit_miter -f $build/config_unit.f -Mdir $build/obj -o config_unit_miter > $build/build.log 2>&1 || {
  tail -20 $build/build.log
  exit 1
}
rm -f $build/coverage.dat
(cd $build && ./obj/config_unit_miter > run.log 2>&1) || true
grep -v '^- ' $build/run.log | tail -n 2
[ "$(grep -v '^- ' $build/run.log | tail -n 1)" = "MITER PASS" ] || { echo "wrap coverage: FAIL, the miter did not pass"; exit 1; }
python3 tests/gating/branch_count.py $build/coverage.dat rtl/config_unit.sv "$text" $instance

# The count must fail on a coverage file where the branch was never taken, or is missing
sed "s/\(\x01o\x02if.*\x01h\x02$instance'\) [0-9]*$/\1 0/" $build/coverage.dat > $build/zero.dat
grep -v "$(printf '\001')l$(printf '\002')$(grep -n "$text" rtl/config_unit.sv | cut -d: -f1)$(printf '\001')" \
  $build/coverage.dat > $build/missing.dat
for bad in zero missing; do
  if python3 tests/gating/branch_count.py $build/$bad.dat rtl/config_unit.sv "$text" $instance; then
    echo "wrap coverage: FAIL, the count passed on the $bad coverage file"
    exit 1
  fi
done
echo "wrap coverage: PASS"
