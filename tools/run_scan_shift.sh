#!/usr/bin/env bash
# Scan shift simulation of a layout netlist through every traced chain.
# usage: tools/run_scan_shift.sh LEVEL OUT NETLIST... (the top's netlist first, then the partition's)
set -euo pipefail

level=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source tools/sim_common.sh
mkdir -p "$out"

case "$level" in
  drv_stripe) wrapper=tb/scan_shift_stripe.sv ;;
  drv_top) wrapper=tb/scan_shift_top.sv ;;
  *) echo "scan shift $level: FAIL, unknown level"; exit 2 ;;
esac

if ! python3 scripts/scan_chains.py "$level" "$@" --table "$out/chains.txt" > "$out/chains.log" 2>&1; then
  echo "scan shift $level: $(tail -1 "$out/chains.log")"
  exit 1
fi
chains=$(wc -l < "$out/chains.txt")
cell_models "$out"

set +e
poppy sim -f "$out/models/cells.f" -f "$out/models/ram.f" "$@" "$wrapper" tb/scan_shift_tb.sv --top scan_shift_tb \
  -G CHAINS="$chains" +chains="$out/chains.txt" -nospecify --threads 4 --timescale 1ns/1ps --seed 1 \
  > "$out/sim.log" 2>&1
status=$?
set -e
sim_verdict "scan shift $level" "$out/sim.log" $status "SCAN SHIFT"
