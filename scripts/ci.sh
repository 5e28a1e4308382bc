#!/usr/bin/env bash
# Landing checks: model, cases, sign-off function groups, tile through global placement, early sign-off.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}


step model python3 model/test_model.py
step cases make -s check-cases
step chi2_latency make -s check-chi2-latency-selftest
step integration_figures_selftest make -s integration-figures-selftest
step function signoff run signoff/tf_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_function
step tile_gpl make -s tile-gpl
step tile_floorplan make -s check-floorplan
step floorplan_selftest make -s check-floorplan-selftest
step tile_abstract make -s tile-place tile-abstract TILE_ABSTRACT_STAGE=3_place
step tile_early signoff run signoff/tf_tile.toml --early "$(make -s -f Makefile print-tile-gpl-odb)" -j 8 --out build/ci/signoff_tile_early
step top_gpl make -s top-synth top-gpl
step top_floorplan make -s check-top-floorplan
step top_floorplan_selftest make -s check-top-floorplan-selftest
step top_early signoff run signoff/tf_top.toml --early "$(make -s -f Makefile print-top-gpl-odb)" -j 8 --out build/ci/signoff_top_early

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
