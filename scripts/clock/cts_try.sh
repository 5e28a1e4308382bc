#!/usr/bin/env bash
# One clock tree try at the CTS stage: copies the placed database of the base
# variant into a variant of its own, builds the tree there with the given
# CTS_ARGS, and writes the tree's figures (tree_metrics.sh) beside the
# variant's logs, with the flow's last setup and hold slack after the tree.
# Usage: cts_try.sh tf_tile|tf_top VARIANT "CTS_ARGS" [MAKE_VAR=VALUE ...]
# Threads: CTS_TRY_JOBS (default 4). Activity: CTS_TRY_ACTIVITY, a sign-off
# activity.tcl of the same level (default: none).
set -eu
cd "$(dirname "$0")/../.."
level=$1; variant=$2; cts_args=$3; shift 3
case $level in
  tf_tile) config=flow/tf_tile/config.mk ;;
  tf_top) config=flow/tf_top/config.mk ;;
  *) echo "cts_try: unknown level $level"; exit 2 ;;
esac
work=$PWD/build/flow/$level
base=$work/results/ihp-sg13g2/$level/base
results=$work/results/ihp-sg13g2/$level/$variant
logs=$work/logs/ihp-sg13g2/$level/$variant
mkdir -p "$results" "$logs" "$work/reports/ihp-sg13g2/$level/$variant"
cp "$base/3_place.odb" "$base/3_place.sdc" "$results/"
for f in "$base"/*.lib "$base"/*.lef; do [ -e "$f" ] && cp "$f" "$results/"; done
make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=$config \
  WORK_HOME=$work FLOW_VARIANT=$variant NUM_CORES=${CTS_TRY_JOBS:-4} \
  CTS_ARGS="$cts_args" "$@" do-4_1_cts >"$logs/cts_try.log" 2>&1
out=$logs/tree_metrics.txt
scripts/clock/tree_metrics.sh "$results/4_1_cts.odb" "$results/3_place.sdc" "$out" "${CTS_TRY_ACTIVITY:-}" >/dev/null
{
  echo "variant $variant"
  echo "cts_args $cts_args"
  [ $# -gt 0 ] && echo "make_vars $*"
  grep -E '^(worst slack|wns|tns)' "$logs/4_1_cts.log" | tail -n 4 | sed 's/^/flow_/'
  cat "$out"
} >"$logs/cts_try.txt"
cat "$logs/cts_try.txt"
