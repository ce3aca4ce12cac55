#!/bin/bash
# tools/equiv.sh WORK NETLIST STAGES RTL_FILES..
# Proves a layout netlist equal to the RTL in functional mode, with scan_mode, scan_en and scan_clk held at 0
# as the mode's constraints hold them. scan_out leaves both sides, since the RTL ties it low and the netlist
# carries the chains there.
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

# eqcheck finds no relation between the registers of the RTL and a netlist with inferred leaf gates, and the
# synthesis stages that guide it hold no such gates. The gated flip-flops therefore move to their root clock
# with a hold multiplexer in a copy, which one job pairs with the netlist and the other proves against the RTL.
python3 - "$work/in/netlist.v" "$work/in/enables.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"\bmodule\s+" + re.escape(top) + r"\b[^;]*;", text, re.S)
if not head:
    sys.exit(f"equiv: no module {top} in {source}")
end = text.index("endmodule", head.end())
body = text[head.end():end]

statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)")
alias = re.compile(r"\bassign\s+(\\\S+|[\w$\[\]:]+)\s*=\s*(\\\S+|[\w$\[\]:]+)\s*;")
buffer_cell = re.compile(r"(BUFx|HB\d)\w*_ASAP7")
declarations = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
instances = []
for match in statement.finditer(body):
    cell, name, connections = match.groups()
    if cell not in declarations:
        instances.append((cell, name, dict(pin.findall(connections)), match.start(), match.end()))

def inferred(cell, name):
    return cell.startswith("ICG") and name.lstrip("\\").startswith("clockgate$")

def escaped(net):
    return net + " " if net.startswith("\\") else net

gates = {}
drivers = {target_net: source_net for target_net, source_net in alias.findall(body)}
for cell, name, pins, _, _ in instances:
    if inferred(cell, name):
        gates[pins["GCLK"]] = pins
    elif buffer_cell.match(cell):
        drivers[pins["Y"]] = pins["A"]

# nets that carry a gated clock, through buffers and plain assigns
gated = set(gates)
grown = True
while grown:
    grown = False
    for target_net, source_net in drivers.items():
        if source_net in gated and target_net not in gated:
            gated.add(target_net)
            grown = True

def root_and_enable(net):
    terms = []
    while True:
        while net in drivers:
            net = drivers[net]
        if net not in gates:
            return net, terms
        terms.append(f"({escaped(gates[net]['ENA'])} | {escaped(gates[net]['SE'])})")
        net = gates[net]["CLK"]

pieces = []
declared = []
holds = []
last = 0
moved = 0
for cell, name, pins, start, stop in instances:
    if inferred(cell, name):
        pieces.append(body[last:start])
        last = stop
        continue
    if buffer_cell.match(cell):
        continue
    clock = pins.get("CLK")
    if clock not in gated:
        for pin_name, net in pins.items():
            if net in gated:
                sys.exit(f"equiv: pin {pin_name} of {name} reads an inferred clock gate and is no flip-flop")
        continue
    if "D" not in pins or not ({"Q", "QN"} & set(pins)):
        sys.exit(f"equiv: {cell} {name} behind an inferred clock gate has no D, Q or QN")
    root, terms = root_and_enable(clock)
    moved += 1
    data = f"enable_data_{moved}"
    output = "QN" if "QN" in pins else "Q"
    state = pins[output] or f"enable_state_{moved}"
    declared.append(f"  wire {data};\n")
    if not pins[output]:
        declared.append(f"  wire {state};\n")
    hold = f"~{escaped(state)}" if output == "QN" else escaped(state)
    holds.append(f"  assign {data} = ({' & '.join(terms)}) ? {escaped(pins['D'])} : {hold};\n")
    pins = dict(pins, CLK=root, D=data, **{output: state})
    connections = ",\n    ".join(f".{key}({escaped(net)})" for key, net in pins.items())
    pieces.append(body[last:start])
    pieces.append(f"{cell} {name} (\n    {connections});")
    last = stop
pieces.append(body[last:])

open(target, "w").write(text[:head.end()] + "\n" + "".join(declared) + "".join(pieces) + "".join(holds)
                        + text[end:])
print(f"equiv: {moved} flip-flops behind {len(gates)} inferred clock gates take enables")
EOF

cp -r "$(realpath "$stages")" "$work/in/stages"

# job NAME GOLDEN CANDIDATE KEYS..
job() {
  local name=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - ['$golden', 'in/reference.v.boxes']"
    echo "  - ['$candidate', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "clock: ['clk_core', 'clk_pp', 'clk_reg']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0, scan_clk: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
    printf '%s\n' "$@"
    echo "threads: $threads"
    echo "budget_wall_s: 600"
    echo "report_json: $name.json"
    echo "log_file: $name.log"
  } > "$work/$name.yaml"
}

job gates in/enables.v in/netlist.v "registers: paired" "clock_gates: as_enables"
job rtl in/reference.v in/enables.v "mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['in/stages']"

cd "$work"
eqcheck --config gates.yaml
eqcheck --config rtl.yaml
