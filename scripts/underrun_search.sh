#!/bin/bash
# usage: underrun_search.sh OUT SEEDS CYCLES RTL_FILE...
set -u

out=$1
seeds=$2
cycles=$3
shift 3

rm -rf "$out" && mkdir -p "$out/runs"

# build
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -O2 --top-module underrun_search_tb \
    --Mdir "$out/obj" -o underrun_search "$@" tests/underrun_search_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "underrun search: build failed"
  exit 1
fi

# seeds, four at a time
seq 1 "$seeds" | xargs -P 4 -I{} sh -c \
  "'$out/obj/underrun_search' +seed={} +cycles=$cycles > '$out/runs/{}.log' 2>&1; echo \$? > '$out/runs/{}.rc'"

# summary
failed=0
missing=0
for seed in $(seq 1 "$seeds"); do
  rc=$(cat "$out/runs/$seed.rc" 2>/dev/null)
  if ! grep -q "^seed $seed pattern" "$out/runs/$seed.log" 2>/dev/null; then
    missing=$((missing + 1))
    echo "seed $seed: no result line"
    grep -m 2 -E "UNDERRUN|Error|fatal" "$out/runs/$seed.log"
  elif [ "$rc" != 0 ]; then
    failed=$((failed + 1))
    echo "seed $seed: failed"
    grep -m 3 -E "UNDERRUN|Assertion|Error|fatal" "$out/runs/$seed.log"
  fi
done

grep -h "^seed .* pattern" "$out"/runs/*.log | awk -v seeds="$seeds" -v cycles="$cycles" '
  {
    for (i = 1; i <= NF; i++) {
      if ($i == "fewest") fewest = $(i + 2) + 0
      if ($i == "most") takes = $(i + 2) + 0
      if ($(i + 1) == "underruns") underruns += $i
    }
    if (n == 0 || fewest < low) low = fewest
    if (takes > high) high = takes
    n++
  }
  END {
    printf "underrun search: %d of %d seeds reported, %d cycles each, %d underruns\n", n, seeds, cycles, underruns
    printf "fewest words in hand at a current grant: %d\n", low
    printf "most headers taken in one cycle with the third read waiting: %d\n", high
  }'

if [ $failed -ne 0 ] || [ $missing -ne 0 ]; then
  echo "underrun search FAILED: $failed seeds failed, $missing gave no result"
  exit 1
fi
echo "underrun search passed"
