#!/usr/bin/env bash
# Clock tree figures of a database at the three corners (tree_metrics.tcl).
# Usage: tree_metrics.sh ODB SDC OUT [ACTIVITY]
# SDC is read with ::clock_tree_built set; MACRO_LIBS_<CORNER> may name the
# macros' views. Writes OUT (the typical session's figures, then the
# latencies of the other two).
set -eu
odb=$1; sdc=$2; out=$3; activity=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
declare -A lib=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
pids=()
for corner in typ slow fast; do
  libs="$platform/lib/sg13g2_stdcell_${lib[$corner]}.lib"
  for m in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    f=$platform/lib/${m}_${lib[$corner]/m40C/m55C}.lib
    libs="$libs $f"
  done
  extra_var=MACRO_LIBS_${corner^^}
  libs="$libs ${!extra_var:-}"
  TREE_ODB=$odb TREE_SDC=$sdc TREE_CORNER=$corner TREE_LIBS=$libs \
    TREE_ACTIVITY=$([ $corner = typ ] && echo "$activity" || true) \
    TREE_DUMP=$([ $corner = typ ] && echo "${TREE_DUMP:-}" || true) \
    TREE_RC=${TREE_RC:-$platform/setRC.tcl} TREE_OUT=$out.$corner \
    openroad -exit -no_splash -threads 2 "$here/tree_metrics.tcl" >"$out.$corner.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
cat "$out.typ" >"$out"
grep -E '^(latency|port_skew|port_skew_flops)_' "$out.slow" "$out.fast" | sed 's/^[^:]*://' >>"$out"
for corner in typ slow fast; do
  grep -q '^done' "$out.$corner" || { echo "tree_metrics: the $corner session did not finish ($out.$corner.log)"; status=1; }
done
cat "$out"
exit $status
