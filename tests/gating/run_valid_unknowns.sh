#!/bin/sh
# Four-state testbench runs on the RTL and the synthesized netlist that count unknown directory valid bits
#
# Usage: SIM=simulator [VALID_NETLIST=netlist] [VALID_BUILD=folder] [VALID_RTL_DIR=folder] [VALID_DESIGNS="rtl netlist"]
#        tests/gating/run_valid_unknowns.sh [test ...]
#
# make valid-unknowns sets SIM.

set -e
sim=${SIM:?set SIM to the four-state simulator command}
cd "$(dirname "$0")/../.."
build=${VALID_BUILD:-build/gating/valid_unknowns}
netlist=${VALID_NETLIST:-build/synth/order_encoder.v}
rtl_dir=${VALID_RTL_DIR:-rtl}
designs=${VALID_DESIGNS:-"rtl netlist"}
kit_verilog=${KIT_VERILOG:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
tests=${*:-"templates resets reset_sweep"}
mkdir -p $build

# List the RTL and the netlist with the kit's cell models
python3 -B tests/gating/make_valid_probe.py $build/rtl_probe.sv
python3 -B tests/gating/make_valid_probe.py --netlist $netlist $build/netlist_probe.sv
python3 -B scripts/cell_models.py --kit-verilog $kit_verilog --own models/*.sv --out $build/cells.v -- $netlist
(ls $rtl_dir/*.sv models/*.sv; echo tb/order_encoder_tb.sv; echo $build/rtl_probe.sv) > $build/rtl.f
(echo $build/cells.v; echo $netlist; ls models/*.sv; echo tb/order_encoder_tb.sv; echo $build/netlist_probe.sv) \
  > $build/netlist.f

# Run each test on both and require the bench's pass and no unknown valid bit
failed=0
for design in $designs; do
  for test in $tests; do
    log=$build/$design.$test.log
    status=0
    options=""
    [ $design = netlist ] && options=-nospecify
    sim_args="-f $build/$design.f --timescale 1ns/1ps --top order_encoder_tb --top valid_probe --threads 4 --seed 1"
    $sim sim $sim_args $options +test=$test +period_ns=1 > $log 2>&1 || status=$?
    probe=$(grep '^valid probe:' $log || echo "valid probe: no count")
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' $log && echo "$probe" | grep -q ' 0 with an unknown bit'; then
      echo "$design $test: pass, $probe"
    else
      failed=$((failed + 1))
      echo "$design $test: failed (exit $status), $probe"
      grep -m 3 'BENCH FAIL' $log || true
    fi
  done
done
echo "$(($(echo $tests | wc -w) * $(echo $designs | wc -w) - failed)) passed, $failed failed"
[ $failed -eq 0 ]
