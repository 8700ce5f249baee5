#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export jobs=${CI_JOBS:-8}
export mutants=${CI_MUTANTS:-1}
step_limit=${CI_STEP_LIMIT:-2400}
export out=build/ci
export placed=build/beam/4_place.odb
mkdir -p "$out/logs" "$out/bad"

export TMPDIR=/tmp
passed=0
failed=0
results=()

# a step runs its command with the output in its own log, and counts as passed or failed;
# a hung tool is stopped at the step's time limit, which fails the step
step() {
  local name=$1
  shift
  local log=$out/logs/$name.log
  local start=$SECONDS
  echo "== $name"
  if timeout -k 60 "$step_limit" bash -c '"$@"' "$name" "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    results+=("$(printf '%-36s pass %6d s' "$name" $((SECONDS - start)))")
    echo "   pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    results+=("$(printf '%-36s FAIL %6d s' "$name" $((SECONDS - start)))")
    echo "   FAIL, $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

needs() {
  local file
  for file in "$@"; do
    if [ ! -e "$file" ]; then
      echo "missing input $file"
      return 1
    fi
  done
}

openroad_script() {
  openroad -no_init -no_splash -exit "$1"
}

# signoff exits 0 on PARTIAL and OPEN, so the verdict line decides
signoff_partial() {
  local output=$1
  shift
  signoff run "$@" -j "$jobs" --out "$output" | tee "$output.txt"
  if grep -q '^FAIL' "$output.txt"; then
    echo "a check failed"
    return 1
  fi
  if ! tail -1 "$output.txt" | grep -q '^SIGNOFF PARTIAL'; then
    echo "verdict is not SIGNOFF PARTIAL"
    return 1
  fi
}

function_run() {
  local config=$1 output=$2
  local only=lock,design,bench,coverage
  if [ "$mutants" = 1 ]; then
    only=$only,mutants
  fi
  signoff_partial "$output" "$config" --only "$only"
}

early_run() {
  local config=$1 input=$2 output=$3
  needs "$input" || return 1
  signoff_partial "$output" "$config" --early "$input"
}

check_flow() {
  needs "$placed" "$1" || return 1
  DATABASE=$placed SDC_FILE=$1 openroad_script scripts/check_flow.tcl
}

check_floorplan() {
  needs "$placed" || return 1
  DATABASE=$placed openroad_script scripts/check_floorplan.tcl
}

# a bad input passes when its check fails normally (exit 1) and prints the expected line
expect_failure() {
  local expected=$1 report=$2
  shift 2
  local status=0
  "$@" > "$report" 2>&1 || status=$?
  cat "$report"
  if [ "$status" -ne 1 ]; then
    echo "check exited with $status, expected 1"
    return 1
  fi
  if ! grep -Eq "^$expected" "$report"; then
    echo "no line starting with '$expected'"
    return 1
  fi
}

bad_database() {
  local fault=$1 check=$2 expected=$3
  local copy=$out/bad/$fault.odb
  needs "$placed" || return 1
  rm -f "$copy"
  DATABASE=$placed BAD_DATABASE=$copy FAULT=$fault openroad_script scripts/bad_floorplan.tcl || return 1
  DATABASE=$copy LOG_DIR=build/beam/logs expect_failure "$expected" "$out/bad/$fault.txt" openroad_script "$check"
}

bad_constraints() {
  local fault=$1 expected=$2
  local copy=$out/bad/$fault.sdc
  needs "$placed" || return 1
  tclsh scripts/bad_source.tcl "$fault" constraints/brr_beam_func.sdc "$copy" || return 1
  DATABASE=$placed SDC_FILE=$copy expect_failure "$expected" "$out/bad/$fault.txt" openroad_script scripts/check_flow.tcl
}

model_tests() {
  python3 -m pytest -q model
}

bad_flow_setting() {
  local copy=$out/bad/Makefile
  needs "$placed" || return 1
  tclsh scripts/bad_source.tcl upper_flow_layer Makefile "$copy" || return 1
  DATABASE=$placed MAKEFILE=$copy expect_failure "FAIL routing layers: .*allows TopMetal1" \
    "$out/bad/upper_flow_layer.txt" openroad_script scripts/check_floorplan.tcl
}

# a scratch copy of the RTL with one reset fault, which the check must fail
bad_rtl() {
  local fault=$1 check=$2 expected=$3
  scripts/bad_reset_rtl.sh "$out/bad/rtl" > /dev/null || return 1
  expect_failure "$expected" "$out/bad/$fault.txt" "$check" "$out/bad/rtl/$fault" "$out/bad/$fault-run"
}

bad_latency() {
  LATENCY_LIMIT=11 LATENCY_TESTS=workload expect_failure "FAIL workload: [0-9]+ cells over 11 core cycles" \
    "$out/bad/latency.txt" scripts/check_latency.sh rtl "$out/bad/latency-run"
}

export -f bad_rtl bad_latency
export -f needs openroad_script signoff_partial function_run early_run check_flow check_floorplan \
  expect_failure bad_database bad_constraints model_tests bad_flow_setting

# reference model
step model-pytest model_tests
step fourstate scripts/check_fourstate.sh
step reset-release scripts/check_reset_release.sh
step bad-no-reset bad_rtl no_reset scripts/check_fourstate.sh "FAIL idle after reset: [1-9]"
step bad-extra-stage bad_rtl extra_stage scripts/check_reset_release.sh "FAIL smp: .* to 4 clk_smp edges"

# read-to-FIFO latency in the bench's runs, and a limit below it that must fail
step latency scripts/check_latency.sh rtl "$out/latency"
step bad-latency bad_latency
step register-duty make register-duty BUILD=build
step bad-register-duty make bad-register-duty BUILD=build

# stricter antenna deck on generated gates: bare and Metal3-joined fail, Metal2-joined passes
step bad-antenna-strict make bad-antenna-strict BUILD=build

# testbench against the model, on both configurations
step top-function function_run signoff/brr_top.toml "$out/top-function"
step beam-function function_run signoff/brr_beam.toml "$out/beam-function"

# repair cases at TAPS = 4, and on release 1.2's RTL, where each of them must fail
repair_cases="events_before_priming priming_after_reset smp_reset_after_restart late_window_release
  release_enable_swap release_reload release_smp_reset release_smp_reset_resumed drop_stale_slot drop_smp_reset
  cfg_reset_line_start"
step repairs-taps4 scripts/bench_cases.sh rtl 4 "$out/repairs-taps4" repairs
step bad-release12-repairs expect_failure "FAIL cases: 11 of 11 at TAPS = 3" "$out/bad/release12.txt" \
  scripts/bench_cases.sh 146ccb4 3 "$out/bad/release12" $repair_cases

# runs with appended cases at TAPS = 4, and on the RTL before the stale-slot repair, where
# each of them must fail but reset_sweep, whose case passes there too
step appended-taps4 scripts/bench_cases.sh rtl 4 "$out/appended-taps4" smp_stops beam_gate reset_each \
  reset_sweep reset_all overrun
step bad-stale-slots expect_failure "FAIL cases: 5 of 5 at TAPS = 3" "$out/bad/stale-slots.txt" \
  scripts/bench_cases.sh 5c388c0 3 "$out/bad/stale-slots" smp_stops beam_gate reset_each reset_all overrun

# windows whose sof comes before their own descriptor has crossed, after an smp reset, a
# restart and a core reset: each case must fail on the RTL before the writer waited for them
step bad-early-windows expect_failure "FAIL cases: 3 of 3 at TAPS = 3" "$out/bad/early-windows.txt" \
  scripts/bench_cases.sh 3cbea9e 3 "$out/bad/early-windows" early_window_smp early_window_restart early_window_core

# partition flow through global placement
step beam-synth make beam-synth THREADS="$jobs"
step beam-floorplan make beam-floorplan THREADS="$jobs"
step beam-pdn make beam-pdn THREADS="$jobs"
step beam-place make beam-place THREADS="$jobs"

# own checks on the placed partition
step check-flow-func check_flow constraints/brr_beam_func.sdc
step check-flow-shift check_flow constraints/brr_beam_shift.sdc
step check-floorplan check_floorplan
step scan-shift env SCAN_SHIFT_DIR="$out/scan-shift" scripts/check_scan_shift.sh beam "$placed"
step bad-scan-chain scripts/bad_scan_chain.sh "$placed" "$out/bad/scan"

# each check must fail on a copy with one fault
step bad-rotated-macro bad_database rotated_macro scripts/check_floorplan.tcl "FAIL macro orientation: u_buf1.u_ram is R0, planned R180"
step bad-north-beam-pin bad_database north_beam_pin scripts/check_floorplan.tcl "FAIL pin sides: .*beam_data\[0\] on north"
step bad-broken-chain bad_database broken_chain scripts/check_floorplan.tcl "FAIL scan chains: chain 0 ends at 0 scan loads"
step bad-crossed-chain bad_database crossed_chain scripts/check_floorplan.tcl "FAIL scan chains: .*spans clocks"
step bad-plain-flop bad_database plain_flop scripts/check_floorplan.tcl "FAIL scan flops: 1 flops are not scan flops"
step bad-over-utilization bad_database over_utilization scripts/check_floorplan.tcl "FAIL utilization: [0-9.]+% "
step bad-cell-in-channel bad_database cell_in_channel scripts/check_floorplan.tcl "FAIL column channel: 1 cells in the column channel"
step bad-cell-in-halo bad_database cell_in_halo scripts/check_floorplan.tcl "FAIL macro halo: 1 cells inside .* near u_buf2"
step bad-upper-layer bad_database upper_layer scripts/check_floorplan.tcl "FAIL routing layers: database allows signal on TopMetal1"
step bad-off-row-cell bad_database cell_in_channel scripts/check_flow.tcl "FAIL legal placement: .*DPL-"
step bad-macro-off-grid bad_database macro_off_grid scripts/check_flow.tcl "FAIL macros: u_buf2.u_ram .* off the"
step bad-macro-overlap bad_database macro_overlap scripts/check_flow.tcl "FAIL macros: .*overlaps"
step bad-open-supply bad_database open_supply scripts/check_flow.tcl "FAIL supply VDD:.*u_buf0.u_ram/VDD!"
step bad-cut-straps bad_database cut_straps scripts/check_flow.tcl "FAIL supply VDD:.*grid: [1-9]"
step bad-misspelled-port bad_constraints misspelled_port "FAIL constraints: .*beam_ovfl.* not found"
step bad-missing-output-delay bad_constraints missing_output_delay "FAIL endpoints: .*unconstrained endpoint"

step bad-upper-flow-layer bad_flow_setting

# constraints and taps before routing, on every level
step top-synth make top-synth THREADS="$jobs"
step beam-early early_run signoff/brr_beam.toml "$placed" "$out/beam-early"
step top-early early_run signoff/brr_top.toml build/top/1_synth.v "$out/top-early"

echo
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
