#!/usr/bin/env bash
# usage: scripts/check_reset_release.sh [RTL_DIR] [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/resetcheck/release-$(basename "$rtl")}
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo FAIL
  exit 1
}

command -v verilator > /dev/null || fail "tools: verilator not found"

[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"

files=$(python3 -c '
import json, sys
for name in json.load(open("designs/brr_top.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))
' "$rtl") || fail "sources: designs/brr_top.json not read"
for file in $files; do
  [ -f "$file" ] || fail "sources: $file missing"
done

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  sram_models="$sram_models $srams/$macro.v"
done

rm -rf "$out/obj"
timeout 300 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique \
  --Mdir "$out/obj" --top-module reset_release_tb -o reset_release \
  scripts/reset_release_cells.sv $sram_models $files scripts/reset_release_tb.sv \
  > "$out/verilator.log" 2>&1 || fail "build: verilator failed, see $out/verilator.log"
echo "PASS build: $(verilator --version | awk '{print $1, $2}')"

timeout 120 "$out/obj/reset_release" +verilator+seed+1 > "$out/reset_release.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^  ' "$out/reset_release.log"
if [ $status -ne 0 ]; then
  fail "simulation: exited with $status, see $out/reset_release.log"
fi
if ! grep -q '^reset release done, 0 failed' "$out/reset_release.log"; then
  echo FAIL
  exit 1
fi
if [ "$(grep -c '^PASS ' "$out/reset_release.log")" -ne 4 ]; then
  fail "simulation: expected four passing domains in $out/reset_release.log"
fi
echo PASS
