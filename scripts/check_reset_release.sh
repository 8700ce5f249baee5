#!/usr/bin/env bash
# usage: scripts/check_reset_release.sh [RTL_DIR] [OUT_DIR]
#        scripts/check_reset_release.sh --netlist beam NETLIST OUT_DIR
#        scripts/check_reset_release.sh --netlist top NETLIST PARTITION_NETLIST OUT_DIR
set -uo pipefail
source "$(dirname "$0")/check_common.sh" || { echo "FAIL setup: scripts/check_common.sh not read"; echo FAIL; exit 1; }

if [ "${1:-}" = --netlist ]; then
  level=${2:-}
  usage="usage: scripts/check_reset_release.sh --netlist beam|top NETLIST [PARTITION_NETLIST] OUT_DIR"

  # the partition's reset ports are already synchronized, so it may add no register stage
  # and every flop must leave reset on the first own edge after its port
  case $level in
    beam) top=brr_beam; modules=(brr_beam); limit=1; domains=2 ;;
    top) top=brr_top; modules=(brr_top brr_beam); limit=3; domains=4 ;;
    *) fail "$usage" ;;
  esac
  netlist_arguments "$@"
  cd "$(dirname "$0")/.."
  export TMPDIR=/tmp

  require_tools verilator yosys python3
  [ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"
  liberty_files
  require_inputs "${inputs[@]}" $cells $macros

  mkdir -p "$out"
  rm -rf "$out/obj" "$out"/{brr_beam,brr_top,cells,macros,ports}.v "$out"/reset_release_dut.svh \
    "$out"/{cells,trace,verilator,reset_release}.log

  copy_netlists
  liberty_models

  # every flop reset pin, grouped by the reset port that it is traced back to
  python3 scripts/reset_release_nets.py --top $top --ports "$out/ports.v" --liberty $cells $macros \
    --limit $limit --out "$out" "${netlists[@]}" > "$out/trace.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) |flops have their reset pin tied high' "$out/trace.log"
  case $status in
    0) failed=0 ;;
    1) failed=1 ;;
    *) fail "trace: scripts/reset_release_nets.py exited with $status, see $out/trace.log" ;;
  esac

  timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT --x-initial unique -DNETLIST --top-module reset_release_tb -o reset_release \
    --Mdir "$out/obj" -I"$out" scripts/scan_shift_cells.sv "$out/cells.v" "$out/macros.v" \
    "${netlists[@]}" scripts/reset_release_tb.sv \
    > "$out/verilator.log" 2>&1 || fail "build: verilator failed, see $out/verilator.log"
  echo "PASS build: $(verilator --version | awk '{print $1, $2}'), netlist of $top"

  timeout 600 "$out/obj/reset_release" +verilator+seed+1 +verilator+rand+reset+2 > "$out/reset_release.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) |^  ' "$out/reset_release.log"
  [ $status -eq 0 ] || fail "simulation: exited with $status, see $out/reset_release.log"
  grep -q '^reset release done, 0 failed' "$out/reset_release.log" || failed=1
  [ "$(grep -c '^PASS ' "$out/reset_release.log")" -eq $domains ] || failed=1
  if [ $failed -ne 0 ]; then
    echo FAIL
    exit 1
  fi
  echo PASS
  exit 0
fi

cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/resetcheck/release-$(basename "$rtl")}
mkdir -p "$out"

require_tools verilator

[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"

read_rtl_files "$rtl"
sram_verilog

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
