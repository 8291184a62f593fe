#!/bin/bash
# Usage: tools/equivalence.sh NETLIST OUT_DIR
# The environment gives DESIGN_TOP, RTL_FILES, MACRO_LIBS, PLATFORM_DIR, CLOCKS, SCAN_OUTPUTS,
# HOLD_LOW (inputs held at 0), STAGES (synthesis stages for hints) and THREADS.
set -euo pipefail
netlist=$1
out=$2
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

# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level down.
rm -rf "$out"
mkdir -p "$out/inputs"
out=$(realpath "$out")

lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
removed=()
for port in $SCAN_OUTPUTS; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN_TOP" "${lib_flags[@]}" "${removed[@]}" --threads "$THREADS" \
  --findings "$out/inputs/findings.txt" -o "$out/inputs/reference.v" $RTL_FILES > "$out/reference.log" 2>&1

# Scan outputs are added by the flow, so they leave the netlist too.
dropped=()
for port in $SCAN_OUTPUTS; do
  dropped+=(--port "$port")
done
python3 scripts/drop_outputs.py "$netlist" "$out/inputs/netlist.v" "${dropped[@]}"
cp -r "$STAGES" "$out/inputs/stages"

# An x in the RTL may take any value in the netlist only where the reference reports one.
golden_x=free
if grep -q '^x ' "$out/inputs/findings.txt"; then
  golden_x=dont_care
fi

join() { local IFS=,; echo "$*"; }
constants=()
for port in $HOLD_LOW; do
  constants+=("$port: 0")
done
cat > "$out/job.yaml" <<JOB
input_paths: [inputs/reference.v, inputs/netlist.v]
verilog_design1_top: $DESIGN_TOP
verilog_design2_top: $DESIGN_TOP
liberty_files: [$(join "${libs[@]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(join $CLOCKS)]
constants: {$(join "${constants[@]}")}
hints: [inputs/stages]
budget_wall_s: 1800
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$out/job.yaml"
fi

cd "$out"
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep 'Verdict' verdict.txt || tail -5 verdict.txt
exit ${status:-0}
