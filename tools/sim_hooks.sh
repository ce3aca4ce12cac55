# Simulator commands for the project's own check scripts, which source this file.
# The scripts name no simulator, so a change of simulator is a change of this file alone.

# sim_four_state TOP SOURCES CELLS LOG [DEFINE...]
# Runs TOP in four states from X on one thread. SOURCES and CELLS list one file a line; the modules of
# CELLS are library cells and never tops, and their timing checks are off. Returns the simulator's status.
sim_four_state() {
  local top=$1
  local sources=$2
  local cells=$3
  local log=$4
  shift 4

  local args=()
  local line
  while IFS= read -r line; do
    [ -n "$line" ] && args+=("$line")
  done < "$sources"
  while IFS= read -r line; do
    [ -n "$line" ] && args+=(-v "$line")
  done < "$cells"
  local define
  for define in "$@"; do
    args+=("-D$define")
  done

  poppy sim --top "$top" --threads 1 -nospecify "${args[@]}" > "$log" 2>&1
}

# sim_activity TOP SOURCES CELLS INCLUDES LOG SAIF SCOPE FROM_NS TO_NS [PLUSARG...]
# Runs TOP in four states on one thread, with the include folders listed in INCLUDES. Every register of the
# cell models starts at a random value (seed 1), as in the sign-off's gate-level runs. With SAIF set, it
# writes the switching activity of SCOPE (a dotted instance path) between FROM_NS and TO_NS and stops the
# run at TO_NS, which then counts as a normal end. Returns the simulator's status.
sim_activity() {
  local top=$1
  local sources=$2
  local cells=$3
  local includes=$4
  local log=$5
  local saif=$6
  local scope=$7
  local from_ns=$8
  local to_ns=$9
  shift 9

  local args=()
  local line
  while IFS= read -r line; do
    [ -n "$line" ] && args+=("-I$line")
  done < "$includes"
  while IFS= read -r line; do
    [ -n "$line" ] && args+=("$line")
  done < "$sources"
  while IFS= read -r line; do
    [ -n "$line" ] && args+=(-v "$line")
  done < "$cells"
  if [ -n "$saif" ]; then
    local from_ps to_ps
    from_ps=$(awk -v t="$from_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
    to_ps=$(awk -v t="$to_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
    args+=(--activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" -timeout "$to_ps")
  fi

  poppy sim --top "$top" --timescale 1ns/1ps --threads 1 -nospecify -initreg random:1 \
    --status "$log.status" --status-ended "${args[@]}" "$@" > "$log" 2>&1
  local status=$?
  if [ -n "$saif" ] && [ $status -eq 1 ] && [ "$(sed -n 1p "$log.status")" = "stopped 0" ] \
    && [ "$(sed -n 2p "$log.status")" = "timeout $to_ps" ]; then
    return 0
  fi
  return $status
}
