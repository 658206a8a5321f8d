#!/usr/bin/env bash
# ============================================================================
# run_steps.sh : run make targets, some side by side, and count them
# ============================================================================
# usage: run_steps.sh LOG_FOLDER "STEP STEP ..." "STEP ..." ...
# Each argument after the folder is a group whose steps run side by side;
# groups run one after the other. A step written a+b+c is a chain: its
# targets run one after the other in one slot of the group, each with a log
# and a verdict of its own. Every step runs even if another failed.

set -u
log_folder=$1
shift
mkdir -p "$log_folder"
passed=0
failed=0

for group in "$@"; do
  declare -A pids=()
  declare -A starts=()
  for chain in $group; do
    for step in ${chain//+/ }; do
      rm -f "$log_folder/$step.status"
    done
    (
      for step in ${chain//+/ }; do
        start=$(date +%s)
        make --no-print-directory "$step" > "$log_folder/$step.log" 2>&1
        echo "$? $(( $(date +%s) - start ))" > "$log_folder/$step.status"
      done
    ) &
    pids[$chain]=$!
  done
  for chain in $group; do
    wait "${pids[$chain]}"
    for step in ${chain//+/ }; do
      read -r status seconds < "$log_folder/$step.status" || { status=1; seconds=0; }
      if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        verdict=passed
      else
        failed=$((failed + 1))
        verdict=FAILED
      fi
      echo "$step $verdict in $seconds s"
      grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF|engine bench|^[0-9]+ passed' "$log_folder/$step.log" | tail -14 | sed 's/^/    /'
      if [ "$verdict" = FAILED ]; then
        tail -20 "$log_folder/$step.log" | sed 's/^/    | /'
      fi
    done
  done
  unset pids
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
