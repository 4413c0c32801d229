#!/usr/bin/env bash
# Lint the lane and peak fit RTL, then run their unit tests in Poppy and in Verilator.
# usage: tools/run_unit_lane.sh [SEED]
set -euo pipefail

seed=${1:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/unit_lane
mkdir -p "$out"

lane_files=(rtl/drv_pkg.sv rtl/drv_correlator.sv rtl/drv_resampler.sv rtl/drv_median_vote.sv rtl/drv_lane.sv)
fit_files=(rtl/drv_pkg.sv rtl/drv_divider.sv rtl/drv_peak_fit.sv)
status=0

# Verilator -Wall; its notes on package constants that one module leaves unused are not findings.
lint() {
  local top=$1
  shift
  local log=$out/lint.$top.log
  verilator --lint-only -Wall --top-module "$top" "$@" > "$log" 2>&1 || true
  local findings
  findings=$(grep -E '^%(Warning|Error)' "$log" \
    | grep -v -E '^%Warning-UNUSEDPARAM: rtl/drv_pkg.sv|Exiting due to' || true)
  if [[ -n "$findings" ]]; then
    echo "lint $top: FAIL"
    echo "$findings"
    status=1
  else
    echo "lint $top: clean"
  fi
}

summary() {
  grep -E '^(checked|[0-9]+ cases|[0-9]+ divisions|peaks:)' "$1" | tr '\n' ' '
}

run_poppy() {
  local top=$1
  shift
  local log=$out/poppy.$top.log
  if poppy sim "$@" --top "$top" --seed "$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "poppy $top: PASS  $(summary "$log")"
  else
    echo "poppy $top: FAIL (see $log)"
    grep -m 5 -E 'ERROR|FATAL|Error' "$log" || true
    status=1
  fi
}

run_verilator() {
  local top=$1
  shift
  local folder=$out/verilator.$top
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" --Mdir "$folder" -o "$top" "$@" \
      > "$folder.build.log" 2>&1; then
    echo "verilator $top: build FAIL (see $folder.build.log)"
    status=1
    return
  fi
  if "$folder/$top" "+verilator+seed+$seed" > "$folder.run.log" 2>&1 && grep -q '^PASS' "$folder.run.log"; then
    echo "verilator $top: PASS  $(summary "$folder.run.log")"
  else
    echo "verilator $top: FAIL (see $folder.run.log)"
    status=1
  fi
}

lint drv_correlator rtl/drv_pkg.sv rtl/drv_correlator.sv
lint drv_resampler rtl/drv_resampler.sv
lint drv_median_vote rtl/drv_median_vote.sv
lint drv_lane "${lane_files[@]}"
lint drv_divider rtl/drv_divider.sv
lint drv_peak_fit "${fit_files[@]}"

run_poppy tb_lane "${lane_files[@]}" tests/unit/lane/tb_lane.sv
run_poppy tb_peak_fit "${fit_files[@]}" tests/unit/lane/tb_peak_fit.sv
run_poppy tb_divider rtl/drv_divider.sv tests/unit/lane/tb_divider.sv

run_verilator tb_lane "${lane_files[@]}" tests/unit/lane/tb_lane.sv
run_verilator tb_peak_fit "${fit_files[@]}" tests/unit/lane/tb_peak_fit.sv
run_verilator tb_divider rtl/drv_divider.sv tests/unit/lane/tb_divider.sv

exit $status
