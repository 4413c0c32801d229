#!/bin/sh
# Unit testbenches of the top level in the simulator, from the repository root:
#   tools/run_unit_top.sh [--verilator] [--seed N] [--root SOURCE_ROOT OUT] [bench ...]
# Each bench is tests/unit/top/tb_NAME.sv with its file list NAME.f. The split
# also runs against a copy of the package with LANES = 1. A source root other
# than the repository (a patched copy) gives the RTL and the benches, OUT the
# folder of its logs.
set -u

out=build/unit_top
root=.
seed=1
verilator_too=0
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) verilator_too=1; shift ;;
    --seed) seed=$2; shift 2 ;;
    --root) root=$2; out=$3; shift 3 ;;
    *) break ;;
  esac
done
benches=${*:-"ring site_table shift_solver stripe_split out_pack scan_ports"}
mkdir -p $out
failed=0

# file lists of a patched copy, with its root before each path
prefix=
if [ "$root" != . ]; then
  prefix=$root/
fi

file_list() {
  if [ -n "$prefix" ]; then
    sed "s#^#$prefix#" $root/tests/unit/top/$1.f > $out/$1.f
    echo $out/$1.f
  else
    echo tests/unit/top/$1.f
  fi
}

run() {
  name=$1
  list=$2
  log=$out/$name.log
  if poppy sim --timescale 1ps/1ps -f $list --top tb_${3:-$name} --seed $seed > $log 2>&1 \
      && tail -n 1 $log | grep -q '^PASS'; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log)"
    failed=1
  fi
}

run_verilator() {
  name=$1
  list=$2
  dir=$out/verilator_$name
  mkdir -p $dir
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 \
       --Mdir $dir --top-module tb_$name -o tb_$name $(cat $list) > $dir/build.log 2>&1 \
     && $dir/tb_$name +verilator+seed+$seed > $dir/run.log 2>&1 \
     && grep -q '^PASS' $dir/run.log; then
    echo "PASS $name (verilator)"
  else
    echo "FAIL $name (verilator, see $dir)"
    failed=1
  fi
}

for name in $benches; do
  list=$(file_list $name)
  run $name $list
  if [ $verilator_too = 1 ]; then
    run_verilator $name $list
  fi
  if [ $name = stripe_split ]; then
    sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 1;/' ${prefix}rtl/drv_pkg.sv > $out/drv_pkg_lanes1.sv
    sed "s#^${prefix}rtl/drv_pkg.sv#$out/drv_pkg_lanes1.sv#" $list > $out/stripe_split_lanes1.f
    run stripe_split_lanes1 $out/stripe_split_lanes1.f stripe_split
  fi
done
exit $failed
