#!/bin/bash
# Check the Murphi models with rumur and the read bank model with sby. With no arguments every model of the
# first two tables below is run, and with MODEL_LONG=1 the long proofs as well. A name given as an argument runs
# that model from any table. A model expected to fail passes only when the checker reports that exact error.
# Exit status is 1 if any model gives an unexpected result, times out or cannot be built.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIMEOUT:-300}
long_limit=${MODEL_LONG_TIMEOUT:-7200}
threads=${MODEL_THREADS:-2}
read_threads=${MODEL_READ_THREADS:-6}

# name, model file, deadlock check, expected result (pass, or the error the checker must report), constants
# The read scheduler's episodes end in states with no successor, so its deadlock check is off.
models=(
  "packer_pipeline|packer_pipeline.m|stuck|pass|"
  "messages|messages.m|stuck|pass|"
  "read_sched_13|read_sched.m|off|pass|GEARBOXES=8 RELEASE=13 LENGTHS=1 WINDOW=3"
  "read_sched_13_extra3|read_sched.m|off|measured header later than the bound|GEARBOXES=8 RELEASE=13 LENGTHS=1 WINDOW=3 LATENCY_EXTRA=3"
  "read_sched_12|read_sched.m|off|measured header later than the bound|GEARBOXES=8 RELEASE=12 LENGTHS=1 WINDOW=3"
)

# name, model files (the top module's first), expected result (pass, or the assertion that must fail with a trace),
# engine, parameters
# The engine is pdr (property-directed reachability), induction with its depth (k-induction, with the model's
# lemmas asserted) or bmc with its depth (a bounded check from reset, only for a run that must fail). pdr and
# induction are complete, so a pass holds for runs of any length.
proofs=(
  "read_bank0_13|read_bank.sv|pass|pdr|GEARBOXES=5 BANK=0 RELEASE=13"
  "read_bank1_13|read_bank.sv|pass|pdr|GEARBOXES=4 BANK=1 RELEASE=13"
  "read_bank0_12|read_bank.sv|pass|pdr|GEARBOXES=5 BANK=0 RELEASE=12"
  "read_bank1_12|read_bank.sv|pass|pdr|GEARBOXES=5 BANK=1 RELEASE=12"
  "read_bank0_13_margin3|read_bank.sv|no_late_current|pdr|GEARBOXES=4 BANK=0 RELEASE=13 MARGIN=3"
  "read_bank0_13_g8_burst|read_bank_burst.sv read_bank.sv|no_late_current|bmc 24|"
)

# proofs that take longer than the default time limit, run with MODEL_LONG=1 or by name
long_proofs=(
  "read_bank0_13_induction_margin3|read_bank.sv|no_late_current|induction 14|GEARBOXES=4 BANK=0 RELEASE=13 MARGIN=3 LEMMAS=1 ARRIVALS=0"
  "read_bank0_13_g6|read_bank.sv|pass|induction 3|GEARBOXES=6 BANK=0 RELEASE=13 LEMMAS=1 PICKS=2"
  "read_bank1_13_g6|read_bank.sv|pass|induction 4|GEARBOXES=6 BANK=1 RELEASE=13 LEMMAS=1"
  "read_bank0_13_g7|read_bank.sv|pass|induction 5|GEARBOXES=7 BANK=0 RELEASE=13 LEMMAS=1 PICKS=2"
  "read_bank1_13_g7|read_bank.sv|pass|induction 5|GEARBOXES=7 BANK=1 RELEASE=13 LEMMAS=1"
  "read_bank0_13_g8|read_bank.sv|pass|induction 6|GEARBOXES=8 BANK=0 RELEASE=13 LEMMAS=1 PICKS=2"
  "read_bank1_13_g8|read_bank.sv|pass|induction 6|GEARBOXES=8 BANK=1 RELEASE=13 LEMMAS=1"
  "read_bank0_12_g8|read_bank.sv|pass|induction 6|GEARBOXES=8 BANK=0 RELEASE=12 LEMMAS=1"
  "read_bank1_12_g8|read_bank.sv|pass|induction 6|GEARBOXES=8 BANK=1 RELEASE=12 LEMMAS=1"
)

for tool in rumur cc timeout sby; do
  if ! command -v $tool > /dev/null; then
    echo "model: FAIL, $tool not found"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

status=0
for entry in "${models[@]}"; do
  IFS='|' read -r name file deadlock expect settings <<< "$entry"
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  model=$here/$file
  log=$out/$name.log
  if [ ! -f "$model" ]; then
    echo "model $name: FAIL, $model not found"
    status=1
    continue
  fi

  # each setting replaces the value of one constant in a copy of the model
  source_file=$out/$name.m
  cp "$model" "$source_file"
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -qE "^  $constant: " "$source_file"; then
      echo "model $name: FAIL, constant $constant not in $file"
      status=1
      continue 2
    fi
    sed -i -E "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
  done
  model_threads=$threads
  [ -n "$settings" ] && model_threads=$read_threads

  if ! rumur --threads "$model_threads" --deadlock-detection "$deadlock" --pack-state off \
       --output "$out/$name.c" "$source_file" > "$out/$name.rumur.log" 2>&1; then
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
  reason=$(grep -m1 -E 'Assertion failed|Invariant|liveness|deadlock|read of undefined|out-of-range' "$log" | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    echo "model $name: FAIL, timed out after ${limit} s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$states" ]; then
      echo "model $name: PASS, $states states in $seconds s"
    else
      echo "model $name: FAIL, ${reason:-exit status $rc} (trace in $log)"
      status=1
    fi
  elif [ $rc -ne 0 ] && grep -q 'error trace for the error' "$log" && grep -qF "$expect" <<< "$reason"; then
    echo "model $name: PASS, found the expected counterexample ($expect) after $states states in $seconds s"
  else
    echo "model $name: FAIL, expected the counterexample \"$expect\", got ${reason:-exit status $rc} (see $log)"
    status=1
  fi
done
entries=("${proofs[@]}")
if [ $# -gt 0 ] || [ "${MODEL_LONG:-0}" = 1 ]; then
  entries+=("${long_proofs[@]}")
fi
for entry in "${entries[@]}"; do
  IFS='|' read -r name file expect engine settings <<< "$entry"
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  run_limit=$limit
  if printf '%s\n' "${long_proofs[@]}" | grep -q "^$name|"; then
    run_limit=$long_limit
  fi
  log=$out/$name.log
  paths=
  for part in $file; do
    paths="$paths$here/$part
"
    if [ ! -f "$here/$part" ]; then
      echo "model $name: FAIL, $here/$part not found"
      status=1
      continue 2
    fi
  done

  # each setting overrides one parameter of the model's top module
  top=$(basename "${file%% *}" .sv)
  parameters=
  for setting in $settings; do
    parameters="$parameters -set ${setting%%=*} ${setting#*=}"
  done
  chparam_line=
  [ -n "$parameters" ] && chparam_line="chparam$parameters $top"

  # An induction proof is two runs: the base case, a bounded check from reset with ABC's bmc3 (far faster than
  # the SMT solver on this model), and the induction step alone with the SMT solver, which sby then reports as
  # UNKNOWN. It passes only when the base case passes and the induction step succeeds within the same depth.
  depth=
  case $engine in
    pdr)
      tasks="prove"
      ;;
    "induction "*)
      depth=${engine#induction }
      tasks="base step"
      ;;
    "bmc "*)
      if [ "$expect" = pass ]; then
        echo "model $name: FAIL, a bounded check cannot prove $file"
        status=1
        continue
      fi
      depth=${engine#bmc }
      tasks="base"
      ;;
    *)
      echo "model $name: FAIL, unknown engine $engine"
      status=1
      continue
      ;;
  esac
  for task in $tasks; do
    case $task in
      prove) options="mode prove"; engine_line="abc pdr" ;;
      base) options="mode bmc
depth $depth"; engine_line="abc bmc3" ;;
      step) options="mode prove
depth $depth"; engine_line="smtbmc --induction yices" ;;
    esac
    cat > "$out/$name.$task.sby" << EOF
[options]
$options

[engines]
$engine_line

[script]
read -formal $file
$chparam_line
prep -top $top
setundef -zero

[files]
$paths
EOF
  done

  start=$(date +%s)
  : > "$log"
  proved=yes
  for task in $tasks; do
    (cd "$out" && timeout "$run_limit" sby -f "$name.$task.sby") > "$log.$task" 2>&1
    rc=$?
    cat "$log.$task" >> "$log"
    case $task in
      step) grep -q 'Temporal induction successful' "$log.$task" && [ $rc -eq 4 ] && rc=0 ;;
      *) grep -q 'DONE (PASS' "$log.$task" || proved=no ;;
    esac
    [ $rc -ne 0 ] && proved=no && break
  done
  seconds=$(( $(date +%s) - start ))
  failed=$(grep -m1 -oE 'Assert failed in [^:]+: [A-Za-z_]+' "$log" | sed 's/.*: //')
  trace=$(grep -m1 -oE 'counterexample trace: [^ ]+' "$log" | sed 's/.*: //')

  if [ $rc -eq 124 ]; then
    echo "model $name: FAIL, timed out after ${run_limit} s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ "$proved" = yes ]; then
      echo "model $name: PASS, proved in $seconds s"
    elif grep -q 'Temporal induction failed' "$log"; then
      echo "model $name: FAIL, ${failed:-an assertion} not inductive within depth $depth (see $log)"
      status=1
    else
      echo "model $name: FAIL, ${failed:-exit status $rc} (see $log)"
      status=1
    fi
  elif grep -q 'DONE (FAIL' "$log" && [ "$failed" = "$expect" ] && [ -n "$trace" ] && [ -f "$out/$trace" ]; then
    echo "model $name: PASS, found the expected counterexample ($expect) in $seconds s, trace in $out/$trace"
  else
    echo "model $name: FAIL, expected the counterexample \"$expect\", got ${failed:-exit status $rc} (see $log)"
    status=1
  fi
done
exit $status
