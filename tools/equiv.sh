#!/usr/bin/env bash
# Equivalence of a netlist to the RTL: bash tools/equiv.sh TOP NETLIST FOLDER
# Settings come from the environment: EQUIV_FILES, EQUIV_LIBS, EQUIV_BOXES,
# EQUIV_CLOCKS, EQUIV_CONSTANTS and EQUIV_RESETS (name=value), EQUIV_RESET_CYCLES,
# EQUIV_REMOVE, EQUIV_STAGES.
set -euo pipefail

top=$1
netlist=$2
folder=$3
SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# reference: the RTL as one flat module, without the ports that scan adds later
ref_options=()
libraries=()
for lib in ${EQUIV_LIBS:-}; do
  libraries+=("$(realpath "$lib")")
  ref_options+=(--lib "$(realpath "$lib")")
done
for box in ${EQUIV_BOXES:-}; do
  ref_options+=(--blackbox "$box")
done
for port in ${EQUIV_REMOVE:-}; do
  ref_options+=(--remove-port "$port")
done
"$SYNTH" ref --top "$top" "${ref_options[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" ${EQUIV_FILES}

# candidate: a copy of the netlist whose removed ports are inner wires
python3 tools/netlist_ports.py "$netlist" "$work/in/net.v" ${EQUIV_REMOVE:-}

# Where the reference holds an x (undriven nets, reads past an end), any value of
# the netlist may stand for it there.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence of $top: the reference holds x, golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -n 20
fi

hints=""
if [ -n "${EQUIV_STAGES:-}" ] && [ -d "$EQUIV_STAGES" ]; then
  cp -r "$EQUIV_STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

quoted() {
  local out="" item
  for item in "$@"; do out+="${out:+, }'$item'"; done
  printf '%s' "$out"
}
pairs() {
  local out="" pair
  for pair in "$@"; do out+="${out:+, }${pair%%=*}: ${pair#*=}"; done
  printf '%s' "$out"
}

# Several clocks: control_rule is off, so glitches and crossings are left to the
# sign-off crossing check.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "${libraries[@]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quoted ${EQUIV_CLOCKS:-clk})]
control_rule: off
constants: {$(pairs ${EQUIV_CONSTANTS:-})}
reset: {$(pairs ${EQUIV_RESETS:-})}
reset_cycles: ${EQUIV_RESET_CYCLES:-4}
unset_registers: chosen_after_reset
$hints
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
set +e
"$EQUIV" --config job.yaml
status=$?
set -e
echo "equivalence of $top: exit $status (0 equivalent, 1 not, 2 no answer)"
exit $status
