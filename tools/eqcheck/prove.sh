#!/bin/bash
# Usage: tools/eqcheck/prove.sh LEVEL NETLIST [scan]
# Proves NETLIST (noc_tile or noc_row) against the RTL. With "scan" the
# netlist has stitched chains: scan_en is held at 0 and scan_out is taken off
# both sides. Only a proof (exit 0) passes.
set -euo pipefail
level=$1
netlist=$2
scan=${3:-}
root=$(pwd)

# The checker refuses paths through links and inputs in its own folder.
# EQCHECK_BUILD names another build folder for the work.
work=$(readlink -f "${EQCHECK_BUILD:-build/$level}")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $(tclsh <<< 'source flow/kit.tcl; puts $kit_libs(SS)'); do
  libs+=(--lib "$lib")
done

# REFERENCE
ref_words=(--top "$level" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
clocks="['noc_clk']"
extra=""
if [ "$level" = noc_row ]; then
  ref_words+=(--blackbox noc_tile)
  clocks="['noc_clk', 'hclk']"
  extra="control_rule: off"
fi
if [ "$scan" = scan ]; then
  ref_words+=(--remove-port scan_out)
fi
gatesyn ref "${libs[@]}" "${ref_words[@]}" rtl/*.v > "$work/ref.log" 2>&1

# CANDIDATE
# A copy of the netlist; with stitched chains its scan_out becomes a wire.
python3 - "$netlist" "$work/in/net.v" "$scan" <<'PY'
import re, sys
source, target, scan = sys.argv[1:4]
text = open(source).read()
if scan == "scan":
    header_end = text.index(";")
    header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
    body = re.sub(r"\boutput(\s*\[\d+:\d+\]\s*)scan_out\s*;", r"wire\1scan_out;", text[header_end:], count=1)
    text = header + body
open(target, "w").write(text)
PY

# Synthesis leaves its stages beside the netlists of its build folder.
cp -r "$(dirname "$netlist")/stages" "$work/in/stages"
liberty=$(printf "'%s', " $(tclsh <<< 'source flow/kit.tcl; puts $kit_libs(SS)'))
constants=""
if [ "$scan" = scan ]; then
  constants="constants: {scan_en: 0}"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
hints: ['in/stages']
budget_wall_s: 3600
threads: 4
report_json: report.json
log_file: eqcheck.log
$constants
$extra
JOB

cd "$work"
eqcheck --config job.yaml
