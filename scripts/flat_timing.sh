#!/bin/bash
# ------------------------------------------------------------------------------
# flat_timing.sh: flat timing sessions by mode and corner
# ------------------------------------------------------------------------------

set -u
script=$(dirname "$(readlink -f "$0")")/flat_timing.tcl
mkdir -p "$FLAT_DIR"

# one session
run_session() {
  local mode=$1 corner=$2
  local dir=$FLAT_DIR/$mode/$corner
  local liberty=LIBERTY_$corner
  rm -rf "$dir"
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_LIBERTY=${!liberty} \
  ENGINE_SPEF=$ENGINE_SPEF_DIR/$corner.spef TOP_SPEF=$TOP_SPEF_DIR/$corner.spef \
  FLAT_SDC="$CONSTRAINTS/azp_top.$mode.sdc $CONSTRAINTS/azp_top.environment.sdc $CONSTRAINTS/azp_top.ports.sdc" \
    timeout "$FLAT_TIME_LIMIT" sta -no_init -no_splash -threads "$FLAT_THREADS" -exit "$script" \
    > "$dir/session.log" 2>&1
  echo $? > "$dir/status"
}

# sessions
start=$(date +%s)
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do wait -n; done
    run_session "$mode" "$corner" &
  done
done
wait

# verdict
# A session passes only with a result free of faults, a clean exit and a log
# free of errors and of warnings raised on a netlist, SDC or SPEF file, such as
# a black box, a name that matches nothing or a net that is not found.
failed=0
summary=$FLAT_DIR/summary.txt
: > "$summary"
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    dir=$FLAT_DIR/$mode/$corner
    figures=$(sed -n 1p "$dir/result" 2>/dev/null)
    faults=$(sed -n 2p "$dir/result" 2>/dev/null)
    status=$(cat "$dir/status" 2>/dev/null || echo none)
    if [ -z "$figures" ]; then
      figures=$(printf '%-12s %-16s' "$mode" "$corner")
      faults="$faults no-result"
    fi
    [ "$status" = 0 ] || faults="$faults exit-$status"
    grep -q '^Error' "$dir/session.log" 2>/dev/null && faults="$faults sta-error"
    grep -Eq '^Warning [0-9]+: \S+\.v line' "$dir/session.log" 2>/dev/null && faults="$faults netlist-warning"
    grep -Eq '^Warning [0-9]+: \S+\.sdc line' "$dir/session.log" 2>/dev/null && faults="$faults sdc-warning"
    grep -Eq '^Warning [0-9]+: \S+\.spef line' "$dir/session.log" 2>/dev/null && faults="$faults spef-warning"
    faults=$(echo $faults)
    if [ -z "$faults" ]; then
      echo "$figures  PASS" | tee -a "$summary"
    else
      echo "$figures  FAIL ($faults)" | tee -a "$summary"
      failed=1
    fi
  done
done
echo "run time $(( $(date +%s) - start )) s" >> "$summary"

if [ $failed -eq 0 ]; then
  echo "FLAT TIMING PASS" | tee -a "$summary"
else
  echo "FLAT TIMING FAIL" | tee -a "$summary"
  exit 1
fi
