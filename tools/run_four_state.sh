#!/usr/bin/env bash
# Four-state reset simulation of drv_top on the RTL or on the layout netlists.
# usage: tools/run_four_state.sh rtl OUT [DESIGN_JSON]
#        tools/run_four_state.sh netlist OUT TOP_NETLIST PARTITION_NETLIST
set -euo pipefail

view=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source tools/sim_common.sh
mkdir -p "$out"
cell_models "$out"

case "$view" in
  rtl)
    sources=($(python3 scripts/design_files.py "${1:-design.json}") tb/cells/*.v -f "$out/models/ram.f")
    options=()
    ;;
  netlist)
    [[ $# -eq 2 ]] || { echo "four state $view: FAIL, give the top's and the partition's netlists"; exit 2; }
    sources=(-f "$out/models/cells.f" -f "$out/models/ram.f" "$@")
    options=(-nospecify)
    ;;
  *) echo "four state $view: FAIL, unknown view"; exit 2 ;;
esac

set +e
poppy sim "${sources[@]}" tb/four_state_tb.sv --top four_state_tb "${options[@]}" \
  --threads 4 --timescale 1ns/1ps --seed 1 > "$out/sim.log" 2>&1
status=$?
set -e
sim_verdict "four state $view" "$out/sim.log" $status "FOUR STATE"
