#!/bin/bash
# ------------------------------------------------------------------------------
# equivalence.sh : eqcheck of a placed netlist against the RTL
# ------------------------------------------------------------------------------
# Usage: equivalence.sh BLOCK NETLIST STAGES WORKDIR RTL...
# EQ_BLACKBOX names modules boxed on both sides, EQ_CLOCKS every clock port.
set -euo pipefail

block=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$4
shift 4
rtl=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for master in $FLOW_MACROS; do
  libs+=("$kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for module in ${EQ_BLACKBOX:-}; do
  box_args+=(--blackbox "$module")
done
clocks=$(printf "'%s', " ${EQ_CLOCKS:-clk_core})

# The checker refuses a path through a link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Scan outputs are tied low in the RTL and carry the chains in the netlist,
# so both sides are compared without them.
gatesyn ref --top "$block" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*scan_out,\n", "", text, flags=re.M)
text = re.sub(r",(\s*)\n(\s*)scan_out\);", r");", text)
text = re.sub(r"^\s*output \[\d+:0\] scan_out;\n", "", text, flags=re.M)
text = re.sub(r"^\s*assign scan_out\[\d+\] = [^;]*;\n", "", text, flags=re.M)

# In a routed netlist port buffers drive the scan outputs; their pins are
# left on wires of their own.
opens = []
def open_wire(match):
    opens.append("scan_out_open_" + match.group(1))
    return "(" + opens[-1] + ")"
text = re.sub(r"\(scan_out\[(\d+)\]\)", open_wire, text)
declared = "".join(" wire %s;\n" % wire for wire in opens)
text = re.sub(r"(\);\n)", r"\1" + declared, text, count=1)
left = [line for line in text.splitlines() if re.search(r"(?<![.\w])scan_out\b", line)]
if left:
    sys.exit("equivalence: scan_out is still in the netlist copy: " + left[0].strip())
open(sys.argv[2], "w").write(text)
PY

# The kit has no flop that sets, so a register that resets to one is stored
# inverted, which the control rule cannot pair. The rule is off, and glitches
# on clocks and resets go unchecked here.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: ${EQ_BUDGET_S:-1200}
threads: ${FLOW_THREADS:-8}
report_json: report.json
log_file: eqcheck.log
YAML
cp -r "$stages" "$work/in/stages"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equivalence: $block FAILED (eqcheck exit $status)"
  exit 1
fi
echo "equivalence: $block equal to its RTL"
