#!/bin/bash
# Usage: tools/equivalence_release.sh OUT_DIR
# The environment gives DESIGN_TOP, OLD_ROOT and OLD_RTL (release 1.1), NEW_ROOT and NEW_RTL
# (release 2.0), each list relative to its root, MACRO_LIBS, PLATFORM_DIR, CLOCKS, HOLD_LOW (inputs
# held at 0), SPARE (registers that 2.0 alone has and nothing reads) and THREADS.
set -euo pipefail
out=$1
tools=$(dirname "$(realpath "$0")")
lib_dir=$PLATFORM_DIR/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=($MACRO_LIBS)
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level down.
rm -rf "$out"
mkdir -p "$out/inputs"
out=$(realpath "$out")

# REFERENCES AND GATE TEXTS
# The checker takes word-level cells in the golden alone, so each release is also written as
# generic gates, which the release proof compares register by register.
texts() {
  local release=$1 root=$2 files=$3
  (cd "$root" && gatesyn ref --top "$DESIGN_TOP" "${lib_flags[@]}" --threads "$THREADS" \
    --findings "$out/inputs/$release.found" -o "$out/inputs/$release.v" $files) > "$out/$release.log" 2>&1
  (cd "$root" && RTL_FILES="$files" GATES_OUT="$out/inputs/$release.gates.v" \
    gatesyn "$tools/release_gates.tcl") > "$out/${release}_gates.log" 2>&1
}
texts release_1_1 "$OLD_ROOT" "$OLD_RTL"
texts release_2_0 "$NEW_ROOT" "$NEW_RTL"

# Modules of the unit, for the check that every changed file lies in a proved unit
sed -n 's/^module //p' "$out/inputs/release_2_0.found" > "$out/modules.txt"

join() { local IFS=,; echo "$*"; }
spare=()
for name in $SPARE; do
  spare+=(--spare "$name")
done

# PROOFS
prove() {
  local name=$1 golden=$2 candidate=$3 status=0
  shift 3
  cat > "$out/$name.yaml" <<JOB
input_paths:
  - ['inputs/$golden', 'inputs/release_1_1.v.boxes']
  - ['inputs/$candidate', 'inputs/release_1_1.v.boxes']
verilog_design1_top: $DESIGN_TOP
verilog_design2_top: $DESIGN_TOP
liberty_files: [$(join "${libs[@]}")]
clock: [$(join $CLOCKS)]
budget_wall_s: 1800
threads: $THREADS
report_json: $name.json
log_file: $name.log
JOB
  printf '%s\n' "$@" >> "$out/$name.yaml"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$out/$name.yaml"
  fi
  (cd "$out" && eqcheck --config "$name.yaml" > "$name.txt" 2>&1) || status=$?
  grep 'Verdict' "$out/$name.txt" || tail -5 "$out/$name.txt"
  python3 "$tools/release_report.py" "$out/$name.json" --proof "$DESIGN_TOP $name" --exit $status \
    --candidate "$out/inputs/$candidate" "${spare[@]}" | tee -a "$out/summary.txt"
}

# Each gate text against its own reference, with every input free. An x of the RTL (a read past
# the end of an array) may take any value in the gates only where the reference reports one.
for release in release_1_1 release_2_0; do
  golden_x=free
  if grep -q '^x ' "$out/inputs/$release.found"; then
    golden_x=dont_care
  fi
  prove "reference_${release#release_}" "$release.v" "$release.gates.v" "mode: replace" "golden_x: $golden_x" \
    "coarse_cells: true" "fine_cells: both"
done

# Release 2.0 against 1.1 with the test inputs held low, every register paired by name
constants=()
for port in $HOLD_LOW; do
  constants+=("$port: 0")
done
prove release release_1_1.gates.v release_2_0.gates.v "registers: paired" "mode: strict" "golden_x: free" \
  "fine_cells: both" "constants: {$(join "${constants[@]}")}"
