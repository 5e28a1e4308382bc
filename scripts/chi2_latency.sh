#!/usr/bin/env bash
# Usage: scripts/chi2_latency.sh OUT_DIR [PATCH]
# With PATCH, the bench runs on a patched copy of rtl/ in OUT_DIR.
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "chi2_latency: FAIL $*"
  exit 1
}

out=${1:-}
[ -n "$out" ] || fail "no output folder given"
patch_file=${2:-}
mkdir -p "$out" || fail "cannot create $out"

# TOOLS AND KIT
for tool in verilator python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -f "$cells/sg13g2_stdcell.v" ] && [ -f "$cells/sg13g2_udp.v" ] || fail "kit cell models not found under $cells"
awk '/^module sg13g2_(slgcp_1|dllrq_1) /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$out/kit_cells.v"
[ "$(grep -c '^module' "$out/kit_cells.v")" -eq 2 ] || fail "kit models of sg13g2_slgcp_1 and sg13g2_dllrq_1 not found"

# SOURCES
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.txt" ||
  fail "design.json not read"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt" ||
  fail "design.json not read"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "$patch_file not found"
  rm -rf "$out/copy"
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/" || fail "cannot copy rtl"
  patch -s -p1 -d "$out/copy" < "$patch_file" || fail "$patch_file does not apply"
  diff -rq rtl "$out/copy/rtl" > /dev/null && fail "$patch_file changes nothing"
  sed -i "s|^|$out/copy/|" "$out/files.txt"
  # One run is enough to show the assertion firing.
  grep -x '+test=duplicate' "$out/runs.txt" > "$out/runs.tmp" || fail "no +test=duplicate run in design.json"
  mv "$out/runs.tmp" "$out/runs.txt"
fi

# BUILD
# The checker is bound into tf_tile. The sign-off bench cannot hold it,
# because it reaches inside the design and the netlists lack its signals.
rm -rf "$out/obj"
if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --Mdir "$out/obj" --top-module tf_tb -o bench \
    tb/tf_tb.sv tb/tf_chi2_latency.sv $(cat "$out/files.txt") tb/models/*.v \
    "$out/kit_cells.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  fail "build error, see $out/build.log"
fi

# RUNS
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
  fail "design.json not read"
failed=0
checked=0
index=0
while read -r run; do
  index=$((index + 1))
  log="$out/run$index.log"
  timeout 300 "$out/obj/bench" $run +period_ns=$period > "$log" 2>&1
  status=$?
  first_error=$(grep -m1 -E '^(\[[0-9]+\] )?%Error|^FAIL |^BENCH FAIL' "$log")
  worst=$(sed -n 's/^chi2_latency .* at most \([0-9]*\) edges .*/\1/p' "$log" | sort -n | tail -1)
  count=$(sed -n 's/^chi2_latency .*: \([0-9]*\) combinations,.*/\1/p' "$log" | awk '{sum += $1} END {print sum + 0}')
  if [ $status -eq 0 ] && [ -z "$first_error" ] && [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] && [ -n "$worst" ]; then
    echo "chi2_latency: $run: pass, $count combinations, at most $worst edges"
    checked=$((checked + ${count:-0}))
  else
    echo "chi2_latency: $run: fail (status $status), ${first_error:-no BENCH PASS or latency summary}, see $log"
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"

[ $index -gt 0 ] || fail "no run"
[ $failed -eq 0 ] || fail "$failed of $index runs failed"
[ $checked -gt 0 ] || fail "no combination reached the select loop"
echo "chi2_latency: PASS, $index runs, $checked combinations"
