#!/usr/bin/env bash
# usage: scripts/bad_reset_rtl.sh [OUT_DIR]
# makes two faulty copies of rtl/: OUT_DIR/extra_stage (rst_smp_n released through a third
# flop) and OUT_DIR/no_reset (s_axi_bvalid without its reset)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/resetcheck/bad}

for fault in extra_stage no_reset; do
  rm -rf "$out/$fault"
  mkdir -p "$out/$fault"
  cp rtl/*.sv "$out/$fault/"
done

python3 - "$out" <<'PY'
import sys

out = sys.argv[1]

def edit(path, old, new):
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{path}: expected text found {text.count(old)} times")
    open(path, "w").write(text.replace(old, new))

edit(f"{out}/extra_stage/brr_clkrst.sv",
     "  assign smp_reset_n = test_mode ? rst_smp_n : smp_sync_n;\n",
     "  logic smp_extra_n;\n"
     "  always_ff @(posedge clk_smp or negedge rst_smp_n) begin\n"
     "    if (!rst_smp_n) smp_extra_n <= 1'b0;\n"
     "    else smp_extra_n <= smp_sync_n;\n"
     "  end\n"
     "  assign smp_reset_n = test_mode ? rst_smp_n : smp_extra_n;\n")

edit(f"{out}/no_reset/brr_regs.sv",
     "    if (!cfg_reset_n) begin\n      s_axi_bvalid <= 1'b0;\n    end else",
     "    if (!cfg_reset_n) begin\n    end else")
PY

echo "$out/extra_stage"
echo "$out/no_reset"
