#!/bin/bash
# tools/equiv.sh WORK NETLIST STAGES RTL_FILES..
# Proves a layout netlist equal to the RTL in functional mode, with scan_mode, scan_en and scan_clk held at 0
# as the mode's constraints hold them. scan_out leaves both sides, since the RTL ties it low and the netlist
# carries the chains there. The leaf clock gates that synthesis inferred are read as the register enables
# they replace. eqcheck takes them so only with the test clock multiplexers held, and reports no relation
# between the registers otherwise.
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
top=${DESIGN_NAME:-penistone_ftx}
threads=${EQUIV_THREADS:-8}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_128x64; do
  libs+=("$lib_dir/$macro.lib")
done

# eqcheck refuses paths through links and inputs in its own folder: inputs go one folder below
rm -rf "$work"
mkdir -p "$work/in"
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@"

python3 - "$netlist" "$work/in/netlist.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not head:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [port.strip() for port in head.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equiv: {source} has no port scan_out")
ports.remove("scan_out")
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+\[23:0\]\s+scan_out\s*;", "wire [23:0] scan_out;", text)
if count != 1:
    sys.exit(f"equiv: the declaration of scan_out in {source} is not as expected")
open(target, "w").write(text)
EOF

cp -r "$(realpath "$stages")" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_pp', 'clk_reg']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0, scan_clk: 0}"
  echo "clock_gates: as_enables"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 2400"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
