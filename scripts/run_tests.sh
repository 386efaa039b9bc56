#!/bin/bash
# Project test suite
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# Fail on a verdict other than the expected one
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE "^SIGNOFF (PARTIAL|OPEN|PASS)" "$log"
}

# Check that generated cases equal their generators' output
regenerated() {
  python3 tests/gen_engine_cases.py > build/ci/gen_engine_cases.log &&
  python3 tests/gen_top_cases.py > build/ci/gen_top_cases.log &&
  git diff --exit-code --stat -- tests/cases
}

mkdir -p build/ci
cores=${CI_CORES:-8}

step model python3 model/test_model.py
step cases regenerated
step lock signoff lock
step engine_function signoff_step build/ci/engine_function.log run signoff/hutt_engine.toml -j "$cores" --only lock,design,bench,mutants,coverage --out build/signoff/ci_engine_function
step top_function signoff_step build/ci/top_function.log run signoff/hutt_bd.toml -j "$cores" --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function
step eco_sources make eco-src
step eco_engine_function signoff_step build/ci/eco_engine_function.log run signoff/hutt_engine_eco.toml -j "$cores" --only lock,design,bench --out build/signoff/ci_eco_engine_function
step eco_top_function signoff_step build/ci/eco_top_function.log run signoff/hutt_bd_eco.toml -j "$cores" --only lock,design,bench --out build/signoff/ci_eco_top_function
step lp_engine_function signoff_step build/ci/lp_engine_function.log run signoff/hutt_engine_lp.toml -j "$cores" --only lock,design,bench,mutants,coverage --out build/signoff/ci_lp_engine_function
step lp_top_function signoff_step build/ci/lp_top_function.log run signoff/hutt_bd_lp.toml -j "$cores" --only lock,design,bench --out build/signoff/ci_lp_top_function
step bd2_top_function signoff_step build/ci/bd2_top_function.log run signoff/hutt_bd2.toml -j "$cores" --only lock,design,bench --out build/signoff/ci_bd2_top_function
step lp_compare python3 scripts/lp_compare.py --jobs "$cores"
step lp_compare_fails python3 scripts/lp_compare.py --selftest --jobs "$cores"
step engine_flow make ci-flow place-engine
step top_synthesis make synth-top mend-synth
step engine_early signoff_step build/ci/engine_early.log run signoff/hutt_engine.toml -j "$cores" --early build/hutt_engine/3_place.odb --out build/signoff/ci_engine_early
step top_early signoff_step build/ci/top_early.log run signoff/hutt_bd.toml -j "$cores" --early build/mend/hutt_bd/1_synth.v --out build/signoff/ci_top_early
step floorplan_check python3 scripts/check_floorplan.py hutt_engine build/hutt_engine/3_place.def
step floorplan_check_fails make check-floorplan-selftest
step scan_shift python3 scripts/scan_shift_check.py hutt_engine
step scan_shift_fails python3 scripts/scan_shift_check.py --selftest
step reset_unknowns python3 scripts/reset_xcheck.py
step reset_unknowns_fails python3 scripts/reset_xcheck.py --selftest
step regs_crossing bash scripts/regs_crossing_test.sh
step regs_crossing_fails bash -c 'make build/base/src.done > build/ci/base_src.log && bash scripts/regs_crossing_test.sh --expect-fail build/base/src/rtl/bd_regs.sv'
step lp_reset_unknowns python3 scripts/reset_xcheck.py hutt_engine_lp
step lp_reset_unknowns_fails python3 scripts/reset_xcheck.py hutt_engine_lp --selftest
step machine_paths python3 scripts/check_paths.py
step machine_paths_fails python3 scripts/check_paths.py --selftest
step docs python3 scripts/check_docs.py
step docs_fails python3 scripts/check_docs.py --selftest
step cell_views_fails python3 scripts/check_cell_views.py --selftest
step handoff_sdc_fails python3 scripts/check_handoff_sdc.py --selftest
step antenna_strict_fails python3 scripts/antenna_strict.py --selftest --work build/own_checks/antenna

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
