#!/usr/bin/env bash
# Shift round trip of every patch row, measured on the RTL in the workload case of the testbench.
# usage: tools/run_round_trip.sh OUT [LIMIT] [DESIGN_JSON]
set -euo pipefail

out=$1
limit=${2:-40}
design=${3:-design.json}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source tools/sim_common.sh
mkdir -p "$out"
cell_models "$out"

plusargs=$(python3 -c "import json; print(next(p for p in json.load(open('$design'))['bench']['plusargs'] if p.split()[0] == '+test=workload'))")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")

set +e
poppy sim $(python3 scripts/design_files.py "$design") $bench tb/cells/*.v -f "$out/models/ram.f" \
  tb/round_trip_monitor.sv tb/round_trip_tb.sv --top round_trip_tb -G LIMIT="$limit" \
  --threads 4 --timescale 1ns/1ps --seed 1 $plusargs +period_ns="$period" > "$out/sim.log" 2>&1
status=$?
set -e

# the bench's own verdict counts too
if ! grep -q -E '^BENCH PASS' "$out/sim.log" && [[ $status -eq 0 ]]; then
  status=1
fi
sim_verdict "round trip" "$out/sim.log" $status "ROUND TRIP"
