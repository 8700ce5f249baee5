#!/usr/bin/env bash
# usage: scripts/bad_scan_chain.sh [DATABASE_OR_NETLIST] [OUT_DIR]
# writes faulty copies of the partition's netlist (by default from build/beam/4_place.odb)
# and exits 0 only if scripts/check_scan_shift.sh fails on each of them with the expected lines
set -uo pipefail

input=${1:+$(realpath -m "$1")}
out=${2:-}
[ -n "$out" ] || out=$(mktemp -d "${TMPDIR:-/tmp}/bad_scan_chain.XXXXXX")
out=$(realpath -m "$out")
cd "$(dirname "$0")/.."
input=${input:-$PWD/build/beam/4_place.odb}

fail() {
  echo "FAIL $1"
  exit 1
}

# the unchanged netlist first: both chains must pass there, so that each failure below
# comes from its own fault
mkdir -p "$out"
SCAN_SHIFT_DIR=$out/base scripts/check_scan_shift.sh beam "$input" > "$out/base.txt" 2>&1
for line in "PASS coverage" "PASS chain 0 clk_core: traced" "PASS chain 1 clk_smp: traced"; do
  grep -q "^$line" "$out/base.txt" || { cat "$out/base.txt"; fail "base: no line '$line' on the unchanged netlist"; }
done
[ -s "$out/base/brr_beam.v" ] && [ -s "$out/base/scan_chains.txt" ] || fail "base: no netlist or chain order in $out/base"

# three copies with one fault in each chain
python3 - "$out" <<'PY' || fail "faults: the netlist could not be edited"
import os
import re
import sys

out = sys.argv[1]
netlist = open(f"{out}/base/brr_beam.v").read()
chains = {}
for line in open(f"{out}/base/scan_chains.txt"):
    name, flops = line.split(":", 1)
    chains[int(name.split()[1])] = flops.split()


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def reconnect(text, instance, pin, net):
    header = re.compile(r"\s" + re.escape(reference(instance)) + r"\s*\(")
    match = header.search(text)
    end = text.index(");", match.end())
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[match.end():end])
    if count != 1:
        sys.exit(f"{instance} has {count} {pin} pins")
    return text[:match.end()] + body + text[end:]


def output_net(text, instance, pin):
    header = re.compile(r"\s" + re.escape(reference(instance)) + r"\s*\(")
    match = header.search(text)
    end = text.index(");", match.end())
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[match.end():end]).group(1)


def write(copy, text):
    os.makedirs(f"{out}/{copy}", exist_ok=True)
    open(f"{out}/{copy}/brr_beam.v", "w").write(text)


core = chains[0]
sample = chains[1]
middle = len(core) // 2

# open link in the core chain, and a sample-chain flop whose scan enable is held low
text = reconnect(netlist, core[middle], "SCD", "1'b1")
text = reconnect(text, sample[len(sample) // 2], "SCE", "1'b0")
write("open_link", text)

# a core flop on the falling edge, and an inverter in place of the sample chain's output buffer
text = netlist.replace("\nendmodule", "\n sg13g2_inv_1 fault_clock_inverter (.A(clk_core), .Y(fault_clock_n));\nendmodule")
text = text.replace("\n wire ", "\n wire fault_clock_n;\n wire ", 1)
text = reconnect(text, core[middle], "CLK", "fault_clock_n")
buffer = re.search(r"sg13g2_buf_\d+(\s+scan_out_buffer_1\s*\()([^;]*);", text)
if not buffer:
    sys.exit("no scan_out_buffer_1")
text = text[:buffer.start()] + "sg13g2_inv_1" + buffer.group(1) + buffer.group(2).replace(".X(", ".Y(") + ";" \
    + text[buffer.end():]
write("falling_edge", text)

# a core flop on clk_smp, and a sample-chain flop that feeds two scan inputs
text = reconnect(netlist, core[middle], "CLK", "clk_smp")
third = len(sample) // 3
text = reconnect(text, sample[third + 2], "SCD", output_net(text, sample[third], "Q"))
write("wrong_clock", text)
PY

failed=0
expect() {
  local copy=$1 pattern=$2
  if grep -Eq "^$pattern" "$out/$copy.txt"; then
    echo "  $copy: $(grep -E "^$pattern" "$out/$copy.txt" | head -1)"
  else
    echo "  $copy: no line matching '$pattern'"
    failed=1
  fi
}

for copy in open_link falling_edge wrong_clock; do
  status=0
  SCAN_SHIFT_DIR=$out/$copy/check scripts/check_scan_shift.sh beam "$out/$copy/brr_beam.v" > "$out/$copy.txt" 2>&1 \
    || status=$?
  echo "$copy: check exited with $status"
  if [ $status -ne 1 ] || [ "$(tail -1 "$out/$copy.txt")" != FAIL ]; then
    cat "$out/$copy.txt"
    failed=1
  fi
  case $copy in
    open_link)
      expect $copy "FAIL chain 0 clk_core: trace breaks after .*, which reaches no scan input"
      expect $copy "FAIL chain 1 clk_smp: traced [0-9]+ flops; (never shows the pattern|shifts at a delay of [0-9]+$)"
      ;;
    falling_edge)
      length=$(grep -Eo "^PASS chain 0 clk_core: traced [0-9]+" "$out/base.txt" | awk '{print $NF}')
      expect $copy "FAIL chain 0 clk_core: traced $length flops; shifts at a delay of $((length - 1))$"
      expect $copy "FAIL chain 1 clk_smp: traced [0-9]+ flops, inverting; inverted, shifts at the traced delay"
      ;;
    wrong_clock)
      expect $copy "FAIL chain 0 clk_core: traced [0-9]+ flops; never shows the pattern"
      expect $copy "FAIL chain 1 clk_smp: trace forks after .* into 2 scan inputs"
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "FAIL the scan shift check missed a fault, see $out"
  exit 1
fi
echo "PASS the scan shift check failed on every faulty copy, see $out"
