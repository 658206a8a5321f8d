#!/usr/bin/env bash
# ============================================================================
# run_steps.sh : run make targets, some side by side, and count them
# ============================================================================
# usage: run_steps.sh LOG_FOLDER "STEP STEP ..." "STEP ..." ...
# Each argument after the folder is a group whose steps run side by side;
# groups run one after the other. Every step runs even if another failed.

set -u
log_folder=$1
shift
mkdir -p "$log_folder"
passed=0
failed=0

for group in "$@"; do
  declare -A pids=()
  declare -A starts=()
  for step in $group; do
    starts[$step]=$(date +%s)
    make --no-print-directory "$step" > "$log_folder/$step.log" 2>&1 &
    pids[$step]=$!
  done
  for step in $group; do
    if wait "${pids[$step]}"; then
      passed=$((passed + 1))
      verdict=passed
    else
      failed=$((failed + 1))
      verdict=FAILED
    fi
    echo "$step $verdict in $(( $(date +%s) - ${starts[$step]} )) s"
    grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF|engine bench|^[0-9]+ passed' "$log_folder/$step.log" | tail -14 | sed 's/^/    /'
    if [ "$verdict" = FAILED ]; then
      tail -20 "$log_folder/$step.log" | sed 's/^/    | /'
    fi
  done
  unset pids starts
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
