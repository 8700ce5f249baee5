#!/usr/bin/env bash
# usage: scripts/register_duty.sh [RTL_DIR] [OUT_DIR]
# DUTY_REGISTERS may name a register list to probe in place of the one read from the RTL
set -uo pipefail
source "$(dirname "$0")/check_common.sh" || { echo "FAIL setup: scripts/check_common.sh not read"; echo FAIL; exit 1; }
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/records/duty}
mkdir -p "$out"

require_tools yosys verilator python3 timeout

[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"

read_rtl_files "$rtl"
require_inputs tb/brr_tb.sv scripts/reset_release_cells.sv scripts/register_duty.py
liberty_files
require_inputs $cells $macros
sram_verilog
require_inputs $sram_models

# registers after proc, and the same registers after opt_dff, which turns a hold mux into an enable
registers=$out/registers.tsv
if [ -n "${DUTY_REGISTERS:-}" ]; then
  require_inputs "$DUTY_REGISTERS"
  cp "$DUTY_REGISTERS" "$registers"
  echo "PASS registers: list taken from $DUTY_REGISTERS"
else
  yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $cells $macros
    read_slang --keep-hierarchy --top brr_top $(echo $files)
    hierarchy -check -top brr_top
    proc
    write_json $out/registers.json
    opt_clean
    opt_dff -nosdff
    write_json $out/enables.json" > /dev/null 2>&1 \
    || fail "registers: yosys failed, see $out/yosys.log"
  python3 scripts/register_duty.py list "$out/registers.json" "$out/enables.json" --output "$registers" \
    || fail "registers: no register list"
fi

python3 scripts/register_duty.py probe "$registers" --output "$out/register_duty_probe.sv" \
  || fail "probe: not generated"

# the bench with the probe bound into it, built as scripts/check_latency.sh builds it
start=$(date +%s)
rm -rf "$out/obj"
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module brr_tb -o bench \
  scripts/reset_release_cells.sv $sram_models $files tb/brr_tb.sv "$out/register_duty_probe.sv" \
  > "$out/verilator.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E "^%Error.*register_duty_probe" "$out/verilator.log" | head -5 | sed 's/^/  /'
  missing=$(grep -cE "^%Error.*register_duty_probe.*(Can't find|not found)" "$out/verilator.log")
  [ "$missing" -gt 0 ] && fail "probe: $missing registers of $registers not found in the bench, see $out/verilator.log"
  fail "build: verilator exited with $status, see $out/verilator.log"
fi
echo "PASS build: $(verilator --version | awk '{print $1, $2}') in $(( $(date +%s) - start )) s"

# one workload run
start=$(date +%s)
log=$out/workload.log
timeout 600 "$out/obj/bench" +verilator+seed+1 +test=workload > "$log" 2>&1
status=$?
bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -1)
echo "  bench verdict: ${bench:-none}"
[ $status -eq 0 ] || fail "workload: bench exited with $status, see $log"
[ "$bench" = "BENCH PASS" ] || fail "workload: no pass verdict, see $log"
echo "PASS workload: $(grep -E '^FIGURE line_cycles' "$log"), run in $(( $(date +%s) - start )) s"

python3 scripts/register_duty.py report "$registers" "$log" --output-dir "$out" | tee "$out/report.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "duty: see $out/report.txt"
echo PASS
