#!/bin/sh
# Unit bench of drv_stripe: each case in Poppy (four-state) and in Verilator,
# and two cases in Poppy with LANES = 1 and 3 from a copy of the package.
# Usage: tools/run_unit_stripe.sh [poppy|verilator|lanes|both] [SOURCE_ROOT OUT [NAME:PLUSARGS ...]]
# A source root other than the repository (a patched copy) gives the RTL and
# the bench, OUT the folder of its logs, and each NAME:PLUSARGS one more case.
cd "$(dirname "$0")/.." || exit 2
mode=${1:-both}
root=${2:-.}
out=${3:-build/unit_stripe}
mkdir -p "$out"
files=tests/unit/stripe/files.f
prefix=
if [ "$root" != . ]; then
  prefix=$root/
  sed "s#^#$prefix#" "$root/$files" > "$out/files.f"
  files=$out/files.f
fi

cases="
full_rate:+seed=2 +stripe=1 +rows=8
west_edge:+seed=3 +stripe=0 +rows=6 +swath=3
east_edge:+seed=4 +stripe=3 +rows=6 +swath=2
input_gaps:+seed=5 +stripe=2 +rows=6 +gap=30
packer_stalls:+seed=6 +stripe=1 +rows=6 +stall=40
pending_set:+seed=7 +stripe=1 +rows=8 +hold=3000
single_rows:+seed=8 +stripe=0 +rows=5 +swath=1
mixed:+seed=9 +stripe=3 +rows=6 +gap=10 +stall=20 +hold=1500
input_pauses:+seed=10 +stripe=1 +rows=4 +pause=3000
window_wait:+seed=12 +stripe=1 +rows=3 +wait_row=1 +wait_hold=2875 +wait_pause=1
"
if [ $# -gt 3 ]; then
  shift 3
  for extra in "$@"; do
    cases="$cases$extra
"
  done
fi

passed=0
failed=0

check() {
  name=$1
  log=$2
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|ProcAssertFail\|Assertion failed\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep FIGURE "$log" | sed 's/FIGURE //' | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (see $log)"
  fi
}

run_cases() {
  tool=$1
  echo "$cases" | while IFS=: read -r name args; do
    [ -n "$name" ] || continue
    seed=$(echo "$args" | sed 's/.*+seed=\([0-9]*\).*/\1/')
    log=$out/${tool}_$name.log
    if [ "$tool" = poppy ]; then
      # shellcheck disable=SC2086
      poppy sim -f $files --top tb_stripe --seed "$seed" $args > "$log" 2>&1
    else
      # shellcheck disable=SC2086
      "$out/verilator/tb_stripe" $args > "$log" 2>&1
    fi
    echo "$name $log"
  done
}

if [ "$mode" = lanes ] || [ "$mode" = both ]; then
  for lanes in 1 3; do
    sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" "${prefix}rtl/drv_pkg.sv" > "$out/drv_pkg_lanes$lanes.sv"
    sed "s#^${prefix}rtl/drv_pkg.sv#$out/drv_pkg_lanes$lanes.sv#" $files > "$out/files_lanes$lanes.f"
    log=$out/poppy_lanes$lanes.log
    poppy sim -f "$out/files_lanes$lanes.f" --top tb_stripe --seed 11 +seed=11 +stripe=0 +rows=4 +swath=2 +stall=20 > "$log" 2>&1
    check "poppy:lanes$lanes" "$log"
  done
fi

if [ "$mode" != verilator ] && [ "$mode" != lanes ]; then
  for entry in $(run_cases poppy | tr ' ' '|'); do
    check "poppy:${entry%%|*}" "${entry#*|}"
  done
fi

if [ "$mode" = verilator ] || [ "$mode" = both ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_stripe \
    -f $files -Mdir "$out/verilator" -o tb_stripe > "$out/verilator_build.log" 2>&1 || {
    echo "FAIL  verilator build (see $out/verilator_build.log)"
    exit 1
  }
  for entry in $(run_cases verilator | tr ' ' '|'); do
    check "verilator:${entry%%|*}" "${entry#*|}"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
