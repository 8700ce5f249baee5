#!/usr/bin/env bash
# usage: scripts/check_scan_shift.sh beam DATABASE_OR_NETLIST
#        scripts/check_scan_shift.sh top DATABASE_OR_NETLIST PARTITION_DATABASE_OR_NETLIST
# a database (.odb) is written out as a netlist first; results go to SCAN_SHIFT_DIR,
# by default build/scanshift/LEVEL
set -uo pipefail
source "$(dirname "$0")/check_common.sh" || { echo "FAIL setup: scripts/check_common.sh not read"; echo FAIL; exit 1; }

level=${1:-}
inputs=()
for input in "${@:2}"; do
  inputs+=("$(realpath -m "$input")")
done
out=${SCAN_SHIFT_DIR:+$(realpath -m "$SCAN_SHIFT_DIR")}
cd "$(dirname "$0")/.."
out=${out:-$PWD/build/scanshift/$level}
export TMPDIR=/tmp

# chain plan of each level, in scan_in order
case $level in
  beam)
    top=brr_beam
    modules=(brr_beam)
    chain_clocks="clk_core clk_smp"
    ;;
  top)
    top=brr_top
    modules=(brr_top brr_beam)
    chain_clocks="clk_core clk_fmt clk_core clk_smp clk_core clk_smp clk_core clk_smp clk_core clk_smp"
    ;;
  *)
    fail "usage: scripts/check_scan_shift.sh beam|top DATABASE_OR_NETLIST [PARTITION_DATABASE_OR_NETLIST]"
    ;;
esac
[ "${#inputs[@]}" -eq "${#modules[@]}" ] || fail "usage: level $level takes ${#modules[@]} databases or netlists"

require_tools openroad yosys verilator python3
[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"
liberty_files
require_inputs "${inputs[@]}" $cells $macros

mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.svh "$out"/*.log "$out"/{cells,macros,ports}.v "$out/scan_chains.txt"
failed=0

# a net that keeps a port's name after the port was moved to another net (the RTL's
# scan_out tie, after stitching) is written as that port, so the netlist would join the
# two; it is renamed here for the simulation and reported
cat > "$out/write_netlist.tcl" <<'TCL'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ports {}
foreach port [$block getBTerms] {
  dict set ports [$port getName] [$port getNet]
  if {[regsub {\[\d+\]$} [$port getName] "" bus]} {
    dict set ports $bus NULL
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $ports $name] && [dict get $ports $name] ne $net} {
    puts "net $name carries the name of port $name without connecting to it"
    $net rename ${name}_net
  }
}
write_verilog $::env(NETLIST)
TCL

# netlists, one per level module
netlists=()
for index in "${!inputs[@]}"; do
  input=${inputs[$index]}
  netlist=$out/${modules[$index]}.v
  case $input in
    *.odb)
      DATABASE=$input NETLIST=$netlist timeout 300 openroad -no_init -no_splash -exit "$out/write_netlist.tcl" \
        > "$out/write_${modules[$index]}.log" 2>&1
      status=$?
      [ $status -eq 0 ] && [ -s "$netlist" ] && ! grep -q '^\[ERROR' "$out/write_${modules[$index]}.log" \
        || fail "netlist: openroad could not write $input, see $out/write_${modules[$index]}.log"
      while read -r line; do
        echo "FAIL netlist: $(basename "$input"): $line, so a netlist written from it joins the two"
        failed=1
      done < <(grep '^net .* carries the name of port' "$out/write_${modules[$index]}.log")
      ;;
    *.v)
      [ "$input" -ef "$netlist" ] || cp "$input" "$netlist" || fail "inputs: $input not copied"
      ;;
    *)
      fail "inputs: $input is neither a database (.odb) nor a netlist (.v)"
      ;;
  esac
  netlists+=("$netlist")
done

# the clock gates come from scripts/scan_shift_cells.sv
liberty_models

# chains traced through the netlist, which also writes the testbench's chain table
python3 scripts/scan_shift_tb.py --top $top --ports "$out/ports.v" --liberty $cells $macros \
  --chain-clocks "$chain_clocks" --out "$out" "${netlists[@]}" > "$out/trace.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/trace.log"
case $status in
  0) ;;
  1) failed=1 ;;
  *) fail "trace: scripts/scan_shift_tb.py exited with $status, see $out/trace.log" ;;
esac

timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --top-module scan_shift_tb -o scan_shift --Mdir "$out/obj" -I"$out" \
  scripts/scan_shift_cells.sv "$out/cells.v" "$out/macros.v" "${netlists[@]}" scripts/scan_shift_tb.sv \
  > "$out/verilator.log" 2>&1 || fail "build: verilator failed, see $out/verilator.log"
echo "PASS build: $(verilator --version | awk '{print $1, $2}'), $(grep -c '' "${netlists[@]}" | awk -F: '{s += $NF} END {print s}') netlist lines"

timeout 600 "$out/obj/scan_shift" +verilator+seed+1 +verilator+rand+reset+2 > "$out/scan_shift.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/scan_shift.log"
[ $status -eq 0 ] || fail "simulation: exited with $status, see $out/scan_shift.log"
grep -q '^scan shift done, [0-9]* cycles per clock, 0 failed' "$out/scan_shift.log" || failed=1
chains=$(echo $chain_clocks | wc -w)
if [ "$(grep -c '^PASS chain ' "$out/scan_shift.log")" -ne "$chains" ]; then
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
