#!/usr/bin/env bash
# Equivalence of a level's netlist after a layout stage against its RTL.
# Usage: tools/equivalence.sh LEVEL STAGE
#
# scan_en is held at 0, and the scan outputs, which the RTL ties low and the
# stitched netlist drives from the chains, are taken off both designs.
set -euo pipefail

level=$1
stage=$2
build=$(realpath build)/$level
work=$build/equivalence
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
threads=${FLOW_THREADS:-4}

case $level in
    cluster_engine) sources=$(ls rtl/common/*.v rtl/engine/*.v) ;;
    *) echo "no equivalence job for $level" >&2; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs
gatesyn ref --top "$level" --lib "$cells" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $sources > "$work/reference.log" 2>&1

# The stage's netlist, with scan_out made an inner wire
python3 - "$build/$stage/$level.v" "$work/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
open(sys.argv[2], "w").write(header + body)
PYTHON

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$cells']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$build/synth/hints']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

cd "$work"
eqcheck --config job.yaml
