#!/usr/bin/env bash
# The top bench's window run on a copy that counts the cycles in which stripe 1's
# resampler meets the read conflict. Fails when the bench fails or the state is never met.
# usage: tools/run_window_probe.sh OUT BENCH_FILE CASES [DESIGN_JSON]
set -euo pipefail

out=$1
bench=$2
cases=$3
design=${4:-design.json}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source tools/sim_common.sh
mkdir -p "$out"
cell_models "$out"

period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

set +e
poppy sim $(python3 scripts/design_files.py "$design") "$bench" tb/cells/*.v -f "$out/models/ram.f" \
  --top drv_tb --threads 4 --timescale 1ns/1ps --seed 1 +test=window +cases="$cases" +period_ns="$period" \
  > "$out/sim.log" 2>&1
status=$?
set -e

waits=$(grep -o -E '^FIGURE window_waits [0-9]+' "$out/sim.log" | awk '{print $3}' | tail -1 || true)
if [[ $status -eq 0 && -n "$waits" && "$waits" -gt 0 ]] && grep -q -E '^BENCH PASS' "$out/sim.log"; then
  echo "window probe: PASS, $waits cycles in the read-conflict state"
  exit 0
fi
echo "window probe: FAIL (exit $status), window_waits ${waits:-missing}"
grep -v '^warning: ce_in' "$out/sim.log" | tail -12 >&2
exit 1
