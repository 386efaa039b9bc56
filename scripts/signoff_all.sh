#!/bin/bash
# Full sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
cores=${SIGNOFF_CORES:-8}
mkdir -p build/signoff_all

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$(date +%s)
  if "$@" > "build/signoff_all/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
  fi
  tail -4 "build/signoff_all/$name.log"
}


# Build every level to GDS, the engine first
step engine_build make final-engine abstract-engine
step engine_signoff signoff run signoff/hutt_engine.toml -j "$cores"
step top_build make final-top
step top_signoff signoff run signoff/hutt_bd.toml -j "$cores"

# Check the targets that sign-off does not measure
step floorplan make check-floorplan
step capture_stages python3 scripts/capture_stages.py --netlist build/hutt_bd/6_final.v --def build/hutt_bd/6_final.def
step scan_shift python3 scripts/scan_shift_check.py --routed
step reset_unknowns python3 scripts/reset_xcheck.py
step flat_timing python3 scripts/flat_timing.py --routed --out build/flat/routed
step engine_budgets_top env LEVEL=top ODB=build/hutt_bd/6_final.odb SPEF=build/hutt_bd/6_final_slow.spef CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl
step engine_budgets_engine env LEVEL=engine ODB=build/hutt_engine/6_final.odb SPEF=build/hutt_engine/6_final_slow.spef CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
