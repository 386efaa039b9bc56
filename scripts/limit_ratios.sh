#!/bin/bash
# Worst capacitance and slew ratios of every pin, at every mode and corner of the four sign-off runs
# (scripts/limit_ratios.tcl on each run's own inputs), four sessions at a time; fails if any session fails
set -uo pipefail
cd "$(dirname "$0")/.."
root=${1:-build/signoff}
out=${2:-build/own_checks/limit_ratios.txt}
mkdir -p "$(dirname "$out")"
for name in hutt_engine hutt_engine_eco hutt_bd hutt_bd_eco; do
  for mode in func shift; do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
      echo "$root/$name $mode $corner"
    done
  done
done | xargs -P 4 -n 3 bash -c 'RUN=$0 MODE=$1 CORNER=$2 openroad -no_init -exit scripts/limit_ratios.tcl > "$0/limit_ratios_$1_$2.log" 2>&1 \
  && grep "^limit_ratios:" "$0/limit_ratios_$1_$2.log" || { echo "limit_ratios: $0 $1 $2 failed"; tail -3 "$0/limit_ratios_$1_$2.log"; exit 255; }' > "$out"
status=$?
sort "$out"
lines=$(grep -c "worst" "$out")
if [ "$status" -ne 0 ] || [ "$lines" -ne 48 ]; then
  echo "limit_ratios: FAIL, $lines of 48 figures read"
  exit 1
fi
echo "limit_ratios: all 48 figures read"
