#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL, by eqcheck against gatesyn's reference
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one folder below.
root=$(pwd)
mkdir -p "$WORK/in"
work=$(realpath "$WORK")
cd "$work"
rm -rf in/stages
cp -r "$(realpath "$STAGES")" in/stages

# reference, without the scan outputs that the stitched netlist drives
libs=()
for lib in $LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
boxes=()
for box in $BLACKBOXES; do
  boxes+=(--blackbox "$box")
done
(cd "$root" && $GATESYN ref --top "$TOP" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL)

# netlist copy without the scan outputs
python3 - "$NETLIST" in/net.v <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest)
open(sys.argv[2], "w").write(head + ";" + rest)
PYTHON

# An x in the reference may take any value only where the findings show the
# RTL leaves it open.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" in/ref.findings; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " $LIBS $MACRO_LIBS)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

$EQCHECK --config job.yaml
