#!/usr/bin/env bash
# Idle standard-cell power over full-load standard-cell power, from the testbench's idle run on a netlist.
# Usage: idle_power.sh NETLIST LAYOUT --ss-spef FILE --tt-spef FILE [--out DIR]
# PNR in the environment is the command line of the place-and-route tool that runs scripts/idle_power.tcl.
# The limit is judged at SS (0.63 V, 100 C), the corner of the targets, and the TT ratio is reported beside it.
#
# The activity is made in three runs of the testbench's test "idle" on NETLIST, with the kit's cell models and
# the macro models, at the first clock's period of design.json. The first run must pass, and its FIGURE lines
# busy_start_ns, busy_end_ns (loaded window) and idle_start_ns, idle_end_ns (input and descriptor bus idle,
# links up) bound the windows. The second and third runs repeat it exactly and write the SAIF of the netlist's
# nets over one window each, ending there. scripts/saif_pins.py then puts each net's activity on the cell pins,
# which is what the timer's SAIF reader annotates. The activity does not depend on the corner, so both corners
# time the same two windows. Macros are left out of every figure.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

limit_pct=18

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: idle_power.sh NETLIST LAYOUT --ss-spef FILE --tt-spef FILE [--out DIR]"
netlist=$1
layout=$2
shift 2
declare -A spef
out=build/idle_power
while [ $# -gt 0 ]; do
  case $1 in
    --ss-spef) spef[SS]=$2; shift 2 ;;
    --tt-spef) spef[TT]=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$layout" ] || fail "no layout $layout"
for corner in SS TT; do
  [ -n "${spef[$corner]:-}" ] || fail "no $corner SPEF given"
  [ -f "${spef[$corner]}" ] || fail "no $corner SPEF ${spef[$corner]}"
done
[ -n "${PNR:-}" ] || fail "PNR names no place-and-route command"

hooks=${SIM_HOOKS:-tools/sim_hooks.sh}
[ -f "$hooks" ] || fail "no simulator hook file $hooks"
# shellcheck source=/dev/null
source "$hooks"
declare -F sim_activity > /dev/null || fail "$hooks defines no sim_activity"

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.saif "$out"/power_*

# sources: netlist, macro models and the bench of design.json
python3 - "$netlist" "$out" <<'EOF' || fail "cannot build the file lists from design.json"
import json
import os
import sys

netlist, out = sys.argv[1:]
design = json.load(open("design.json"))
files = [netlist]
for macro in design.get("macros") or []:
    models = [f"macros/{macro}{suffix}" for suffix in (".sv", ".v") if os.path.isfile(f"macros/{macro}{suffix}")]
    if not models:
        sys.exit(f"no model for macro {macro}")
    files.append(models[0])
files += design["bench"]["files"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
with open(f"{out}/sources.txt", "w") as listing:
    listing.write("\n".join(files) + "\n")
with open(f"{out}/includes.txt", "w") as listing:
    listing.write("\n".join(design["bench"].get("inc") or []) + "\n")
with open(f"{out}/top.txt", "w") as listing:
    listing.write(f"{design['bench']['top']} {design['clocks'][0]['period_ns']}\n")
EOF
read -r top period < "$out/top.txt"
python3 scripts/cell_models.py "$out/cells" "$out/cells.txt" || fail "no cell models"

run() {
  timeout 3600 bash -c "$(declare -f sim_activity); sim_activity \"\$@\"" sim "$top" "$out/sources.txt" \
    "$out/cells.txt" "$out/includes.txt" "$@" +test=idle +period_ns="$period"
}

# whole run: verdict and windows
run "$out/idle_run.log" "" "" "" ""
status=$?
[ $status -ne 124 ] || fail "the idle run timed out (log $out/idle_run.log)"
[ $status -eq 0 ] || fail "simulator exit $status (log $out/idle_run.log)"
grep -q 'BENCH FAIL' "$out/idle_run.log" && { grep -m 5 'BENCH FAIL' "$out/idle_run.log"; fail "the idle run fails on $netlist"; }
[ "$(grep -v '^\s*$' "$out/idle_run.log" | tail -n 1)" = "BENCH PASS" ] || fail "the idle run ends without BENCH PASS"
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/idle_run.log" | tail -n 1
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$busy_start" "$busy_end" "$idle_start" "$idle_end"; do
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "the idle run lacks a FIGURE of busy_start_ns, busy_end_ns, idle_start_ns, idle_end_ns"
done
echo "windows: full load $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"

# one run a window, side by side
scope=$top.dut
run "$out/busy_run.log" "$out/busy_nets.saif" "$scope" "$busy_start" "$busy_end" &
busy_pid=$!
run "$out/idle_window_run.log" "$out/idle_nets.saif" "$scope" "$idle_start" "$idle_end" &
idle_pid=$!
wait $busy_pid || fail "the full-load window run failed (log $out/busy_run.log)"
wait $idle_pid || fail "the idle window run failed (log $out/idle_window_run.log)"

for window in busy idle; do
  python3 scripts/saif_pins.py "$netlist" "$out/${window}_nets.saif" "$out/${window}.saif" --scope "$scope" \
    || fail "no pin activity for the $window window"
done

# power of each window at each corner, one session each
declare -A power
for corner in SS TT; do
  for window in busy idle; do
    name=${window}_$corner
    LAYOUT=$layout CORNER=$corner SPEF=${spef[$corner]} SAIF=$out/$window.saif WINDOW=$window \
      REPORT=$out/power_$name.txt timeout 1800 $PNR scripts/idle_power.tcl > "$out/power_$name.log" 2>&1
    status=$?
    line=$(grep -E '^WINDOW POWER' "$out/power_$name.log" | tail -n 1)
    echo "$line"
    [ $status -eq 0 ] || fail "power of the $window window at $corner failed, exit $status (log $out/power_$name.log)"
    power[$name]=$(sed -n 's/^WINDOW POWER [a-z]*: standard cells \([0-9.]*\) mW.*/\1/p' <<< "$line")
    [ -n "${power[$name]}" ] || fail "unparsed power line of the $window window at $corner"
  done
done

# where the idle power goes at SS
cat "$out/power_idle_SS.txt.regions" || fail "no breakdown of the idle window at SS"

# TT for reference, then the verdict at SS
ratio() {
  awk -v idle="${power[idle_$1]}" -v busy="${power[busy_$1]}" -v limit="$limit_pct" -v corner="$1" \
    -v judged="$2" 'BEGIN {
    if (busy <= 0) { printf "IDLE POWER FAIL: no full-load power at %s\n", corner; exit 1 }
    ratio = 100.0 * idle / busy
    verdict = ratio <= limit ? "PASS" : "FAIL"
    label = judged ? verdict " at " corner : "at " corner " (reported only)"
    printf "IDLE POWER %s: idle standard-cell power %.3f mW is %.1f%% of full load %.3f mW (limit %d%% at SS)\n",
      label, idle, ratio, busy, limit
    exit judged && verdict == "FAIL" ? 1 : 0
  }'
}
ratio TT 0 || exit 1
ratio SS 1
