#!/usr/bin/env bash
# Equivalence of one unit's new RTL with its previous release, by eqcheck against gatesyn's reference
set -euo pipefail

: "${UNIT:?}" "${OLD_RTL:?}" "${NEW_RTL:?}" "${WORK:?}" "${LIBS:?}" "${LEFS:?}" "${DONT_USE:?}"
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
# core clock at 937.5 MHz, in the library's ps
PERIOD=${PERIOD:-1067}
THREADS=${THREADS:-4}
tools=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one folder below.
rm -rf "$WORK/in" "$WORK/synth" "$WORK/job.yaml" "$WORK/report.json" "$WORK/eqcheck.log"
mkdir -p "$WORK/in" "$WORK/synth"
work=$(realpath "$WORK")

# reference from the previous release
libs=()
for lib in $LIBS; do
  libs+=(--lib "$lib")
done
$GATESYN ref --top "$UNIT" "${libs[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $OLD_RTL

# the new RTL through the flow's synthesis script, with its stages as hints
printf 'create_clock -name clk -period %s [get_ports clk]\n' "$PERIOD" > "$work/synth/unit.sdc"
DESIGN_NAME=$UNIT SYNTH_RESULTS=$work/synth SYNTH_REPORTS=$work/synth \
  SYNTH_STAGES=$work/in/stages SYNTH_THREADS=$THREADS SYNTH_EFFORT= \
  SYNTH_LIBS="$LIBS" SYNTH_MACRO_LIBS="" SYNTH_LEFS="$LEFS" SYNTH_DONT_USE="$DONT_USE" \
  SYNTH_BLACKBOXES="" SYNTH_RTL="$NEW_RTL" SYNTH_SDC=$work/synth/unit.sdc SYNTH_SDC_DIR=$work/synth \
  $GATESYN "$tools/synth.tcl" > "$work/synth/synth.log" 2>&1 || {
    tail -20 "$work/synth/synth.log"
    exit 1
  }
cp "$work/synth/1_2_yosys.v" "$work/in/net.v"

# An input that only the new unit has (scan_en) goes into the reference as an
# unread port, so that both sides have the same ports and the job holds it.
python3 - "$UNIT" "$work/in/ref.v" "$work/in/net.v" <<'PYTHON'
import re
import sys

def ports(text):
    head = re.search(r"^module\s+" + re.escape(sys.argv[1]) + r"\s*\(([^;]*)\)\s*;", text, re.M)
    names = [name.strip() for name in head.group(1).split(",")]
    return head, names

reference = open(sys.argv[2]).read()
netlist = open(sys.argv[3]).read()
head, reference_ports = ports(reference)
added = []
for name in ports(netlist)[1]:
    if name in reference_ports:
        continue
    declaration = re.search(r"^\s*(input|output)\s*(\[[^]]*\])?\s*" + re.escape(name) + r"\s*;", netlist, re.M)
    if declaration is None or declaration.group(1) != "input":
        sys.exit(f"port {name} of the new unit is no input of the reference")
    width = declaration.group(2) or ""
    added.append(f"  input {width} {name};\n  wire {width} {name};\n")
    reference_ports.append(name)
    print(f"reference: unread input {name} added")
text = (reference[:head.start(1)] + ", ".join(reference_ports) + reference[head.end(1):head.end()]
        + "\n" + "".join(added) + reference[head.end():].lstrip("\n"))
open(sys.argv[2], "w").write(text)
PYTHON

# An x in the reference may take any value only where the findings show the
# RTL leaves it open.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# Registers are compared free, because the new clock gates are latches with
# no partner in the reference. The library's gate is read as its cell.
cd "$work"
lib_list=$(printf "'%s', " $LIBS)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$UNIT'
verilog_design2_top: '$UNIT'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

$EQCHECK --config job.yaml
