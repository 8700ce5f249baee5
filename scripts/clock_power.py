#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_cells import Design, InputError  # noqa: E402

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_COLUMNS = ["kind", "clock", "name", "master", "pin", "parent", "level", "x", "y", "wire_um"]
DUTY_COLUMNS = ["level", "instance", "module", "register", "bits", "clock", "enable", "edges", "changes", "duty"]
PARTITION_PATH = re.compile(r"^brr_top\.u_beam\d+(\.|$)")
CLOCK_GATE = "sg13g2_slgcp_1"
FREQUENCY_MHZ = {"clk_core": 105.0, "clk_cfg": 52.5, "clk_smp": 80.0, "clk_fmt": 100.0}
SUPPLY_V = 1.2
STAGES = [
    "designed trunk and repeaters",
    "balance chains",
    "partition and clk_cfg gates",
    "synthesis clock gates",
    "port buffers",
    "branch buffers",
    "single-child chains",
    "leaf buffers",
    "dummy loads",
]
DESIGNED = re.compile(r"trunk|leg|split|_start|^clk_\w+_top\d*$")


def fail(message):
    raise InputError(message)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} cannot be read: {error}")


def read_table(path, columns, numeric=()):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: unparsed line, {len(fields)} fields of {len(columns)}")
        row = dict(zip(columns, fields))
        for column in numeric:
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"{path}:{number}: {column} {row[column]!r} is not a number")
        rows.append(row)
    if not rows:
        fail(f"{path} holds no row")
    return rows


def read_report(path, level):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
    if report.get("top") != level:
        fail(f"{path} is a run of {report.get('top')}, not {level}")
    figures = report.get("figures", {})
    for key in ("clock_power_mw", "sequential_power_mw", "power_mw"):
        if key not in figures:
            fail(f"{path} has no {key}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    return report


# sign-off's power groups, as its clock script printed them
def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
            groups[fields[1]].add(fields[2])
        elif len(fields) == 4 and fields[0] == "CLOCK":
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        elif line.startswith("[WARNING ") or (line.startswith("  ") and len(fields) == 1):
            continue
        else:
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not finished:
        fail(f"{path}: the clock script did not finish")
    if not groups["clock"] or not groups["sequential"]:
        fail(f"{path}: no clock or no sequential group")
    return groups


def plain(name):
    return name.replace("\\", "")


# tree rows by name, with children, stage and clock
class Tree:
    def __init__(self, path):
        rows = read_table(path, TREE_COLUMNS, numeric=("level", "x", "y", "wire_um"))
        self.ports = {row["name"] for row in rows if row["kind"] == "port"}
        self.cells = {}
        self.sinks = []
        for row in rows:
            row["name"] = plain(row["name"])
            row["parent"] = plain(row["parent"])
            if row["kind"] == "cell":
                if row["name"] in self.cells:
                    fail(f"{path}: clock cell {row['name']} appears twice")
                self.cells[row["name"]] = row
            elif row["kind"] == "sink":
                self.sinks.append(row)
            elif row["kind"] != "port":
                fail(f"{path}: unknown kind {row['kind']}")
        self.children = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for row in list(self.cells.values()) + self.sinks:
            if row["parent"] not in self.cells and row["parent"] not in self.ports:
                fail(f"{path}: {row['name']} hangs from {row['parent']}, which is no clock cell or port")
            if row["kind"] == "cell":
                self.children[row["parent"]].append(row)
            elif row["master"] != "sg13g2_antennanp":
                self.loads[row["parent"]].append(row)
        for row in self.cells.values():
            row["stage"] = self.stage(row)
        for row in list(self.cells.values()) + self.sinks:
            row["domain"], row["gated"] = self.ancestry(row)

    def stage(self, row):
        name = row["name"]
        if name.startswith("clkload"):
            return "dummy loads"
        if row["master"] == CLOCK_GATE and re.match(r"u_clkrst\..*u_gate$", name):
            return "partition and clk_cfg gates"
        if row["master"] == CLOCK_GATE:
            return "synthesis clock gates"
        if "balance" in name:
            return "balance chains"
        if not name.startswith("clkbuf_") and DESIGNED.search(name):
            return "designed trunk and repeaters"
        if row["parent"] in self.ports:
            return "port buffers"
        if self.loads[name]:
            return "leaf buffers"
        cells = [child for child in self.children[name] if not child["name"].startswith("clkload")]
        if len(cells) >= 2:
            return "branch buffers"
        return "single-child chains"

    # clk_cfg is clk_core below its gate, and a synthesis gate above a register gates it
    def ancestry(self, row):
        domain = row["clock"]
        gated = False
        parent = row["parent"]
        while parent in self.cells:
            cell = self.cells[parent]
            if cell["master"] == CLOCK_GATE and not parent.startswith("u_clkrst."):
                gated = True
            if parent.startswith("u_clkrst.u_cfg_gate"):
                domain = "clk_cfg"
            parent = cell["parent"]
        return domain, gated


# duty rows of one level, keyed by instance path below the level and register
class Duty:
    def __init__(self, path, level):
        rows = read_table(path, DUTY_COLUMNS, numeric=("bits", "edges", "changes", "duty"))
        wanted = "partition" if level == "brr_beam" else "top"
        self.rows = collections.defaultdict(list)
        for row in rows:
            if row["level"] != wanted:
                continue
            instance = row["instance"]
            if wanted == "partition":
                if not PARTITION_PATH.match(instance):
                    fail(f"{path}: partition row under {instance}")
                relative = instance.split(".", 2)[2] if instance.count(".") > 1 else ""
            else:
                relative = instance.split(".", 1)[1] if "." in instance else ""
            self.rows[(relative, row["register"])].append(row)
        if not self.rows:
            fail(f"{path} holds no {wanted} row")
        self.by_register = collections.defaultdict(list)
        for (relative, register), group in self.rows.items():
            self.by_register[register].append((relative, group))

    # A flattened name (sch_coef_reg[17]) matches every instance that holds the register,
    # and the mean of their duties is taken.
    def lookup(self, name):
        base = re.sub(r"(\[\d+\])*_reg(\[\d+\])*$", "", name)
        relative, _, register = base.rpartition(".")
        relative = re.sub(r"\[\d+\]", "", relative)
        group = self.rows.get((relative, register))
        if group is None and not relative:
            found = self.by_register.get(register, [])
            group = [row for _, rows in found for row in rows]
        if not group:
            return None
        duty = statistics.mean(row["duty"] for row in group)
        held = all(row["changes"] == 0 for row in group)
        return duty, held


def interpolate(slews, loads, values, slew, load):
    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, along_slew = bracket(slews, slew)
    column, along_load = bracket(loads, load)
    low = values[row][column] + along_load * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + along_load * (values[row + 1][column + 1] - values[row + 1][column])
    return low + along_slew * (high - low)


# liberty input capacitance and internal energy of the tree buffers
def buffer_figures(path, cells, slew=0.1, load=0.05):
    text = "\n".join(read_lines(path))
    figures = {}
    for cell in cells:
        start = re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', text)
        if not start:
            fail(f"{path} has no cell {cell}")
        end = text.find("\n  cell (", start.end())
        body = text[start.end():end if end > 0 else len(text)]
        pin = re.search(r'pin\s*\(\s*"?A"?\s*\)\s*\{.*?\bcapacitance\s*:\s*([0-9.eE+-]+)', body, re.S)
        if not pin:
            fail(f"{path}: no input capacitance of {cell}/A")
        energies = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(rf'{kind}\s*\(\s*\w+\s*\)\s*\{{\s*index_1\s*\(\s*"([^"]*)"\s*\);\s*'
                              rf'index_2\s*\(\s*"([^"]*)"\s*\);\s*values\s*\((.*?)\);', body, re.S)
            if not table:
                fail(f"{path}: no {kind} table of {cell}")
            slews = [float(value) for value in table.group(1).split(",")]
            loads = [float(value) for value in table.group(2).split(",")]
            values = [[float(value) for value in line.split(",")]
                      for line in re.findall(r'"([^"]*)"', table.group(3))]
            if len(values) != len(slews) or any(len(line) != len(loads) for line in values):
                fail(f"{path}: {cell} {kind} table does not match its indices")
            energies.append(interpolate(slews, loads, values, slew, load))
        figures[cell] = (float(pin.group(1)), statistics.mean(energies))
    return figures


def mw(value):
    return f"{value:.3f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def kinds_text(counter):
    return ", ".join(f"{count} x {cell.replace('sg13g2_', '')}" for cell, count in counter.most_common())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["brr_beam", "brr_top"])
    parser.add_argument("report")
    parser.add_argument("instances")
    parser.add_argument("clocks")
    parser.add_argument("tree")
    parser.add_argument("duty")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--gate", nargs=3, action="append", default=[], metavar=("NAME", "DUTY", "PATTERN"),
                        help="a measure: registers whose unit.register matches PATTERN, gated at DUTY")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--output")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        report = read_report(arguments.report, level)
        power = {row["instance"]: row for row in read_table(arguments.instances, INSTANCE_COLUMNS,
                                                            numeric=INSTANCE_COLUMNS[2:])}
        groups = read_groups(arguments.clocks)
        tree = Tree(arguments.tree)
        duty = Duty(arguments.duty, level)
        design = Design(arguments.rtl, level)
        buffers = buffer_figures(arguments.liberty, ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"])
        gates = [(name, float(value), re.compile(pattern)) for name, value, pattern in arguments.gate]
    except InputError as error:
        print(f"FAIL inputs: {error}", file=sys.stderr)
        return 2
    except (ValueError, re.error) as error:
        print(f"FAIL inputs: --gate {error}", file=sys.stderr)
        return 2

    failures = []
    missing = sorted(groups["clock"] - set(tree.cells))
    if missing:
        failures.append(f"{len(missing)} instances of the clock group are not in the tree ({', '.join(missing[:4])})")
    unpowered = sorted((groups["clock"] | groups["sequential"]) - set(power))
    if unpowered:
        failures.append(f"{len(unpowered)} grouped instances have no power row ({', '.join(unpowered[:4])})")
    if failures:
        print("\n".join(f"FAIL {line}" for line in failures), file=sys.stderr)
        return 1

    # totals against the report
    figures = report["figures"]
    clock_total = sum(power[name]["total_w"] for name in groups["clock"]) * 1e3
    registers = {name for name in groups["sequential"] if power[name]["cell"].startswith("sg13g2_")}
    register_total = sum(power[name]["total_w"] for name in registers) * 1e3
    for label, value, key in (("clock network", clock_total, "clock_power_mw"),
                              ("registers", register_total, "sequential_power_mw")):
        if abs(value - figures[key]) > arguments.tolerance_pct / 100 * figures[key]:
            failures.append(f"{label} add up to {value:.4f} mW, {key} is {figures[key]:.4f} mW")

    # every register on the tree, with its unit and duty
    sinks = {row["name"]: row for row in tree.sinks}
    unit_of = {}
    for name in sorted(registers):
        if name not in sinks:
            failures.append(f"register {name} is no sink of the tree")
            continue
        try:
            unit_of[name] = design.named_unit(name)
        except InputError as error:
            failures.append(f"register {name}: {error}")
    others = [row for row in tree.sinks if row["name"] not in registers and row["master"] != "sg13g2_antennanp"]
    for row in others:
        row["unit"] = "partitions" if row["master"] == "brr_beam" else "memories"
    if failures:
        print("\n".join(f"FAIL {line}" for line in failures), file=sys.stderr)
        return 1
    duties = {name: duty.lookup(name) for name in registers}
    unmatched = sorted(name for name, value in duties.items() if value is None)

    # a flop's clock-pin power, from flops of its cell that never changed
    # A held flop below a synthesis gate sees no clock, so only ungated ones count.
    held = collections.defaultdict(list)
    for name, value in duties.items():
        if value and value[1] and not sinks[name]["gated"]:
            held[power[name]["cell"]].append(power[name]["total_w"] * 1e3)
    pin_power = {cell: statistics.median(values) for cell, values in held.items()}

    # leaf power shared out over the sinks of each leaf buffer
    leaf_share = {}
    for name, row in tree.cells.items():
        if row["stage"] == "leaf buffers":
            loads = tree.loads[name]
            for load in loads:
                load["leaf"] = power[name]["total_w"] * 1e3 / len(loads)
                leaf_share[load["name"]] = load["leaf"]

    def group_name(name):
        base = re.sub(r"(\[\d+\])*_reg(\[\d+\])*$", "", name)
        return re.sub(r"\[\d+\]", "", base)

    def saving(name, factor):
        cell = power[name]["cell"]
        if cell not in pin_power:
            return None
        return factor * (leaf_share.get(name, 0.0) + pin_power[cell])

    lines = []

    # stage table
    stage_rows = []
    totals = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0.0, 0.0])
    for name in groups["clock"]:
        row = tree.cells[name]
        entry = totals[(row["stage"], row["domain"])]
        entry[0] += 1
        entry[1][row["master"]] += 1
        entry[2] += power[name]["internal_w"] * 1e3
        entry[3] += power[name]["switching_w"] * 1e3
        entry[4] += power[name]["total_w"] * 1e3
    clock_names = sorted({clock for _, clock in totals}, key=lambda clock: list(FREQUENCY_MHZ).index(clock))
    grand = [0, collections.Counter(), 0.0, 0.0, 0.0]
    for stage in STAGES:
        for clock in clock_names:
            entry = totals.get((stage, clock))
            if not entry:
                continue
            stage_rows.append([stage, clock, str(entry[0]), kinds_text(entry[1]), mw(entry[2]), mw(entry[3]),
                               mw(entry[4]), f"{100 * entry[4] / figures['clock_power_mw']:.1f}%"])
            grand[0] += entry[0]
            grand[1].update(entry[1])
            for index in (2, 3, 4):
                grand[index] += entry[index]
    stage_rows.append(["total", "", str(grand[0]), "", mw(grand[2]), mw(grand[3]), mw(grand[4]),
                       f"{100 * grand[4] / figures['clock_power_mw']:.1f}%"])
    lines += list_table(f"{level} clock network by stage and clock (mW)",
                        ["Stage", "Clock", "Cells", "Cells by kind", "Internal", "Switching", "Total",
                         "Share"], stage_rows)

    # unit table
    units = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "leaf": 0.0, "duty_bits": 0, "duty_sum": 0.0,
                                             "gated": 0, "saving": 0.0, "unpriced": 0})
    for name in registers:
        sink = sinks[name]
        entry = units[(unit_of[name], sink["domain"])]
        entry["flops"] += 1
        entry["power"] += power[name]["total_w"] * 1e3
        entry["leaf"] += leaf_share.get(name, 0.0)
        if duties[name]:
            entry["duty_bits"] += 1
            entry["duty_sum"] += duties[name][0]
        if sink["gated"]:
            entry["gated"] += 1
        elif duties[name]:
            value = saving(name, 1 - duties[name][0])
            if value is None:
                entry["unpriced"] += 1
            else:
                entry["saving"] += value
    for row in others:
        units[(row["unit"], row["domain"])]["leaf"] += row.get("leaf", 0.0)
    unit_rows = []
    sums = collections.Counter()
    for (unit, clock), entry in sorted(units.items(), key=lambda item: (-item[1]["power"], item[0])):
        mean = entry["duty_sum"] / entry["duty_bits"] if entry["duty_bits"] else None
        unit_rows.append([unit, clock, str(entry["flops"]) if entry["flops"] else "none", mw(entry["power"]),
                          mw(entry["leaf"]), f"{mean:.4f}" if mean is not None else "",
                          f"{100 * entry['gated'] / entry['flops']:.0f}%" if entry["flops"] else "",
                          mw(entry["saving"]) if entry["flops"] else ""])
        for key in ("flops", "power", "leaf", "saving", "gated", "unpriced"):
            sums[key] += entry[key]
    unit_rows.append(["total", "", str(sums["flops"]), mw(sums["power"]), mw(sums["leaf"]), "",
                      f"{100 * sums['gated'] / sums['flops']:.0f}%", mw(sums["saving"])])
    lines += list_table(f"{level} registers by unit and clock (mW)",
                        ["Unit", "Clock", "Flops", "Register power", "Leaf power", "Duty", "Gated already",
                         "Estimated saving"], unit_rows)

    # largest register groups
    register_groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "duty": [], "gated": 0, "unit": ""})
    for name in registers:
        entry = register_groups[group_name(name)]
        entry["unit"] = unit_of[name]
        entry["flops"] += 1
        entry["power"] += power[name]["total_w"] * 1e3
        if duties[name]:
            entry["duty"].append(duties[name][0])
        entry["gated"] += sinks[name]["gated"]
    largest = sorted(register_groups.items(), key=lambda item: -item[1]["power"])[:15]
    group_rows = []
    for group, entry in largest:
        gated = "yes" if entry["gated"] == entry["flops"] else "no" if not entry["gated"] else "partly"
        group_rows.append([f"``{group}``", entry["unit"], str(entry["flops"]), mw(entry["power"]),
                           f"{statistics.mean(entry['duty']):.4f}" if entry["duty"] else "not measured", gated])
    lines += list_table(f"{level} largest register groups (mW)",
                        ["Register", "Unit", "Flops", "Power", "Duty", "Under a gate"], group_rows)

    # smaller tree buffers
    buffer_rows = []
    for stage, target in (("leaf buffers", "sg13g2_buf_4"), ("branch buffers", "sg13g2_buf_8")):
        chosen = [name for name, row in tree.cells.items()
                  if row["stage"] == stage and row["master"] == "sg13g2_buf_16"]
        internal = sum(power[name]["internal_w"] for name in chosen) * 1e3
        ratio = buffers[target][1] / buffers["sg13g2_buf_16"][1]
        capacitance = buffers["sg13g2_buf_16"][0] - buffers[target][0]
        # the parent drives the smaller input once up and once down per clock cycle
        input_saving = sum(capacitance * 1e-12 * SUPPLY_V ** 2 * FREQUENCY_MHZ[tree.cells[name]["domain"]] * 1e6
                           for name in chosen) * 1e3
        total = internal * (1 - ratio) + input_saving
        buffer_rows.append([f"{stage}, buf_16 to {target.replace('sg13g2_', '')}", str(len(chosen)), mw(internal),
                            f"{ratio:.2f}", f"{capacitance * 1e3:.2f}", mw(internal * (1 - ratio)), mw(input_saving),
                            mw(total)])
    lines += list_table(f"{level} estimated saving of smaller tree buffers (mW)",
                        ["Change", "Cells", "Internal now", "Energy ratio", "Input cap less (fF)",
                         "Internal saved", "Input switching saved", "Estimated saving"], buffer_rows)

    # measures
    if gates:
        measure_rows = []
        for name, value, pattern in gates:
            chosen = [register for register in registers
                      if pattern.search(f"{unit_of[register]}.{group_name(register)}")]
            ungated = [register for register in chosen if not sinks[register]["gated"]]
            priced = [saving(register, 1 - value) for register in ungated]
            if not chosen:
                failures.append(f"measure {name}: no register matches {pattern.pattern}")
                continue
            if None in priced:
                failures.append(f"measure {name}: a register's cell has no held flop to give its clock-pin power")
                continue
            measure_rows.append([name, str(len(chosen)), str(len(ungated)), f"{value:.4f}", mw(sum(priced))])
        lines += list_table(f"{level} estimated saving of gating on valid bits (mW)",
                            ["Registers", "Flops", "Ungated", "Valid duty", "Estimated saving"], measure_rows)

    notes = [f"{level}: clock network {clock_total:.3f} mW of clock_power_mw {figures['clock_power_mw']:.3f}, "
             f"registers {register_total:.3f} mW of sequential_power_mw {figures['sequential_power_mw']:.3f}",
             "clock-pin power by cell from held flops: " + ", ".join(
                 f"{cell.replace('sg13g2_', '')} {value * 1e3:.2f} uW ({len(held[cell])})"
                 for cell, value in sorted(pin_power.items())),
             f"{len(unmatched)} flops without a duty row, left out of duty and saving, "
             f"{sum(power[name]['total_w'] for name in unmatched) * 1e3:.3f} mW: "
             + ", ".join(f"{group} {count}" for group, count in collections.Counter(
                 group_name(name) for name in unmatched).most_common()),
             f"{sums['unpriced']} ungated flops of a cell without a held flop, left out of the saving"]
    if failures:
        print("\n".join(f"FAIL {line}" for line in failures), file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        print(text)
    for note in notes:
        print(f"NOTE {note}", file=sys.stderr)
    print(f"PASS clock power: {level} tables add up to the report within {arguments.tolerance_pct}%", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
