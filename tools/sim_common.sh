# Shared parts of the simulation checks, sourced by tools/run_*.sh

# Cell and RAM models, listed in OUT/models/cells.f and OUT/models/ram.f
cell_models() {
  local out=$1/models
  local kit=$FLOW_HOME/platforms/asap7/verilog
  mkdir -p "$out"

  # The kit models only the RVT cells. LVT and SLVT share their function, so
  # they get copies renamed by suffix. The RVT files are read in place.
  local models=() file flavor copy
  for file in "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v "$kit/stdcell/empty.v"; do
    models+=("$file")
    for flavor in L SL; do
      copy=$out/${flavor}VT_$(basename "$file")
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$file" > "$copy"
      models+=("$copy")
    done
  done
  printf '%s\n' "${models[@]}" > "$out/cells.f"

  # The kit's RAM model ORs each write into the old word: take a corrected copy.
  sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
    "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"
  grep -q '<= wd_in;' "$out/fakeram_256x64.v"
  echo "$out/fakeram_256x64.v" > "$out/ram.f"
}

# One result line from the bench's last "KEY PASS: ..." or "KEY FAIL: ..." line.
# The RAMs warn of unknown addresses while the design is unknown: those
# warnings stay in the log.
sim_verdict() {
  local name=$1 log=$2 status=$3 key=$4
  local line
  line=$(grep -o -E "$key (PASS|FAIL): .*" "$log" | tail -1 || true)
  if [[ $status -eq 0 && "$line" == "$key PASS: "* ]]; then
    echo "$name: PASS, ${line#"$key PASS: "}"
    return 0
  fi
  echo "$name: FAIL (exit $status), ${line#"$key FAIL: "}"
  grep -v '^warning: ce_in' "$log" | tail -12 >&2
  return 1
}
