#!/usr/bin/env bash
# Full build of both levels to GDS, the sign-off command on each, and the project's own checks.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs=${SIGNOFF_JOBS:-8}
mkdir -p build/checks
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/checks/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
}

# BUILD
step tile_build make tile-synth tile-floorplan tile-place tile-cts tile-route tile-final NUM_CORES=$jobs
step tile_views make tile-abstract NUM_CORES=$jobs
step top_build make top-synth top-floorplan top-place top-cts top-route top-final NUM_CORES=$jobs
step top_eco make top-eco NUM_CORES=$jobs

# SIGN-OFF
step tile_signoff signoff run signoff/tf_tile.toml -j "$jobs" --record
step top_signoff signoff run signoff/tf_top.toml -j "$jobs" --record

# OWN CHECKS
step scan_tile make check-scan-tile
step scan_top make check-scan-top
step scan_in_false make check-scan-in-false
step reset_x make check-reset-x
step current_tile make check-current-tile
step current_top make check-current-top
step layout_tile make check-tile-final
step layout_top make check-top-final
step flat_timing make flat-timing
step view_compare make view-compare
step antenna_strict_selftest make antenna-strict-selftest
step antenna_strict_tile make antenna-strict LEVEL=tf_tile
step antenna_strict_top make antenna-strict LEVEL=tf_top
step chi2_latency make check-chi2-latency-selftest
step reports make reports

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
