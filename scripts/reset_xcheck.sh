#!/usr/bin/env bash
# Four-state simulation of the top from X: every control output must be known once the resets have acted.
# Options: --design FILE (another design.json), --define NAME (a bench define), --out DIR.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

design=design.json
out=build/reset_xcheck
defines=()

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --define) defines+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

# simulator hook
hooks=${SIM_HOOKS:-tools/sim_hooks.sh}
[ -f "$hooks" ] || fail "no simulator hook file $hooks"
# shellcheck source=/dev/null
source "$hooks"
declare -F sim_four_state > /dev/null || fail "$hooks defines no sim_four_state"

mkdir -p "$out" || fail "cannot make $out"
sources=$out/sources.txt
cells=$out/cells.txt
log=$out/sim.log
rm -f "$sources" "$cells" "$log"

# sources from the design description, macro models and the bench
python3 - "$design" "$sources" <<'EOF' || fail "cannot build the file list from $design"
import json
import os
import sys

design = json.load(open(sys.argv[1]))
files = list(design["files"])
for macro in design.get("macros") or []:
    models = [f"macros/{macro}{suffix}" for suffix in (".sv", ".v") if os.path.isfile(f"macros/{macro}{suffix}")]
    if not models:
        sys.exit(f"no model for macro {macro}")
    files.append(models[0])
files.append("tests/reset_xcheck_tb.sv")
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
with open(sys.argv[2], "w") as listing:
    listing.write("\n".join(files) + "\n")
EOF

# standard cell models of the kit, for the clock gates
platform=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["platform"])' "$design") \
  || fail "no platform in $design"
cell_dir=${CELL_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/$platform/verilog/stdcell}
ls "$cell_dir"/*.v > "$cells" 2> /dev/null || fail "no cell models in $cell_dir"

# four-state run
timeout 900 bash -c "$(declare -f sim_four_state); sim_four_state reset_xcheck_tb \"\$@\"" \
  sim "$sources" "$cells" "$log" "${defines[@]}"
status=$?

grep -E '^(unknown|status read):' "$log" | head -20
verdict=$(grep -E '^RESET XCHECK (PASS|FAIL)' "$log" | tail -n 1)
if [ $status -eq 124 ]; then
  fail "simulation timed out (log $log)"
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$log"
  fail "simulator exit $status (log $log)"
fi
case $verdict in
  "RESET XCHECK PASS"*) echo "$verdict" ;;
  "RESET XCHECK FAIL"*) echo "$verdict"; exit 1 ;;
  *) fail "no verdict in $log" ;;
esac
