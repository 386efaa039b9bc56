#!/bin/bash
# Worst capacitance and slew ratios of every pin, at every mode and corner of the four sign-off runs
# (scripts/limit_ratios.tcl on each run's own inputs), four sessions at a time; fails if any session fails.
# With --lp it reads the two runs of the low-power revision instead, and also fails on a ratio above 98%.
# With --bd2 it reads the second base's run (a folder, else $BD2_SIGNOFF, else build/signoff/hutt_bd2) and fails
# on a ratio above 95%.
set -uo pipefail
cd "$(dirname "$0")/.."
names="hutt_engine hutt_engine_eco hutt_bd hutt_bd_eco"
bound=""
logs=""
if [ "${1:-}" = "--bd2" ]; then
  # Keep the second base's session logs with the project's own checks, out of the sign-off folder
  run=${2:-${BD2_SIGNOFF:-build/signoff/hutt_bd2}}
  root=$(dirname "$run")
  names=$(basename "$run")
  bound=95
  out=${3:-build/own_checks/bd2_limit_ratios.txt}
  logs=build/own_checks/bd2_limit_ratios
  mkdir -p "$logs"
else
  if [ "${1:-}" = "--lp" ]; then
    names="hutt_engine_lp hutt_bd_lp"
    bound=98
    shift
  fi
  root=${1:-build/signoff}
  out=${2:-build/own_checks/limit_ratios${bound:+_lp}.txt}
fi
count=$(( $(echo $names | wc -w) * 12 ))
mkdir -p "$(dirname "$out")"
for name in $names; do
  for mode in func shift; do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
      echo "$root/$name $mode $corner ${logs:-$root/$name}"
    done
  done
done | xargs -P 4 -n 4 bash -c 'RUN=$0 MODE=$1 CORNER=$2 openroad -no_init -exit scripts/limit_ratios.tcl > "$3/limit_ratios_$1_$2.log" 2>&1 \
  && grep "^limit_ratios:" "$3/limit_ratios_$1_$2.log" || { echo "limit_ratios: $0 $1 $2 failed"; tail -3 "$3/limit_ratios_$1_$2.log"; exit 255; }' > "$out"
status=$?
sort "$out"
lines=$(grep -c "worst" "$out")
if [ "$status" -ne 0 ] || [ "$lines" -ne "$count" ]; then
  echo "limit_ratios: FAIL, $lines of $count figures read"
  exit 1
fi
echo "limit_ratios: all $count figures read"

# Hold the revision's pins to 98% of every limit, and the second base's to 95%
if [ -n "$bound" ]; then
  over=$(awk -v bound="$bound" '/worst/ { value = $0; sub(/.*worst [a-z]+ /, "", value); sub(/%.*/, "", value)
    if (value + 0 > bound) print }' "$out")
  if [ -n "$over" ]; then
    echo "$over"
    echo "limit_ratios: FAIL, a pin above $bound% of its limit"
    exit 1
  fi
  echo "limit_ratios: every pin at or under $bound% of its limits"
fi
