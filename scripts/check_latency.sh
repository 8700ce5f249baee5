#!/usr/bin/env bash
# usage: scripts/check_latency.sh [RTL_DIR] [OUT_DIR]
# LATENCY_LIMIT (core cycles, default 14) and LATENCY_TESTS (bench runs, default all) may be set
set -uo pipefail
source "$(dirname "$0")/check_common.sh" || { echo "FAIL setup: scripts/check_common.sh not read"; echo FAIL; exit 1; }
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/latency/$(basename "$rtl")}
limit=${LATENCY_LIMIT:-14}
mkdir -p "$out"

require_tools verilator

[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"

read_rtl_files "$rtl"
tests=${LATENCY_TESTS:-$(python3 -c '
import json
for arg in json.load(open("designs/brr_top.json"))["bench"]["plusargs"]:
    if arg.startswith("+test="):
        print(arg[len("+test="):])
')} || fail "sources: bench runs not read from designs/brr_top.json"
[ -n "$tests" ] || fail "sources: no bench runs"

for file in tb/brr_tb.sv scripts/latency_probe.sv; do
  [ -f "$file" ] || fail "sources: $file missing"
done

sram_verilog

# the bench with the probe bound into it, built with the sign-off command's options
rm -rf "$out/obj"
timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module brr_tb -o bench \
  scripts/reset_release_cells.sv $sram_models $files tb/brr_tb.sv scripts/latency_probe.sv \
  > "$out/verilator.log" 2>&1 || fail "build: verilator failed, see $out/verilator.log"
echo "PASS build: $(verilator --version | awk '{print $1, $2}'), limit $limit core cycles"

# one run per bench test
failed=0
for test in $tests; do
  log=$out/$test.log
  timeout 300 "$out/obj/bench" +verilator+seed+1 +test=$test +latency_limit=$limit > "$log" 2>&1
  status=$?
  grep -E "^LATENCY (ERROR )?$test" "$log" | sed 's/^/  /'
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -1)
  echo "  bench verdict: ${bench:-none}"
  verdict=$(grep -E "^(PASS|FAIL) latency $test:" "$log")
  if [ $status -ne 0 ] || [ "$(echo "$verdict" | grep -c .)" -ne 1 ]; then
    echo "FAIL $test: no latency verdict, exit $status, see $log"
    failed=$((failed + 1))
  elif [[ $verdict == FAIL* ]]; then
    echo "FAIL ${verdict#FAIL latency }"
    failed=$((failed + 1))
  else
    echo "PASS ${verdict#PASS latency }"
  fi
done

if [ $failed -ne 0 ]; then
  fail "latency: $failed of $(echo $tests | wc -w) bench runs"
fi
echo PASS
