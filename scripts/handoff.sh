#!/bin/bash
# Hand-off views of the frozen design, of the late change, of the late change with the low-power engine and of
# the second base
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/handoff
rm -rf "$out"
mkdir -p "$out/frozen" "$out/eco" "$out/lp" "$out/bd2"

# Build both levels and both designs to GDS and views
make final-engine abstract-engine final-top THREADS="$threads"
make eco-engine eco-top THREADS="$threads"
make mend-top mend-eco-top
make lp-engine THREADS=8
make lp-top lp-top-views THREADS="$threads"
make bd2-final bd2-lef-compare

# Collect one design's views
# $1: folder of the engine, $2: folder of the top, $3: sign-off run suffix, $4: target folder, $5: flow folder of
# the engine's constraints, $6: the top's sign-off run, where it is not named by the suffix
collect() {
  local engine=$1 top=$2 suffix=$3 target=$4 engine_flow=${5:-flow/hutt_engine}
  for pair in "hutt_engine:$engine" "hutt_bd:$top"; do
    local block=${pair%%:*}
    local folder=${pair#*:}
    echo "handoff: $block from $folder"
    cp "$folder/6_final.odb" "$target/$block.odb"
    cp "$folder/6_final.gds" "$target/$block.gds"
    cp "$folder/6_final.v" "$target/$block.v"
    cp "$folder/$block.lef" "$folder/${block}_slow.lib" "$folder/${block}_typ.lib" "$folder/${block}_fast.lib" "$target/"
    for corner in slow typ fast; do
      cp "$folder/6_final_$corner.spef" "$target/${block}_$corner.spef"
    done
    local constraints=flow/$block
    if [ "$block" = hutt_engine ]; then
      constraints=$engine_flow
    fi
    for mode in func shift; do
      python3 scripts/handoff_sdc.py "$constraints/$mode.sdc" "$target/${block}_$mode.sdc"
    done
  done

  # Read both levels' constraints from a copy of the hand-off folder, away from the checkout, in OpenSTA onto the
  # netlist and in OpenROAD onto the database; the two must resolve every constraint to the same objects
  python3 scripts/check_handoff_sdc.py "$target" | tee "$target/check_handoff_sdc.txt"

  # Time the engine budgets in all four placements, and both levels flat
  local run_engine=build/signoff/hutt_engine$suffix
  local run_top=${6:-build/signoff/hutt_bd$suffix}
  for path in "$run_engine/layout/final.v" "$run_top/layout/final.v"; do
    if [ ! -f "$path" ]; then
      echo "handoff: $path is missing; run signoff at that level first"
      return 1
    fi
  done
  LEVEL=top ODB="$top/6_final.odb" SPEF="$top/6_final_slow.spef" ENGINE_LIB="$engine/hutt_engine_slow.lib" \
    CLOCKS=propagated openroad -no_init -exit scripts/engine_budgets.tcl > "$target/engine_budgets_top.txt"
  LEVEL=engine ODB="$engine/6_final.odb" SPEF="$engine/6_final_slow.spef" CLOCKS=propagated \
    openroad -no_init -exit scripts/engine_budgets.tcl > "$target/engine_budgets_engine.txt"
  python3 scripts/flat_timing.py --engine-netlist "$run_engine/layout/final.v" --top-netlist "$run_top/layout/final.v" \
    --engine-spef "$run_engine/parasitics/{corner}.spef" --top-spef "$run_top/parasitics/{corner}.spef" \
    --top-sdc "$run_top/timing/{mode}/{corner}/effective.sdc" --out "$target/flat_timing"
}

collect build/hutt_engine build/mend/hutt_bd "" "$out/frozen"
collect build/eco/hutt_engine build/mend/eco/hutt_bd _eco "$out/eco"
collect build/hutt_engine_lp build/hutt_bd_lp _lp "$out/lp" flow/hutt_engine_lp
collect build/hutt_engine_lp build/bd2/hutt_bd2 _lp "$out/bd2" flow/hutt_engine_lp build/signoff/hutt_bd2

# Give the second base's view comparison with release 1.2's subsystem, which stays on the pending list
if make bd2-view-compare; then
  echo "handoff: the second base's views are within 0.05 ns of hutt_bd_lp's"
else
  echo "handoff: the second base's views differ from hutt_bd_lp's beyond 0.05 ns, a pending target (runs/bd2.rst)"
fi
cp build/bd2/hutt_bd2/reports/view_compare_slow.txt build/bd2/hutt_bd2/reports/view_compare_fast.txt \
  build/bd2/hutt_bd2/reports/view_compare_typ.txt "$out/bd2/"

# Add the late change's before-and-after table
python3 scripts/eco_table.py --out "$out/eco/before_after.rst"
echo "handoff: views in $out"
