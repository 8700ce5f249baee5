#!/usr/bin/env bash
# usage: scripts/bench_cases.sh RTL TAPS OUT_DIR [CASE...]
# RTL is a folder or a git revision, CASE a bench run or a case in one (those of "repairs" and
# the cases appended to other runs), by default the runs of designs/brr_top.json; the bench
# and cases come from this checkout
set -uo pipefail
source "$(dirname "$0")/check_common.sh" || { echo "FAIL setup: scripts/check_common.sh not read"; echo FAIL; exit 1; }
cd "$(dirname "$0")/.."

usage="usage: scripts/bench_cases.sh RTL TAPS OUT_DIR [CASE...]"
[ $# -ge 3 ] || fail "$usage"
rtl=$1
taps=$2
out=$(realpath -m "$3")
shift 3
[[ $taps =~ ^[34]$ ]] || fail "setup: TAPS must be 3 or 4, not $taps"

require_tools verilator git python3
[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"
[ -f tb/brr_tb.sv ] || fail "sources: tb/brr_tb.sv missing"

rm -rf "$out/rtl" "$out/revision" "$out/obj"
mkdir -p "$out"

# sources: a folder as it stands, or a revision's rtl/ with its own file list
design=designs/brr_top.json
if [ -d "$rtl" ]; then
  cp -r "$rtl" "$out/rtl" || fail "sources: $rtl not copied"
  source_name=$rtl
elif revision=$(git rev-parse --verify -q "$rtl^{commit}"); then
  mkdir -p "$out/revision"
  git archive "$revision" rtl designs/brr_top.json | tar -x -C "$out/revision" \
    || fail "sources: git archive of $rtl failed"
  cp -r "$out/revision/rtl" "$out/rtl"
  design=$out/revision/designs/brr_top.json
  source_name="revision ${revision:0:7}"
else
  fail "sources: $rtl is neither a folder nor a git revision"
fi

# the bench can't set parameters, so the copy takes TAPS as the default of both levels
for module in brr_top brr_beam; do
  file=$out/rtl/$module.sv
  [ -f "$file" ] || fail "sources: $file missing"
  sed -i -E "0,/parameter int TAPS = [0-9]+/s//parameter int TAPS = $taps/" "$file"
  grep -q "parameter int TAPS = $taps" "$file" || fail "sources: no TAPS parameter in $module.sv"
done

files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.replace("rtl/", sys.argv[2] + "/", 1))
' "$design" "$out/rtl") || fail "sources: $design not read"
for file in $files; do
  [ -f "$file" ] || fail "sources: $file missing"
done

if [ $# -eq 0 ]; then
  runs=$(python3 -c '
import json
for arg in json.load(open("designs/brr_top.json"))["bench"]["plusargs"]:
    if arg.startswith("+test="):
        print(arg[len("+test="):])
') || fail "sources: bench runs not read from designs/brr_top.json"
  set -- $runs
fi
[ $# -gt 0 ] || fail "sources: no cases"

sram_verilog

# one build, with the sign-off command's options
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DBRR_TAPS=$taps \
  --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module brr_tb -o bench \
  scripts/reset_release_cells.sv $sram_models $files tb/brr_tb.sv \
  > "$out/verilator.log" 2>&1 || fail "build: verilator failed, see $out/verilator.log"
echo "PASS build: $source_name at TAPS = $taps, $(verilator --version | awk '{print $1, $2}')"

failed=0
cases=tests/cases/taps$taps
for case in "$@"; do
  log=$out/$case.log
  # a case is found by its command's comment, and its number within its run in field a
  found=$(grep -H -m 1 -E "^[0-9a-f]{32} // case $case\$" "$cases"/*.cmd 2> /dev/null | head -1)
  if [ -f "$cases/$case.cmd" ]; then
    run="+test=$case"
  elif [ -n "$found" ]; then
    number=${found#*:}
    run="+test=$(basename "${found%%:*}" .cmd) +case=$((16#${number:4:4}))"
  else
    echo "FAIL $case: no run or case of that name in $cases"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s%N)
  timeout 300 "$out/obj/bench" +verilator+seed+1 $run +period_ns=9.523 > "$log" 2>&1
  status=$?
  tenths=$((($(date +%s%N) - start) / 100000000))
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -1)
  # verilator's own report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS $case ($((tenths / 10)).$((tenths % 10)) s)"
  elif [ -n "$verdict" ] && [ "$verdict" != "BENCH PASS" ]; then
    echo "FAIL $case: ${verdict#BENCH FAIL * }"
    failed=$((failed + 1))
  else
    echo "FAIL $case: no verdict, exit $status, see $log"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  fail "cases: $failed of $# at TAPS = $taps"
fi
echo PASS
