#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist through every chain, with the kit's cell models.
# Usage: scan_shift.sh NETLIST [--chains TABLE] [--out DIR]
# The chain lengths come from TABLE when given (the flow's stitch report, or a table of scan_trace.py), else from
# tracing NETLIST. The trace runs in both cases, and a broken chain or a length that differs fails it.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "no netlist given"
netlist=$1
shift
chains=""
out=build/scan_shift
while [ $# -gt 0 ]; do
  case $1 in
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$chains" ] || [ -f "$chains" ] || fail "no chain table $chains"

hooks=${SIM_HOOKS:-tools/sim_hooks.sh}
[ -f "$hooks" ] || fail "no simulator hook file $hooks"
# shellcheck source=/dev/null
source "$hooks"
declare -F sim_four_state > /dev/null || fail "$hooks defines no sim_four_state"

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/traced.tsv "$out"/table.log "$out"/scan_shift_chains.sv "$out"/sim.log

# chains
python3 scripts/scan_trace.py "$netlist" --out "$out/traced.tsv"
traced=$?
if [ -z "$chains" ]; then
  [ $traced -eq 0 ] || fail "the netlist's chains cannot be traced, so their lengths are unknown"
  chains=$out/traced.tsv
fi

python3 - "$chains" "$out/traced.tsv" "$out/scan_shift_chains.sv" > "$out/table.log" <<'EOF' \
  || { cat "$out/table.log"; fail "cannot read the chain table $chains"; }
import os
import sys


def read(path):
    # rows of scan_trace.py (chain, length, inverted, ...) or of the flow's stitch report (chain, clock, length, ...)
    rows = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[1].isdigit():
            chain, length, inverted = int(words[0]), int(words[1]), int(words[2])
        else:
            chain, length, inverted = int(words[0]), int(words[2]), None
        if chain in rows or length < 1 or inverted not in (0, 1, None):
            sys.exit(f"{path}: bad row: {line.strip()[:80]}")
        rows[chain] = (length, inverted)
    if sorted(rows) != list(range(24)):
        sys.exit(f"{path}: chains {sorted(rows)}, expected 0 to 23")
    return rows


given_path, traced_path, package_path = sys.argv[1:]
given = read(given_path)
traced = read(traced_path) if os.path.isfile(traced_path) else {}
lengths = []
inversions = []
for chain in range(24):
    length, inverted = given[chain]
    if chain in traced and traced[chain][0] != length:
        print(f"chain {chain}: {length} flops in {given_path}, {traced[chain][0]} traced")
    if inverted is None:
        # each ASAP7 scan flop inverts, and the stitch adds buffers only
        inverted = traced[chain][1] if chain in traced else length % 2
    lengths.append(str(length))
    inversions.append(str(inverted))
with open(package_path, "w") as package:
    package.write("// written by scripts/scan_shift.sh from the chain table\n")
    package.write("package scan_shift_chains;\n")
    package.write("  localparam int CHAIN_COUNT = 24;\n")
    package.write(f"  localparam int LENGTH[CHAIN_COUNT] = '{{{', '.join(lengths)}}};\n")
    package.write(f"  localparam bit INVERTED[CHAIN_COUNT] = '{{{', '.join(inversions)}}};\n")
    package.write("endpackage\n")
EOF
cat "$out/table.log"
differing=$(grep -c 'traced$' "$out/table.log")

# sources: chain table, netlist, macro models and the bench; cells: the kit's models
sources=$out/sources.txt
{
  echo "$out/scan_shift_chains.sv"
  echo "$netlist"
  ls macros/*.sv
  echo tests/scan_shift_tb.sv
} > "$sources" || fail "cannot list the sources"
python3 scripts/cell_models.py "$out/cells" "$out/cells.txt" || fail "no cell models"

timeout 1800 bash -c "$(declare -f sim_four_state); sim_four_state scan_shift_tb \"\$@\"" sim "$sources" "$out/cells.txt" "$out/sim.log"
status=$?

grep -E '^SCAN SHIFT FAIL' "$out/sim.log" | head -10
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" | tail -n 1)
[ $status -ne 124 ] || fail "simulation timed out (log $out/sim.log)"
if [ $status -ne 0 ] && [ -z "$verdict" ]; then
  tail -n 20 "$out/sim.log"
  fail "simulator exit $status (log $out/sim.log)"
fi
case $verdict in
  "SCAN SHIFT PASS"*)
    [ $status -eq 0 ] || fail "simulator exit $status after a pass line (log $out/sim.log)"
    [ $traced -eq 0 ] || fail "the simulation passed on the given lengths, but the trace failed"
    [ "$differing" -eq 0 ] || fail "the simulation passed on the given lengths, but $differing chains trace otherwise"
    echo "$verdict" ;;
  "SCAN SHIFT FAIL"*) echo "$verdict"; exit 1 ;;
  *) fail "no verdict in $out/sim.log" ;;
esac
