#!/bin/bash
# Check the Murphi models with rumur. With no arguments both models of this folder are run.
# Exit status is 1 if any model fails, times out or cannot be built.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIMEOUT:-300}
threads=${MODEL_THREADS:-2}

if [ $# -eq 0 ]; then
  set -- "$here/packer_pipeline.m" "$here/messages.m"
fi

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: FAIL, $tool not found"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

status=0
for model in "$@"; do
  name=$(basename "$model" .m)
  log=$out/$name.log
  if [ ! -f "$model" ]; then
    echo "model $name: FAIL, $model not found"
    status=1
    continue
  fi

  if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
       --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "model $name: FAIL, rumur could not translate it (see $out/$name.rumur.log)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "model $name: FAIL, the checker did not compile (see $out/$name.cc.log)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | awk '{print $1}')

  if [ $rc -eq 124 ]; then
    echo "model $name: FAIL, timed out after ${limit} s"
    status=1
  elif [ $rc -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$states" ]; then
    echo "model $name: PASS, $states states in $seconds s"
  else
    reason=$(grep -m1 -E 'Assertion failed|Invariant|liveness|deadlock' "$log" | sed 's/^[[:space:]]*//')
    echo "model $name: FAIL, ${reason:-exit status $rc} (trace in $log)"
    status=1
  fi
done
exit $status
