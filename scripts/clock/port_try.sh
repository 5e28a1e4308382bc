#!/usr/bin/env bash
# The top's tree steps on the tree builder's snapshot in the variant VARIANT
# (port_try.tcl), then the tree's figures at the three corners, port skew
# among them (tree_metrics.sh).
# Usage: port_try.sh VARIANT; threads: PORT_TRY_JOBS (default 4).
set -eu
cd "$(dirname "$0")/../.."
variant=$1
work=$PWD/build/flow/tf_top
results=$work/results/ihp-sg13g2/tf_top/$variant
logs=$work/logs/ihp-sg13g2/tf_top/$variant
tile=$PWD/build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base
test -f "$results/4_1_pre_repair_hold_setup.odb"
make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/tf_top/config.mk \
  WORK_HOME=$work FLOW_VARIANT=$variant NUM_CORES=${PORT_TRY_JOBS:-4} \
  RUN_SCRIPT=$PWD/scripts/clock/port_try.tcl RUN_LOG_NAME_STEM=4_port_try run >/dev/null 2>&1 || true
grep -q '^port_try: done' "$logs/4_port_try.log" || { tail -n 20 "$logs/4_port_try.log"; exit 1; }
grep -E '^(Branch of|Port registers|Mean clock|Clock gates moved|Delay cells|Clock drivers sized|Clock fanout)' "$logs/4_port_try.log"
MACRO_LIBS_SLOW=$tile/tf_tile_slow.lib MACRO_LIBS_FAST=$tile/tf_tile_fast.lib MACRO_LIBS_TYP=$tile/tf_tile_typ.lib \
  \
  scripts/clock/tree_metrics.sh "$results/4_port_try.odb" "$results/4_1_pre_repair_hold_setup.sdc" \
  "$logs/port_try_metrics.txt" "${PORT_TRY_ACTIVITY:-}"
