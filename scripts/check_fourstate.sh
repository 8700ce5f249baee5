#!/usr/bin/env bash
# usage: scripts/check_fourstate.sh [RTL_DIR] [OUT_DIR]
#        scripts/check_fourstate.sh --netlist beam NETLIST OUT_DIR
#        scripts/check_fourstate.sh --netlist top NETLIST PARTITION_NETLIST OUT_DIR
set -uo pipefail
source "$(dirname "$0")/check_common.sh" || { echo "FAIL setup: scripts/check_common.sh not read"; echo FAIL; exit 1; }

if [ "${1:-}" = --netlist ]; then
  level=${2:-}
  usage="usage: scripts/check_fourstate.sh --netlist beam|top NETLIST [PARTITION_NETLIST] OUT_DIR"
  case $level in
    beam) bench=fourstate_beam_tb; modules=(brr_beam) ;;
    top) bench=fourstate_tb; modules=(brr_top brr_beam) ;;
    *) fail "$usage" ;;
  esac
  netlist_arguments "$@"
  cd "$(dirname "$0")/.."
  export TMPDIR=/tmp

  require_tools iverilog vvp python3
  [ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  sram_verilog
  require_inputs "${inputs[@]}" $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $sram_models

  mkdir -p "$out"
  rm -f "$out"/{brr_beam,brr_top,sg13g2_stdcell_delayed}.v "$out"/fourstate.vvp "$out"/{cells,iverilog,fourstate}.log

  copy_netlists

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

  iverilog -g2012 -DFUNCTIONAL -Iscripts -s $bench -o "$out/fourstate.vvp" \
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

require_tools yosys iverilog vvp

[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"
[ -n "${FLOW_HOME:-}" ] || fail "setup: FLOW_HOME not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

read_rtl_files "$rtl"

# Icarus 13 stops with a segmentation fault on a size cast around a variable part-select
# (brr_merge, brr_sched), so the RTL is elaborated by yosys and written back as plain
# Verilog. Only proc runs, and every register keeps its reset or its lack of one.
libs="-lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in $sram_macros; do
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
sram_verilog
iverilog -g2012 -DFUNCTIONAL -Iscripts -s fourstate_tb -o "$out/fourstate.vvp" \
  "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v" $sram_models \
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
