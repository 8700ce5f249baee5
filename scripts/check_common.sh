# shellcheck shell=bash
# sourced by the check scripts, so fail here ends the calling script

fail() {
  echo "FAIL $1"
  echo FAIL
  exit 1
}

require_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "tools: $tool not found"
  done
}

require_inputs() {
  local file
  for file in "$@"; do
    [ -f "$file" ] || fail "inputs: $file missing"
  done
}

sram_macros="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

# brr_top's source files from designs/brr_top.json, with rtl/ replaced by the given folder
read_rtl_files() {
  local file
  files=$(python3 -c '
import json, sys
for name in json.load(open("designs/brr_top.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))
' "$1") || fail "sources: designs/brr_top.json not read"
  for file in $files; do
    [ -f "$file" ] || fail "sources: $file missing"
  done
}

# behavioural SRAM models, which need FUNCTIONAL defined
sram_verilog() {
  local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local macro
  sram_models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in $sram_macros; do
    sram_models="$sram_models $srams/$macro.v"
  done
}

# typical-corner Liberty of the standard cells and the SRAMs
liberty_files() {
  local macro
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  macros=""
  for macro in $sram_macros; do
    macros="$macros $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  done
}

# --netlist LEVEL NETLIST... OUT_DIR, with one netlist for each entry of modules
netlist_arguments() {
  local input
  [ $# -eq $((3 + ${#modules[@]})) ] || fail "$usage"
  inputs=()
  for input in "${@:3:${#modules[@]}}"; do
    inputs+=("$(realpath -m "$input")")
  done
  out=$(realpath -m "${@: -1}")
}

# filler, decap and antenna cells have no logic and are left out of the copies
copy_netlists() {
  local index netlist removed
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
}

# cell models from the Liberty, macros as empty modules, and the port list of both
liberty_models() {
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
}
