#!/bin/bash
# ------------------------------------------------------------------------------
# fill_timing_verdict.sh: slack with and without fill against floors
# ------------------------------------------------------------------------------

set -u
dir=$1
engine_floor=$2
top_floor=$3
failed=0
summary=$dir/summary.txt
: > "$summary"

say() {
  echo "$*" | tee -a "$summary"
}

# worst of a column over lines matching a corner; empty when nothing parsed
worst() {
  awk -v corner="$2" -v column="$3" '$2 == corner { if (worst == "" || $column + 0 < worst + 0) worst = $column } END { print worst }' "$1"
}

# flat sessions
for variant in fill bare; do
  flat=$dir/$variant/flat/summary.txt
  if [ ! -s "$flat" ] || ! tail -n 1 "$dir/$variant/flat.log" | grep -q '^FLAT TIMING PASS'; then
    say "flat timing, $variant: FAIL (see $dir/$variant/flat.log)"
    failed=1
  fi
done

# engine sessions
for variant in fill bare; do
  for result in "$dir"/$variant/engine/*/*; do
    line=$(cat "$result/result" 2>/dev/null)
    if [ -z "$line" ] || grep -q '^Error' "$result/session.log"; then
      say "engine timing, $variant, ${result#$dir/}: FAIL, no result"
      failed=1
    fi
  done
done
[ $failed = 0 ] || { say "FILL TIMING FAIL"; exit 1; }

# figures
slow=slow_1p08V_125C
fast=fast_1p32V_m40C
say "$(printf '%-34s %10s %10s %10s' figure 'with fill' 'no fill' floor)"
for variant in fill bare; do
  flat=$dir/$variant/flat/summary.txt
  declare "flat_setup_$variant=$(worst "$flat" $slow 4)"
  declare "flat_hold_$variant=$(worst "$flat" $fast 7)"
  cat "$dir"/$variant/engine/*/$slow/result | awk -v c=$slow '{ print "x", c, $2 }' > "$dir/$variant/engine_setup.txt"
  cat "$dir"/$variant/engine/*/$fast/result | awk -v c=$fast '{ print "x", c, $4 }' > "$dir/$variant/engine_hold.txt"
  declare "engine_setup_$variant=$(worst "$dir/$variant/engine_setup.txt" $slow 3)"
  declare "engine_hold_$variant=$(worst "$dir/$variant/engine_hold.txt" $fast 3)"
done
for figure in flat_setup flat_hold engine_setup engine_hold; do
  with=${figure}_fill
  without=${figure}_bare
  if [ -z "${!with}" ] || [ -z "${!without}" ]; then
    say "$figure: FAIL, not parsed"
    failed=1
    continue
  fi
  case $figure in
    flat_setup)   floor=$top_floor ;;
    engine_setup) floor=$engine_floor ;;
    *)            floor=0.000 ;;
  esac
  verdict=$(awk -v value="${!with}" -v floor="$floor" 'BEGIN { print (value + 0 >= floor + 0) ? "PASS" : "FAIL" }')
  [ "$verdict" = PASS ] || failed=1
  say "$(printf '%-34s %10s %10s %10s  %s' "$figure" "${!with}" "${!without}" "$floor" "$verdict")"
done
# Slew and capacitance limits with the fill, over every flat session. The
# flat check counts them without judging them, and a drive-1 port buffer
# of the engine ended 0.02 pF over its limit with the fill (run 058).
for variant in fill bare; do
  misses=$(awk '{ for (i = 1; i < NF; i++) if ($i == "slew" || $i == "cap") { n += $(i + 1); seen++ } }
                END { print (seen > 0) ? n + 0 : "" }' "$dir/$variant/flat/summary.txt")
  if [ -z "$misses" ]; then
    say "flat slew and capacitance, $variant: FAIL, not parsed"
    failed=1
  elif [ "$misses" -gt 0 ]; then
    say "$(printf '%-34s %10s' "slew_cap_misses_$variant" "$misses")  FAIL"
    failed=1
  else
    say "$(printf '%-34s %10s' "slew_cap_misses_$variant" 0)  PASS"
  fi
done
if [ $failed = 0 ]; then say "FILL TIMING PASS"; else say "FILL TIMING FAIL"; exit 1; fi
