#!/bin/sh
# Equivalence of one unit with its copy at another commit, both ways
#
# Usage: tools/equiv_unit.sh UNIT BASE RTL_FOLDER OUT_FOLDER THREADS BUDGET_S LIBERTY...
#
# OUT_FOLDER must be a real path, since eqcheck refuses one through a symbolic link.

set -e
unit=$1
base=$2
rtl=$3
out=$4
threads=$5
budget=$6
shift 6
lib_args=""
lib_list=""
for lib in "$@"; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Take each side's unit and clock gate wrapper
rm -rf $out
mkdir -p $out/current/rtl $out/base/rtl
cp $rtl/$unit.sv $rtl/clock_gate.sv $out/current/rtl/
git show $base:rtl/$unit.sv > $out/base/rtl/$unit.sv
git show $base:rtl/clock_gate.sv > $out/base/rtl/clock_gate.sv

# Synthesize each side
for side in current base; do
  echo "equiv_unit: synthesizing the $side $unit"
  gatesyn --top $unit $lib_args --threads $threads --same-polarity --dont-use 'ICG*' --stages $out/$side/stages \
    -o $out/$side/$unit.v $out/$side/rtl/$unit.sv $out/$side/rtl/clock_gate.sv > $out/$side/synth.log 2>&1 || {
    tail -n 20 $out/$side/synth.log
    exit 1
  }
done

# Compare each side's RTL with the other side's netlist
failed=0
for pair in "forward current base" "reverse base current"; do
  set -- $pair
  job=$out/$1
  mkdir -p $job/in
  gatesyn ref --top $unit --threads $threads $lib_args --findings $job/in/ref.findings -o $job/in/ref.v \
    $out/$2/rtl/$unit.sv $out/$2/rtl/clock_gate.sv 2> $job/ref.log
  cp $out/$3/$unit.v $job/in/netlist.v
  cp -r $out/$3/stages $job/in/stages
  sed -e "s|UNIT_TOP|$unit|" -e "s|LIBERTY_FILES|$lib_list|" -e "s|BUDGET_WALL_S|$budget|" -e "s|THREADS|$threads|" \
    tools/eqcheck_unit.yaml > $job/job.yaml
  echo "equiv_unit: $1, the $2 RTL against the $3 netlist"
  status=0
  (cd $job && eqcheck --config job.yaml > run.txt 2>&1) || status=$?
  grep -h 'Verdict' $job/run.txt | sed 's/^.*Verdict: /  /' | cut -c1-150
  echo "  exit $status"
  [ $status -eq 0 ] || failed=$((failed + 1))
done
echo "equiv_unit: $((2 - failed)) of 2 equivalent"
[ $failed -eq 0 ]
