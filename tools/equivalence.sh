#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# tools/equivalence.sh DESIGN_JSON KIT_FOLDER NETLIST STAGES OUT_FOLDER
set -euo pipefail

design_json=$1
kit=$2
netlist=$3
stages=$4
out=$5

# Read the top and the RTL list from the design JSON
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
mapfile -t rtl < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t macros < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design_json")

# The checker refuses links in its paths and inputs beside its job, so it works in the
# real folder with its inputs one folder below.
mkdir -p "$out/in"
work=$(realpath "$out")
libs=()
for vt in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$kit"/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
for macro in "${macros[@]}"; do
  libs+=("$(awk -v m="$macro" '$1 == m && $2 == "lib" { print $3 }' "$kit/macros.list")")
done
for lib in "${libs[@]}"; do
  cp "$lib" "$work/in/"
done

echo "equivalence: reference of $top without its scan outputs"
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

echo "equivalence: netlist $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'in/%s', " $(for lib in "${libs[@]}"; do basename "$lib"; done))
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

echo "equivalence: proving"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
echo "equivalence: PASS"
