#!/usr/bin/env bash
# usage: scripts/check_reset_release.sh [RTL_DIR] [OUT_DIR]
#        scripts/check_reset_release.sh --netlist beam NETLIST OUT_DIR
#        scripts/check_reset_release.sh --netlist top NETLIST PARTITION_NETLIST OUT_DIR
set -uo pipefail

fail() {
  echo "FAIL $1"
  echo FAIL
  exit 1
}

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
  [ $# -eq $((3 + ${#modules[@]})) ] || fail "$usage"
  inputs=()
  for input in "${@:3:${#modules[@]}}"; do
    inputs+=("$(realpath -m "$input")")
  done
  out=$(realpath -m "${@: -1}")
  cd "$(dirname "$0")/.."
  export TMPDIR=/tmp

  for tool in verilator yosys python3; do
    command -v $tool > /dev/null || fail "tools: $tool not found"
  done
  [ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  macros=""
  for macro in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
      RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    macros="$macros $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  done
  for file in "${inputs[@]}" $cells $macros; do
    [ -f "$file" ] || fail "inputs: $file missing"
  done

  mkdir -p "$out"
  rm -rf "$out/obj" "$out"/{brr_beam,brr_top,cells,macros,ports}.v "$out"/reset_release_dut.svh \
    "$out"/{cells,trace,verilator,reset_release}.log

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

  yosys -q -l "$out/cells.log" -p "
    read_liberty -ignore_miss_func $cells
    write_verilog -noattr $out/cells.v
    design -reset
    read_liberty -lib $macros
    write_verilog -noattr -blackboxes $out/macros.v
    design -reset
    read_liberty -lib $cells $macros
    write_verilog -noattr -blackboxes $out/ports.v" > /dev/null 2>&1 \
    || fail "cells: yosys failed, see $out/cells.log"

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
