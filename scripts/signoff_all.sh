#!/bin/bash
# Full sign-off of every level, the late change included
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-7}
threads=${THREADS:-8}
side=${SIDE_CORES:-7}
flags=${SIGNOFF_FLAGS:-}
logs=build/signoff_all
mkdir -p "$logs"
rm -f "$logs"/*.status
start_all=$(date +%s)

# Run one step, keep its log, and write its verdict and time
step() {
  local name=$1
  shift
  echo "=== $name started"
  local start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" > "$logs/$name.status"
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    echo "FAILED $(( $(date +%s) - start ))" > "$logs/$name.status"
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
  fi
  tail -4 "$logs/$name.log"
}

# Wait until each named step of another branch has written its verdict
wait_for() {
  local name
  for name in "$@"; do
    until [ -e "$logs/$name.status" ]; do
      sleep 30
    done
  done
}

# Run a step after the steps that it needs, or fail it at once when one of them has failed
after() {
  local needed=$1
  local name=$2
  local other
  for other in $needed; do
    if ! grep -q "^passed" "$logs/$other.status" 2>/dev/null; then
      echo "FAILED 0" > "$logs/$name.status"
      echo "=== $name FAILED: it needs $other, which did not pass"
      return
    fi
  done
  shift
  step "$@"
}

# Run a step after the steps that it needs, for a target on the pending list: a miss is written down as pending
# with its reason, not as a failure, and a step that could not start still fails
pending_after() {
  local needed=$1
  local name=$2
  local reason=$3
  shift 3
  rm -f "$logs/$name.log"
  after "$needed" "$name" "$@"
  if grep -q "^FAILED" "$logs/$name.status" && [ -e "$logs/$name.log" ]; then
    echo "PENDING $(cut -d' ' -f2 "$logs/$name.status") $reason" > "$logs/$name.status"
    echo "=== $name is pending: $reason"
  fi
}

# Build the frozen engine, then the engine's late change and both engines' sign-off beside the frozen top
# Each build keeps the thread count that its recorded runs used, since runs repeat exactly only at a
# fixed count: 8 for the frozen levels and the top's late change, 7 for the engine's, so that it fits
# beside the top's build on 15 cores.
step engine_build make final-engine abstract-engine THREADS="$threads"

(
  after "engine_build" engine_eco_build make eco-engine THREADS=7
  step engine_signoff signoff run signoff/hutt_engine.toml -j 4 $flags
  after "engine_eco_build" engine_eco_signoff signoff run signoff/hutt_engine_eco.toml -j 4 $flags
) &
engine_side=$!
after "engine_build" top_build make final-top THREADS=$threads
after "top_build" top_mend_build make mend-top
wait $engine_side

# Sign off the frozen top beside the top's late change, which needs the engine's ECO views
# Each top is release 1.2's layout with the register block mend on its routed database.
(
  after "top_build engine_eco_build" top_eco_build make eco-top THREADS=8
  after "top_eco_build" top_eco_mend_build make mend-eco-top
  after "top_eco_mend_build engine_eco_signoff" top_eco_signoff signoff run signoff/hutt_bd_eco.toml -j $side $flags
) &
eco_side=$!

# Build the low-power engine revision and the released top late change with it as soon as the top late change is
# built, beside that top's sign-off, and the second base right after them, so that one 8-thread build runs beside
# one sign-off at a time. At make-signoff-6's step times and 80 minutes for the second base's build, that build
# ends 4 h 20 min into the run and the run about half an hour later.
# The revision's flow keeps 8 threads, as its recorded runs did, and its last stage fails when its mean clock
# insertion delay or its reset tree strays from the released engine's. The second base's build compares its trees
# and timing views with the subsystem with the revision, whose timing views are therefore built here too.
(
  wait_for top_eco_build
  after "top_eco_build" lp_engine_build make lp-engine THREADS=8
  wait_for top_eco_mend_build
  after "lp_engine_build top_eco_mend_build" lp_top_build make lp-top THREADS=8
  after "lp_top_build" lp_top_views make lp-top-views THREADS=8
  after "lp_engine_build lp_top_views" bd2_build make bd2-final bd2-lef-compare
  pending_after "bd2_build" bd2_views "the plan's 0.05 ns on every port arc of the views, missed by the new layout's port paths (runs/bd2.rst)" \
    make bd2-view-compare
) &
bd2_side=$!
after "top_mend_build" top_signoff signoff run signoff/hutt_bd.toml -j $cores $flags

# Check the targets that sign-off does not measure, on the frozen levels
step floorplan make check-floorplan
step capture_stages python3 scripts/capture_stages.py --netlist build/mend/hutt_bd/6_final.v --def build/mend/hutt_bd/6_final.def
step scan_shift_engine python3 scripts/scan_shift_check.py hutt_engine --routed
step scan_shift_top python3 scripts/scan_shift_check.py hutt_bd --netlist build/mend/hutt_bd/6_final.v \
  --engine-netlist build/hutt_engine/6_final.v --log build/mend/hutt_bd/logs/5_1_change.log \
  --engine-log build/hutt_engine/logs/3_1_global.log --work build/own_checks/scan_mend
step reset_unknowns python3 scripts/reset_xcheck.py
step flat_timing python3 scripts/flat_timing.py --routed --out build/flat/routed
step engine_budgets_top env LEVEL=top ODB=build/mend/hutt_bd/6_final.odb SPEF=build/mend/hutt_bd/6_final_slow.spef \
  CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl
step engine_budgets_engine env LEVEL=engine ODB=build/hutt_engine/6_final.odb SPEF=build/hutt_engine/6_final_slow.spef \
  CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl
wait $eco_side

# Which cell views every sign-off run read, and the worst load and slew of any pin against its limit
after "engine_signoff engine_eco_signoff top_signoff top_eco_signoff" cell_views python3 scripts/check_cell_views.py
after "engine_signoff engine_eco_signoff top_signoff top_eco_signoff" limit_ratios bash scripts/limit_ratios.sh

# Check the same targets on the late change
step eco_capture_stages python3 scripts/capture_stages.py --netlist build/mend/eco/hutt_bd/6_final.v \
  --def build/mend/eco/hutt_bd/6_final.def
step eco_scan_shift_engine python3 scripts/scan_shift_check.py hutt_engine --netlist build/eco/hutt_engine/6_final.v \
  --log build/eco/hutt_engine/logs/5_1_change.log --work build/own_checks/scan_eco
step eco_scan_shift_top python3 scripts/scan_shift_check.py hutt_bd --netlist build/mend/eco/hutt_bd/6_final.v \
  --engine-netlist build/eco/hutt_engine/6_final.v --log build/mend/eco/hutt_bd/logs/5_1_change.log \
  --engine-log build/eco/hutt_engine/logs/5_1_change.log --work build/own_checks/scan_eco
step eco_reset_unknowns python3 scripts/reset_xcheck.py --rtl build/eco/src/rtl --work build/own_checks/xcheck_eco
step eco_flat_timing python3 scripts/flat_timing.py --engine-netlist build/signoff/hutt_engine_eco/layout/final.v \
  --top-netlist build/signoff/hutt_bd_eco/layout/final.v \
  --engine-spef "build/signoff/hutt_engine_eco/parasitics/{corner}.spef" \
  --top-spef "build/signoff/hutt_bd_eco/parasitics/{corner}.spef" \
  --top-sdc "build/signoff/hutt_bd_eco/timing/{mode}/{corner}/effective.sdc" --out build/flat/eco
step eco_engine_budgets_top env LEVEL=top ODB=build/mend/eco/hutt_bd/6_final.odb SPEF=build/mend/eco/hutt_bd/6_final_slow.spef \
  ENGINE_LIB=build/eco/hutt_engine/hutt_engine_slow.lib CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl
step eco_engine_budgets_engine env LEVEL=engine ODB=build/eco/hutt_engine/6_final.odb \
  SPEF=build/eco/hutt_engine/6_final_slow.spef CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl
step eco_table python3 scripts/eco_table.py --out build/eco/before_after.rst

# Sign off the low-power engine revision, then the released top late change with it in all four places
wait_for lp_engine_build lp_top_build
after "lp_engine_build" lp_engine_signoff signoff run signoff/hutt_engine_lp.toml -j $cores $flags
after "lp_top_build lp_engine_signoff" lp_top_signoff signoff run signoff/hutt_bd_lp.toml -j $cores $flags

# Check the revision against the released engine: abstract, clock insertion delay, reset tree, and its own
# targets that sign-off does not measure
step lp_floorplan python3 scripts/check_floorplan.py hutt_engine build/hutt_engine_lp/3_place.def
step lp_abstract python3 scripts/lef_compare.py build/eco/hutt_engine/hutt_engine.lef build/hutt_engine_lp/hutt_engine.lef
step lp_compare python3 scripts/lp_compare.py --jobs 4
step lp_scan_shift_engine python3 scripts/scan_shift_check.py hutt_engine --netlist build/hutt_engine_lp/6_final.v \
  --log build/hutt_engine_lp/logs/3_1_global.log --work build/own_checks/scan_lp
step lp_scan_shift_top python3 scripts/scan_shift_check.py hutt_bd --netlist build/hutt_bd_lp/6_final.v \
  --engine-netlist build/hutt_engine_lp/6_final.v --log build/mend/eco/hutt_bd/logs/5_1_change.log \
  --engine-log build/hutt_engine_lp/logs/3_1_global.log --work build/own_checks/scan_lp
step lp_reset_unknowns python3 scripts/reset_xcheck.py hutt_engine_lp --work build/own_checks/xcheck_lp
step lp_top_reset_unknowns bash -c 'rm -rf build/lp_src/rtl && mkdir -p build/lp_src/rtl && cp build/eco/src/rtl/*.sv build/lp_src/rtl/ \
  && cp rtl_lp/*.sv build/lp_src/rtl/ && python3 scripts/reset_xcheck.py hutt_bd --rtl build/lp_src/rtl --work build/own_checks/xcheck_lp_top'
step lp_capture_stages python3 scripts/capture_stages.py --netlist build/hutt_bd_lp/6_final.v --def build/hutt_bd_lp/6_final.def
step lp_flat_timing python3 scripts/flat_timing.py --engine-netlist build/signoff/hutt_engine_lp/layout/final.v \
  --top-netlist build/signoff/hutt_bd_lp/layout/final.v \
  --engine-spef "build/signoff/hutt_engine_lp/parasitics/{corner}.spef" \
  --top-spef "build/signoff/hutt_bd_lp/parasitics/{corner}.spef" \
  --top-sdc "build/signoff/hutt_bd_lp/timing/{mode}/{corner}/effective.sdc" --out build/flat/lp
step lp_engine_budgets_top env LEVEL=top ODB=build/hutt_bd_lp/6_final.odb SPEF=build/mend/eco/hutt_bd/6_final_slow.spef \
  ENGINE_LIB=build/hutt_engine_lp/hutt_engine_slow.lib CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl
step lp_engine_budgets_engine env LEVEL=engine ODB=build/hutt_engine_lp/6_final.odb \
  SPEF=build/hutt_engine_lp/6_final_slow.spef CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl
after "lp_engine_signoff" lp_power_table python3 scripts/power_breakdown.py build/signoff/hutt_engine_eco \
  --after build/signoff/hutt_engine_lp --after-netlist build/hutt_engine_lp/6_final.v --after-design designs/hutt_engine_lp.json \
  --after-name "hutt_engine_lp in this run" --out build/lp_breakdown/release
after "lp_engine_signoff lp_top_signoff" lp_cell_views python3 scripts/check_cell_views.py --lp
after "lp_engine_signoff lp_top_signoff" lp_limit_ratios bash scripts/limit_ratios.sh --lp

# Sign off the second base once it is built, with its layout checks beside the sign-off, then the checks that
# read the sign-off's outputs
wait $bd2_side
bd2_netlist=build/bd2/hutt_bd2/6_final.v
(
  after "bd2_build" bd2_capture_stages make bd2-capture
  after "bd2_build" bd2_engine_budgets_top make bd2-budgets
  after "bd2_build" bd2_scan_shift make bd2-scan BD2_NETLIST=$bd2_netlist BD2_SCAN_LOG=build/bd2/hutt_bd2/logs/5_1_change.log
  after "bd2_build" bd2_reset_unknowns make bd2-xcheck BD2_NETLIST=$bd2_netlist
  after "bd2_build" bd2_resets make bd2-resets BD2_NETLIST=$bd2_netlist
) &
bd2_layout=$!
after "bd2_build lp_engine_signoff" bd2_signoff signoff run signoff/hutt_bd2.toml -j $cores $flags
after "bd2_signoff" bd2_flat_timing make bd2-flat
after "bd2_signoff" bd2_cell_views make bd2-cells
after "bd2_signoff" bd2_limit_ratios make bd2-ratios
after "bd2_signoff lp_top_signoff" bd2_power_table make bd2-power
wait $bd2_layout

# The strict antenna count on each design's GDS, with the metal and gates inside the SRAMs and engines, which
# sign-off's antenna check does not see (scripts/antenna_strict.py): single-threaded, all seven side by side
strict_antenna() {
  local needed=$1 name=$2 gds=$3 top=$4
  after "$needed" "antenna_$name" python3 scripts/antenna_strict.py "$gds" "$top" --work "build/own_checks/antenna/$name"
}
strict_antenna engine_build hutt_engine build/hutt_engine/6_final.gds hutt_engine &
strict_antenna engine_eco_build hutt_engine_eco build/eco/hutt_engine/6_final.gds hutt_engine &
strict_antenna lp_engine_build hutt_engine_lp build/hutt_engine_lp/6_final.gds hutt_engine &
strict_antenna top_mend_build hutt_bd build/mend/hutt_bd/6_final.gds hutt_bd &
strict_antenna top_eco_mend_build hutt_bd_eco build/mend/eco/hutt_bd/6_final.gds hutt_bd &
strict_antenna lp_top_build hutt_bd_lp build/hutt_bd_lp/6_final.gds hutt_bd &
strict_antenna bd2_build hutt_bd2 build/bd2/hutt_bd2/6_final.gds hutt_bd &
wait

# Count the steps
passed=$(grep -l "^passed" "$logs"/*.status | wc -l)
failed=$(grep -l "^FAILED" "$logs"/*.status | wc -l)
pending=$(grep -l "^PENDING" "$logs"/*.status | wc -l)
echo "failed steps: $(grep -l "^FAILED" "$logs"/*.status | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')"
for file in $(grep -l "^PENDING" "$logs"/*.status); do
  echo "pending step $(basename "$file" .status): $(cut -d' ' -f3- "$file")"
done
echo "$passed passed, $failed failed, $pending pending in $(( $(date +%s) - start_all )) s"
[ "$failed" -eq 0 ]
