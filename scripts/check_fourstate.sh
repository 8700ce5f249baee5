#!/usr/bin/env bash
# usage: scripts/check_fourstate.sh [RTL_DIR] [OUT_DIR]
#        scripts/check_fourstate.sh --netlist beam NETLIST OUT_DIR
#        scripts/check_fourstate.sh --netlist top NETLIST PARTITION_NETLIST OUT_DIR
set -uo pipefail

fail() {
  echo "FAIL $1"
  echo FAIL
  exit 1
}

if [ "${1:-}" = --netlist ]; then
  level=${2:-}
  usage="usage: scripts/check_fourstate.sh --netlist beam|top NETLIST [PARTITION_NETLIST] OUT_DIR"
  case $level in
    beam) bench=fourstate_beam_tb; modules=(brr_beam) ;;
    top) bench=fourstate_tb; modules=(brr_top brr_beam) ;;
    *) fail "$usage" ;;
  esac
  [ $# -eq $((3 + ${#modules[@]})) ] || fail "$usage"
  inputs=()
  for input in "${@:3:${#modules[@]}}"; do
    inputs+=("$(realpath -m "$input")")
  done
  out=$(realpath -m "${@: -1}")
  cd "$(dirname "$0")/.."
  export TMPDIR=/tmp

  for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "tools: $tool not found"
  done
  [ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  sram_models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
      RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    sram_models="$sram_models $srams/$macro.v"
  done
  for file in "${inputs[@]}" $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $sram_models; do
    [ -f "$file" ] || fail "inputs: $file missing"
  done

  mkdir -p "$out"
  rm -f "$out"/{brr_beam,brr_top,sg13g2_stdcell_delayed}.v "$out"/fourstate.vvp "$out"/{cells,iverilog,fourstate}.log

  # filler, decap and antenna cells have no logic and are left out of the copies
  netlists=()
  for index in "${!inputs[@]}"; do
    netlist=$out/${modules[$index]}.v
    [ "${inputs[$index]}" -ef "$netlist" ] && fail "inputs: ${inputs[$index]} lies where its copy goes"
    grep -v -E '^ sg13g2_(fill_[0-9]+|decap_[0-9]+) [^ ]+ \(\);$|^ sg13g2_antennanp [^ ]+ \(\.A\([^()]*\)\);$' \
      "${inputs[$index]}" > "$netlist" || fail "netlist: ${inputs[$index]} not copied"
    grep -q "^module ${modules[$index]} " "$netlist" || fail "netlist: no module ${modules[$index]} in ${inputs[$index]}"
    removed=$(( $(grep -c '' "${inputs[$index]}") - $(grep -c '' "$netlist") ))
    echo "PASS netlist: ${modules[$index]} from ${inputs[$index]}, $removed filler, decap and antenna cells left out"
    netlists+=("$netlist")
  done

  # The kit's flops and latches change Q with no delay, so a register behind a longer clock
  # buffer chain can take the new value of the register before it. A copy of the cell
  # models gives their Q outputs 100 ps.
  python3 - "$cells/sg13g2_stdcell.v" "$out/sg13g2_stdcell_delayed.v" > "$out/cells.log" 2>&1 <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
edited = []

def delay(match):
    body = match.group(0)
    if re.search(r"\bihp_(dff|latch)\w*\s*\(", body):
        body, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #(0.1) (\1, ", body)
        if count:
            edited.append(re.match(r"module (\w+)", body).group(1))
    return body

text = re.sub(r"^module .*?^endmodule", delay, text, flags=re.S | re.M)
open(sys.argv[2], "w").write(text)
print(" ".join(edited))
PY
  [ $? -eq 0 ] && [ -s "$out/cells.log" ] || fail "cells: no delay given to the kit's flops, see $out/cells.log"
  echo "PASS cells: Q delayed by 100 ps in $(wc -w < "$out/cells.log") flop and latch models"

  iverilog -g2012 -DFUNCTIONAL -s $bench -o "$out/fourstate.vvp" \
    "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_delayed.v" $sram_models "${netlists[@]}" \
    scripts/$bench.sv > "$out/iverilog.log" 2>&1 \
    || fail "compile: iverilog failed, see $out/iverilog.log"
  echo "PASS compile: iverilog $(iverilog -V 2>&1 | head -1 | awk '{print $4}'), netlist of ${modules[0]}"

  timeout 600 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) |^  ' "$out/fourstate.log"
  [ $status -eq 0 ] || fail "simulation: vvp exited with $status, see $out/fourstate.log"
  if ! grep -q '^fourstate done, 0 failed' "$out/fourstate.log" \
      || [ "$(grep -c '^PASS ' "$out/fourstate.log")" -ne 3 ]; then
    echo FAIL
    exit 1
  fi
  echo PASS
  exit 0
fi

cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/resetcheck/fourstate-$(basename "$rtl")}
export TMPDIR=/tmp
mkdir -p "$out"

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
