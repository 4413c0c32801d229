#!/usr/bin/env bash
# Build and run the testbench in Verilator and in Poppy.
# usage: tools/run_bench.sh [verilator|poppy|both] [DESIGN_JSON] [RUN_FILTER]
set -euo pipefail

simulator=${1:-verilator}
design=${2:-design.json}
filter=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench
mkdir -p "$out/models"

# The kit's RAM model ORs each write into the old word: take a corrected copy.
sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/models/fakeram_256x64.v"

# sources and runs from the design file
python3 - "$design" "$out" <<'PY'
import json, sys, pathlib
design, out = json.load(open(sys.argv[1])), pathlib.Path(sys.argv[2])
bench = design["bench"]
files = design["files"] + bench["files"]
files += sorted(str(p) for p in pathlib.Path("tb/cells").glob("*.v"))
files.append(str(out / "models" / "fakeram_256x64.v"))
(out / "files.f").write_text("\n".join(files) + "\n")
(out / "top.txt").write_text(bench["top"] + "\n")
(out / "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")
PY
top=$(cat "$out/top.txt")
period=$(python3 -c "import json,sys; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

# A run passes when its last verdict is BENCH PASS, it exits with 0 and no
# assertion or other error was printed.
verdict() {
  local log=$1 status=$2
  if [[ $status -eq 0 ]] && [[ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" == "BENCH PASS" ]] \
     && ! grep -qE '^(%Error|ERROR)' "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

run_verilator() {
  local folder=$out/verilator
  mkdir -p "$folder"
  local start=$(date +%s.%N)
  verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module "$top" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --Mdir "$folder/obj" -o bench \
    -f "$out/files.f" > "$folder/build.log" 2>&1 || { tail -40 "$folder/build.log"; exit 1; }
  printf 'verilator build: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
  local total=0
  while read -r plusargs; do
    [[ -z "$plusargs" || ( -n "$filter" && "$plusargs" != *"$filter"* ) ]] && continue
    local name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    local log="$folder/run.$name.log"
    local begin=$(date +%s.%N)
    set +e
    # shellcheck disable=SC2086
    "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
    local status=$?
    set -e
    local seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total=$(echo "$total + $seconds" | bc)
    printf '%-44s %-5s %6.1f s  %s\n' "$name" "$(verdict "$log" $status)" \
      "$seconds" "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
  done < "$out/runs.txt"
  printf 'verilator runs: %.1f s in all\n' "$total"
}

run_poppy() {
  local folder=$out/poppy
  mkdir -p "$folder"
  while read -r plusargs; do
    [[ -z "$plusargs" || ( -n "$filter" && "$plusargs" != *"$filter"* ) ]] && continue
    local name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    local log="$folder/run.$name.log"
    local options=(--threads 4 --timescale 1ns/1ps)
    # a random start state where the run asks for one
    if [[ "$plusargs" == *rand+reset+2* ]]; then
      options+=(--two-state=random:7 --two-state-module drv_top --two-state-fast)
    fi
    local begin=$(date +%s.%N)
    set +e
    # shellcheck disable=SC2086
    poppy sim -f "$out/files.f" --top "$top" --seed 1 "${options[@]}" $plusargs +period_ns=$period > "$log" 2>&1
    local status=$?
    set -e
    local seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    printf '%-44s %-5s %6.1f s  %s\n' "$name" "$(verdict "$log" $status)" \
      "$seconds" "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
  done < "$out/runs.txt"
}

case "$simulator" in
  verilator) run_verilator ;;
  poppy) run_poppy ;;
  both) run_verilator; run_poppy ;;
  *) echo "unknown simulator $simulator" >&2; exit 2 ;;
esac
