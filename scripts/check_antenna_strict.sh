#!/usr/bin/env bash
# usage: scripts/check_antenna_strict.sh GDS TOPCELL MAX_RATIO OUT_DIR
# MAX_RATIO is the highest cumulative metal ratio that may stand (0: no marker may stand);
# ANTENNA_THREADS (default 1) and ANTENNA_TIMEOUT (seconds, default 10800) may be set
set -uo pipefail

fail() {
  echo "FAIL $1"
  echo FAIL
  exit 1
}

[ $# -eq 4 ] || fail "usage: scripts/check_antenna_strict.sh GDS TOPCELL MAX_RATIO OUT_DIR"
gds=$1
top=$2
max_ratio=$3
out=$4
threads=${ANTENNA_THREADS:-1}
time_limit=${ANTENNA_TIMEOUT:-10800}

[[ $max_ratio =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "usage: MAX_RATIO '$max_ratio' is not a number"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "usage: ANTENNA_THREADS '$threads' is not a count"
[ -r "$gds" ] || fail "input: $gds cannot be read"
mkdir -p "$out" || fail "output: $out cannot be made"

# klayout reads a relative report path from the input's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
for tool in klayout python3 timeout; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT not set"

# stricter deck
# The kit's deck credits a diode or driver to every layer once any metal joins it. The copy
# zeroes a layer's ratio only where the diode is joined at or below that layer, and reads
# its rule values from the kit's folder. Each edit must change exactly one line, so that a
# changed kit deck stops here rather than run as the plain deck.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "deck: $decks/antenna.drc missing"
[ -f "$decks/sg13g2_tech_default.json" ] || fail "deck: $decks/sg13g2_tech_default.json missing"
deck=$out/antenna_strict.drc
cp "$decks/antenna.drc" "$deck.0" || fail "deck: $decks/antenna.drc not copied"
step=0
for expression in \
    's/area(d) > 0.16 ? 1 : 0/0/' \
    's/{ var =>/{ "d" => diode, var =>/' \
    's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    "s|^ *script_dir = .*|script_dir = '$decks'|"; do
  sed -e "$expression" "$deck.$step" > "$deck.$((step + 1))" || fail "deck: sed '$expression' failed"
  changed=$(diff "$deck.$step" "$deck.$((step + 1))" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "deck: '$expression' changes $changed lines of $decks/antenna.drc, expected 1"
  step=$((step + 1))
done
mv "$deck.$step" "$deck"
rm -f "$deck".[0-9]
echo "PASS deck: $deck from $decks/antenna.drc, $step edits"

# deck run
report=$out/antenna.lyrdb
log=$out/klayout.log
rm -f "$report"
start=$(date +%s)
timeout "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd threads="$threads" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
[ $status -ne 124 ] || fail "klayout: timed out after $time_limit s, see $log"
[ $status -eq 0 ] || fail "klayout: exit $status after $seconds s, see $log"
grep -q 'Executing rule Ant.i' "$log" || fail "klayout: the deck's last rule did not run, see $log"
[ -s "$report" ] || fail "report: $report missing"
echo "PASS klayout: $(klayout -v), $threads thread(s), $seconds s on $gds ($top)"

# markers
python3 - "$report" "$top" "$max_ratio" << 'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

report, top, max_ratio = sys.argv[1], sys.argv[2], float(sys.argv[3])


def fail(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_sums = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
layer_ratios = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
                "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]
ratio_rules = {}
for rule in "be":
    for layer, tag in zip(metals, metal_sums):
        ratio_rules[f"Ant.{rule}_{layer}"] = (layer, tag)
for rule in "df":
    for layer, tag in zip(vias, via_sums):
        ratio_rules[f"Ant.{rule}_{layer}"] = (layer, tag)
sections = set(ratio_rules) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report: {report} not read ({error})")
if root.find("items") is None:
    fail(f"report: {report} has no items section")
if root.findtext("top-cell") != top:
    fail(f"report: top cell {root.findtext('top-cell')}, expected {top}")
descriptions = {category.findtext("name"): category.findtext("description", "")
                for category in root.findall("categories/category")}
if set(descriptions) != sections:
    missing = sorted(sections - set(descriptions))
    extra = sorted(set(descriptions) - sections)
    fail(f"report: sections missing {missing or 'none'}, unexpected {extra or 'none'}")
limit_match = re.search(r"= ([0-9.]+)\.$", descriptions["Ant.b_Metal1"])
if not limit_match:
    fail(f"report: no limit in '{descriptions['Ant.b_Metal1']}'")
metal_limit = float(limit_match.group(1))

def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


value_pattern = re.compile(r"\[#(\w+)\] float: (\S+)$")
shape_pattern = re.compile(r"(polygon|box): \(([-0-9.,;/]+)\)$")
items = root.findall("items/item")
nets = {}
others = []
for number, item in enumerate(items, 1):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    if category not in sections:
        fail(f"report: item {number} in unknown section '{category}'")
    values = {}
    shapes = []
    for value in item.findall("values/value"):
        text = (value.text or "").strip()
        match = value_pattern.match(text)
        if match:
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"report: item {number} ({category}) has an unparsed value '{text}'")
            continue
        match = shape_pattern.match(text)
        if match:
            points = [point.split(",") for point in re.split("[;/]", match.group(2))]
            try:
                xs = [float(point[0]) for point in points]
                ys = [float(point[1]) for point in points]
            except (ValueError, IndexError):
                fail(f"report: item {number} ({category}) has an unparsed shape '{text}'")
            shapes.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
            continue
        fail(f"report: item {number} ({category}) has an unparsed value '{text}'")
    if len(shapes) != 1:
        fail(f"report: item {number} ({category}) has {len(shapes)} shapes, expected 1")
    location = f"({shapes[0][0]:.2f}, {shapes[0][1]:.2f})"

    if category not in ratio_rules:
        others.append(f"{category} at {location} in {cell}")
        continue
    layer, tag = ratio_rules[category]
    needed = [tag, "has_diode"] + layer_ratios
    absent = [name for name in needed if name not in values]
    if absent:
        fail(f"report: item {number} ({category}) lacks {', '.join(absent)}")
    if values["has_diode"] != 0:
        fail(f"report: item {number} ({category}) counts a diode, so the deck is not the stricter one")
    # markers of one net carry the same per-layer ratios
    key = (category[:5], cell, tuple(values[name] for name in layer_ratios))
    net = nets.setdefault(key, {"ratio": 0.0, "layer": "", "layers": [], "gates": []})
    if values[tag] > net["ratio"]:
        net["ratio"], net["layer"] = values[tag], layer
    if layer not in net["layers"]:
        net["layers"].append(layer)
    if location not in net["gates"]:
        net["gates"].append(location)

print(f"PASS report: {len(items)} items in {len(descriptions)} sections, top cell {top}")

over = []
standing = []
for (rule, cell, _), net in nets.items():
    order = metals if rule == "Ant.b" else vias
    first = min(net["layers"], key=order.index)
    line = (f"{rule} ratio {net['ratio']:.2f} at {net['layer']} (flagged from {first}) in {cell}, "
            f"{count(len(net['gates']), 'gate shape')} at {' '.join(net['gates'])}")
    if rule != "Ant.b":
        over.append(line)
    elif net["ratio"] > max_ratio:
        over.append(f"{line}, over {max_ratio:g}")
    else:
        standing.append((net["ratio"], line))

for ratio, line in sorted(standing, reverse=True):
    print(f"  stands: {line}")
for line in over:
    print(f"FAIL net: {line}")
for line in others:
    print(f"FAIL marker: {line}")
summary = f"{count(len(standing), 'net')} within {max_ratio:g} against the limit of {metal_limit:g}"
if max_ratio < metal_limit:
    summary = f"none may stand, the limit being {metal_limit:g}"
elif standing:
    summary += f", worst {max(standing)[0]:.2f}"
if over or others:
    print(f"FAIL antenna: {count(len(over), 'net')} and {count(len(others), 'marker')} of other rules fail, "
          f"{summary}")
    print("FAIL")
    sys.exit(1)
print(f"PASS antenna: {summary}" if standing else "PASS antenna: no marker")
print("PASS")
EOF
