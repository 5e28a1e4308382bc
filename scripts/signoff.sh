#!/usr/bin/env bash
# Full build of both levels to GDS, the sign-off command on each, the
# hand-off views and the project's own checks.
#
# The flows run at a pinned thread count (FLOW_JOBS, 12), since detailed
# routing and the repairs give the same layout again only at the same count.
# Work that does not feed the next build step runs beside it in a lane of its
# own: the tile's sign-off beside the top's build, and the strict antenna
# deck beside the other own checks. A lane's steps are reported when the
# lane ends.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
flow_jobs=${FLOW_JOBS:-12}
jobs=${SIGNOFF_JOBS:-12}
side_jobs=${SIGNOFF_SIDE_JOBS:-3}
mkdir -p build/checks
rm -f build/checks/*.status
passed=0
failed=0
failures=()

# SIGNOFF_FROM=STEP starts at that step, after a change that leaves the
# earlier steps' results standing (an ECO script, say). The steps before it
# are listed as skipped and are neither passed nor failed.
from=${SIGNOFF_FROM:-}
started=$([ -z "$from" ] && echo 1 || echo 0)
skipped=()

# One step: its output goes to build/checks/NAME.log, its result to
# build/checks/NAME.status.
run_step() {
  local name=$1
  shift
  if [ "$name" = "$from" ]; then
    started=1
  fi
  if [ "$started" = 0 ]; then
    echo "SKIPPED" >"build/checks/$name.status"
    echo "SKIP $name (before $from)"
    return
  fi
  local log=build/checks/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "PASS $((SECONDS - start))" >"build/checks/$name.status"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" >"build/checks/$name.status"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
}

step() {
  run_step "$@"
  count "$1"
}

# A build step that fails ends the run, since every later step would judge
# the layout that an earlier run left behind.
build_step() {
  step "$@"
  if [ "$(cut -d' ' -f1 "build/checks/$1.status")" = FAIL ]; then
    echo "signoff: build step $1 failed, later steps not run"
    exit 1
  fi
}

# A step that never wrote its status (a lane that died) counts as failed.
count() {
  local status=build/checks/$1.status
  if [ -f "$status" ] && [ "$(cut -d' ' -f1 "$status")" = SKIPPED ]; then
    skipped+=("$1")
  elif [ -f "$status" ] && [ "$(cut -d' ' -f1 "$status")" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# BUILD
build_step tile_build make tile-synth tile-floorplan tile-place tile-cts tile-route tile-final NUM_CORES=$flow_jobs
build_step tile_views make tile-abstract NUM_CORES=$flow_jobs

# The tile's sign-off runs beside the top's build.
( run_step tile_signoff signoff run signoff/tf_tile.toml -j "$side_jobs" --record ) &
tile_lane=$!
build_step top_build make top-synth top-floorplan top-place top-cts top-route top-final NUM_CORES=$flow_jobs
build_step top_eco make top-eco NUM_CORES=$flow_jobs
wait "$tile_lane"
count tile_signoff

# SIGN-OFF AND HAND-OFF VIEWS
# The hand-off views are written from the netlists and SPEFs of the top's
# sign-off, and the top's sign-off holds the committed views equal to the
# ones in build/handoff ([[rebuilt]]). A parasitics-only run of the top, in a
# folder of its own beside the tile's recorded run, gives the views their
# inputs. The recorded run then judges the top with the views in place, and
# the manifest is written again against it.
views=$PWD/build/signoff_views
rm -rf "$views"
mkdir -p "$views"
ln -s ../signoff/tf_tile "$views/tf_tile"
step top_views_signoff signoff run signoff/tf_top.toml -j "$jobs" --only parasitics --out "$views/tf_top"
step handoff make handoff HANDOFF_RUN="make signoff" HANDOFF_SIGNOFF="$views" HANDOFF_UNSIGNED=1
step top_signoff signoff run signoff/tf_top.toml -j "$jobs" --record
step handoff_manifest make handoff-manifest HANDOFF_RUN="make signoff"

# OWN CHECKS
# The strict antenna deck takes half an hour on the top; its runs share one
# copy of the deck, so they go one after another.
(
  run_step antenna_strict_selftest make antenna-strict-selftest
  run_step antenna_strict_tile make antenna-strict LEVEL=tf_tile
  run_step antenna_strict_top make antenna-strict LEVEL=tf_top
) &
antenna_lane=$!
step scan_tile make check-scan-tile
step scan_top make check-scan-top
step scan_in_false make check-scan-in-false
step reset_x make check-reset-x
step current_tile make check-current-tile
step current_top make check-current-top
step signal_em make check-signal-em
step signal_em_selftest make check-signal-em-selftest
step layout_tile make check-tile-final
step layout_top make check-top-final
step flat_timing make flat-timing
step view_compare make view-compare
step handoff_check make handoff-check
step chi2_latency make check-chi2-latency-selftest
step reports make reports
step power_report_selftest make report-power-selftest
wait "$antenna_lane"
count antenna_strict_selftest
count antenna_strict_tile
count antenna_strict_top

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
if [ ${#skipped[@]} -gt 0 ]; then
  echo "skipped steps (SIGNOFF_FROM=$from): ${skipped[*]}"
fi
if [ "$started" = 0 ]; then
  echo "signoff: no step is named $from"
  failed=$((failed + 1))
fi
echo "signoff: $passed passed, $failed failed, ${#skipped[@]} skipped"
[ "$failed" -eq 0 ]
