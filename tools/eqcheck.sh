#!/bin/bash
# Equivalence of a netlist with the RTL
#
# Arguments: top, synthesis folder, check folder, and the netlist (default: the synthesized one).
# A netlist with stitched scan chains is compared with scan_en at 0 and without its scan outputs.
# REFERENCE_FILES names another file list for the reference (default: the synthesis folder's files.f).

set -euo pipefail
top=$1
synth=$2
check=$3
netlist=${4:-$synth/$top.v}
reference_files=${REFERENCE_FILES:-$synth/files.f}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Gather the cell and SRAM views that synthesis read
libs=()
for flavour in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib" "$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz")
  for group in AO OA SIMPLE; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz")
  done
done
libs+=("$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_64x64.lib")

# Work in the real folder, with the inputs one folder below, since the checker refuses links and inputs beside it
rm -rf "$check"
mkdir -p "$check/in"
work=$(realpath "$check")
remove_ports=()
if [ -n "${4:-}" ]; then
  echo "taking the scan outputs off the netlist and the reference"
  python3 - "$netlist" "$work/in/net.v" <<'STRIP'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\)', ')', text, count=1)
text, declared = re.subn(r'^\s*output \[15:0\] scan_out;\n', ' wire [15:0] scan_out_cut;\n', text, count=1, flags=re.M)
if declared != 1:
    sys.exit("no scan_out port in the netlist")
text = re.sub(r'\bscan_out\[', 'scan_out_cut[', text)
open(sys.argv[2], 'w').write(text)
STRIP
  remove_ports=(--remove-port scan_out)
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$synth/hints" "$work/in/hints"

echo "writing the reference from $reference_files"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/ref.v" "${remove_ports[@]}" --findings "$work/in/findings.txt" -f "$reference_files" > "$work/ref.log" 2>&1
grep -vE '^(wire|module|file|memory|box) ' "$work/in/findings.txt" || true

# Compare with scan off and both clocks free, since the crossings are checked elsewhere.
# Let an x of the RTL take any value, since the reference names x and undriven nets.
liberty_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: dont_care
unset_registers: chosen_after_reset
coarse_cells: true
clock: [core_clk, ring_clk]
constants: {scan_en: 0}
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
control_rule: off
clock_gates: as_enables
hints: ['in/hints']
budget_wall_s: ${EQCHECK_WALL:-1800}
threads: ${EQCHECK_THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

echo "checking $top"
cd "$work"
eqcheck --config job.yaml
