#!/usr/bin/env bash
# usage: scripts/check_fourstate.sh [RTL_DIR] [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/resetcheck/fourstate-$(basename "$rtl")}
export TMPDIR=/tmp
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo FAIL
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"
[ -n "${FLOW_HOME:-}" ] || fail "setup: FLOW_HOME not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

files=$(python3 -c '
import json, sys
for name in json.load(open("designs/brr_top.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))
' "$rtl") || fail "sources: designs/brr_top.json not read"
for file in $files; do
  [ -f "$file" ] || fail "sources: $file missing"
done

# Icarus 13 stops with a segmentation fault on a size cast around a variable part-select
# (brr_merge, brr_sched), so the RTL is elaborated by yosys and written back as plain
# Verilog. Only proc runs, and every register keeps its reset or its lack of one.
libs="-lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in $macros; do
  libs="$libs $srams/lib/${macro}_typ_1p20V_25C.lib"
done
yosys -q -l "$out/yosys.log" -p "
  read_liberty $libs
  read_slang --top brr_top $(echo $files)
  hierarchy -check -top brr_top
  chformal -remove
  proc
  simplemap t:\$bwmux
  opt_clean
  write_verilog -noattr $out/brr_top_elaborated.v" > /dev/null 2>&1 \
  || fail "elaborate: yosys failed, see $out/yosys.log"
if grep -Eq '^ +\\\$[a-z]' "$out/brr_top_elaborated.v"; then
  fail "elaborate: internal yosys cells left in $out/brr_top_elaborated.v"
fi
echo "PASS elaborate: $(echo $files | wc -w) files of $rtl written as $out/brr_top_elaborated.v"

# kit cells with their specify blocks, SRAMs through their FUNCTIONAL behavioural cores
sram_models=""
for macro in $macros; do
  sram_models="$sram_models $srams/verilog/$macro.v"
done
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
  "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v" $sram_models \
  "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/brr_top_elaborated.v" scripts/fourstate_tb.sv > "$out/iverilog.log" 2>&1 \
  || fail "compile: iverilog failed, see $out/iverilog.log"
echo "PASS compile: iverilog $(iverilog -V 2>&1 | head -1 | awk '{print $4}')"

timeout 60 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^  ' "$out/fourstate.log"
if [ $status -ne 0 ]; then
  fail "simulation: vvp exited with $status, see $out/fourstate.log"
fi
if ! grep -q '^fourstate done, 0 failed' "$out/fourstate.log"; then
  echo FAIL
  exit 1
fi
if [ "$(grep -c '^PASS ' "$out/fourstate.log")" -ne 3 ]; then
  fail "simulation: expected three passing lines in $out/fourstate.log"
fi
echo PASS
