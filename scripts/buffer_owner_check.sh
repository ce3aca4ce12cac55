#!/usr/bin/env bash
# usage: buffer_owner_check.sh OUT [RTL_DIR]
# Builds the bench with tests/buffer_owner_check.sv bound into the cell buffer and runs every bench run of
# design.json. RTL_DIR takes the place of rtl/ in the design's file list, for a patched copy.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

out=$1
rtl_dir=${2:-rtl}

fail() {
  echo "buffer owner check FAILED: $*"
  exit 1
}

rm -rf "$out" && mkdir -p "$out/runs" || fail "cannot make $out"

# sources, include folders and runs from the design description and the macro models of the sign-off setup
python3 - "$rtl_dir" "$out" <<'EOF' || fail "cannot build the file lists"
import json
import os
import sys
import tomllib

rtl_dir, out = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
setup = tomllib.load(open(f"signoff/{design['top']}.toml", "rb"))

models = [model for macro in setup.get("macro", []) for model in macro["model"]]
if not models:
    sys.exit("no macro models in the sign-off setup")
rtl = [os.path.join(rtl_dir, name[len("rtl/"):]) if name.startswith("rtl/") else name for name in design["files"]]
sources = models + rtl + design["bench"]["files"] + ["tests/buffer_owner_check.sv"]
missing = [name for name in sources if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))

period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(period) != 1:
    sys.exit("no clk_core period")

with open(f"{out}/sources.txt", "w") as listing:
    listing.write("\n".join(sources) + "\n")
with open(f"{out}/includes.txt", "w") as listing:
    listing.write("\n".join(design["bench"]["inc"] + [rtl_dir]) + "\n")
with open(f"{out}/runs.txt", "w") as listing:
    listing.write("\n".join(arg.split("=", 1)[1] for arg in design["bench"]["plusargs"]) + "\n")
with open(f"{out}/settings.txt", "w") as listing:
    listing.write(f"{design['bench']['top']} {design['platform']} {period[0]}\n")
EOF

read -r bench_top platform period < "$out/settings.txt"
mapfile -t sources < "$out/sources.txt"
mapfile -t includes < "$out/includes.txt"
mapfile -t runs < "$out/runs.txt"
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"

# the kit's cell models, for the clock gates
cell_dir=${CELL_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/$platform/verilog/stdcell}
cells=()
for model in "$cell_dir"/*.v; do
  [ -f "$model" ] && cells+=(-v "$model")
done
[ ${#cells[@]} -gt 0 ] || fail "no cell models in $cell_dir"

# the check alone on clean and bad sequences
echo "self test, log in $out/self_test.log"
if ! timeout 900 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DOWNER_CHECK_UNBOUND \
    --top-module buffer_owner_check_tb --Mdir "$out/self_test" -o self_test "$rtl_dir/ftx_pkg.sv" \
    tests/buffer_owner_check.sv tests/buffer_owner_check_tb.sv > "$out/self_test_build.log" 2>&1; then
  tail -20 "$out/self_test_build.log"
  fail "self test build failed"
fi
timeout 60 "$out/self_test/self_test" +verilator+error+limit+1000 > "$out/self_test.log" 2>&1
grep -E '^(SELF TEST MISS|OWNER CHECK SELF TEST)' "$out/self_test.log"
grep -q '^OWNER CHECK SELF TEST PASS' "$out/self_test.log" || fail "self test"

# build
echo "build, log in $out/build.log"
if ! timeout 3600 verilator --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --binary -j 4 \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module "$bench_top" --Mdir "$out/obj" -o bench "${includes[@]/#/-I}" "${cells[@]}" "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "build failed"
fi

# runs, four at a time
printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} sh -c \
  "timeout 600 '$out/obj/bench' +verilator+seed+1 +test={} +period_ns=$period > '$out/runs/{}.log' 2>&1; echo \$? > '$out/runs/{}.rc'"

# verdicts
failed=0
for run in "${runs[@]}"; do
  log=$out/runs/$run.log
  rc=$(cat "$out/runs/$run.rc" 2>/dev/null)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
  instances=$(grep -c '^OWNER CHECK .*faults$' "$log" 2>/dev/null)
  problem=
  if [ "$rc" != 0 ]; then
    problem="exit status ${rc:-missing}"
  elif [ "$verdict" != "BENCH PASS" ]; then
    problem="bench verdict '${verdict:-none}'"
  elif grep -q -E '%Error|Assertion failed|owner check:' "$log"; then
    problem="error messages in the log"
  elif [ "$instances" != 1 ]; then
    problem="$instances owner check summaries, one expected"
  elif ! grep -q '^OWNER CHECK .* 0 faults$' "$log"; then
    problem="faults counted"
  fi
  if [ -n "$problem" ]; then
    failed=$((failed + 1))
    echo "run $run: $problem"
    grep -m 5 -E 'owner check:|%Error|Assertion failed|BENCH FAIL' "$log"
  fi
done

# counts over all runs
awk '
  /^OWNER CHECK .*faults$/ {
    reads += $4; writes += $6; allocations += $8; releases += $10; drops += $12; faults += $14; summaries++
  }
  /^OWNER CHECK .*closest first write/ {
    for (i = 4; i < NF; i++) {
      if ($(i + 1) == "allocations" && $(i + 2) == "within") near += $i
      if ($i == "allocation") closest = $(i + 1) + 0
      if ($i == "write") first_write = $(i + 1) + 0
    }
    if (closest >= 0 && (low_alloc == "" || closest < low_alloc)) low_alloc = closest
    if (first_write >= 0 && (low_write == "" || first_write < low_write)) low_write = first_write
  }
  END {
    printf "owner check: %d runs, %d reads, %d writes, %d allocations, %d releases, %d drops, %d faults\n",
      summaries, reads, writes, allocations, releases, drops, faults
    printf "owner check: %d cells allocated again within 4 edges of their last read; edges from the last read to the next allocation %s, to the next owner'"'"'s first write %s (fewest)\n",
      near, low_alloc == "" ? "none" : low_alloc, low_write == "" ? "none" : low_write
  }' "$out"/runs/*.log | tee "$out/summary.txt"

near=$(sed -n 's/^owner check: \([0-9]*\) cells allocated again.*/\1/p' "$out/summary.txt")
reads=$(sed -n 's/^owner check: [0-9]* runs, \([0-9]*\) reads.*/\1/p' "$out/summary.txt")
if [ $failed -ne 0 ]; then
  fail "$failed of ${#runs[@]} runs"
fi
if [ "${reads:-0}" -eq 0 ]; then
  fail "no read was checked"
fi
if [ "${near:-0}" -eq 0 ]; then
  fail "no cell was allocated again within 4 edges of its last read, so the case was not exercised"
fi
echo "buffer owner check passed: ${#runs[@]} runs"
