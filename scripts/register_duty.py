#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

TOP = "brr_top"
BENCH_INSTANCE = "brr_tb.dut"
ROOT_CLOCKS = ("clk_core", "clk_smp", "clk_fmt")
CLOCKS = ROOT_CLOCKS + ("clk_cfg",)
DOMAIN_RESETS = ("core_reset_n", "cfg_reset_n", "smp_reset_n", "fmt_reset_n")
PARTITION = re.compile(r"^u_beam\d+$")
PARTITION_UNITS = ("beam_in", "beam_wr", "beam_buf", "beam_rd", "beam_interp", "beam_xclr")
TOP_UNITS = ("brr_sched", "brr_merge", "brr_port", "brr_ofifo", "brr_regs", "brr_settings", "brr_clkrst")
FLOP_TYPES = {"$dff": False, "$adff": False, "$aldff": False, "$dffe": True, "$adffe": True, "$aldffe": True}
LIST_COLUMNS = ("level", "unit", "instance", "module", "register", "bits", "width", "registered", "clock", "domain",
                "enable")


class InputError(Exception):
    pass


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path} cannot be read: {error}")


def base_name(module):
    return module.split("$", 1)[0]


def ranges(indices):
    runs = []
    for index in sorted(indices):
        if runs and runs[-1][1] == index - 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def parse_ranges(text):
    indices = set()
    for part in text.split(","):
        high, _, low = part.partition(":")
        indices.update(range(int(low or high), int(high) + 1))
    return indices


# register list from the design after proc, enables from the same design after opt_dff

def module_flops(module, module_name, names=frozenset()):
    owners = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                owners[bit].append((name not in module["ports"], name, index, len(net["bits"])))
    flops = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$"):
            continue
        if kind not in FLOP_TYPES:
            if re.search(r"ff|latch|sr$", kind):
                raise InputError(f"{module_name}: {cell_name} is a {kind}, which the probe can't count")
            continue
        if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) != 1:
            raise InputError(f"{module_name}: {cell_name} is clocked on the falling edge")
        clock_bit = cell["connections"]["CLK"][0]
        clock = sorted(owners.get(clock_bit, []), key=lambda owner: owner[0])
        if not clock:
            raise InputError(f"{module_name}: {cell_name} has no named clock")
        for bit in cell["connections"]["Q"]:
            # A register can share its bits with an output port or, once opt_clean has merged
            # the aliases, with an assigned wire. The register's own name is taken.
            named = sorted(owners.get(bit, []), key=lambda owner: (owner[1] not in names, not owner[0], owner[1]))
            if not named:
                raise InputError(f"{module_name}: a bit of {cell_name} has no name")
            _, name, index, width = named[0]
            flops[(name, index)] = (width, clock[0][1], FLOP_TYPES[kind])
    return flops


def net_name(module, bit):
    names = sorted(name for name, net in module["netnames"].items() if not net.get("hide_name") and bit in net["bits"])
    return names[0] if names else None


# Unit is the module one level below the top, or below the partition. A clock port is named
# after the clock that it gets from above, so brr_sync2's clk shows its domain.
def instances(design, module_name, path, unit=None, domains=None):
    modules = design["modules"]
    module = modules.get(module_name)
    if module is None:
        raise InputError(f"module {module_name} not in the design")
    domains = domains or {}
    parts = path.split(".")
    partition = len(parts) > 1 and PARTITION.match(parts[1])
    own = unit or base_name(module_name)
    yield path, module_name, "partition" if partition else "top", own, domains
    for cell_name, cell in sorted(module["cells"].items()):
        child = modules.get(cell["type"])
        if child is None or child.get("attributes", {}).get("blackbox"):
            continue
        below = None if len(parts) == 1 or (partition and len(parts) == 2) else own
        child_domains = {}
        for port, bits in cell["connections"].items():
            name = net_name(module, bits[0]) if len(bits) == 1 and isinstance(bits[0], int) else None
            if name and port not in CLOCKS:
                child_domains[port] = name if name in CLOCKS else domains.get(name, name)
        yield from instances(design, cell["type"], f"{path}.{cell_name}", below, child_domains)


def list_registers(list_json, enable_json):
    design = read_json(list_json)
    enabled = read_json(enable_json)
    rows = []
    for path, module_name, level, unit, domains in instances(design, TOP, TOP):
        flops = module_flops(design["modules"][module_name], module_name)
        if not flops:
            continue
        if module_name not in enabled["modules"]:
            raise InputError(f"{module_name} missing after opt_dff")
        after = module_flops(enabled["modules"][module_name], module_name, {name for name, _ in flops})
        if set(after) != set(flops):
            lost = sorted(f"{name}[{index}]" for name, index in set(flops) - set(after))
            raise InputError(f"{module_name}: opt_dff changed the register bits ({', '.join(lost[:4])})")
        registers = collections.defaultdict(list)
        for (name, index), (width, clock, _) in flops.items():
            registers[(name, clock)].append(index)
        for (name, clock), indices in sorted(registers.items()):
            width = flops[(name, indices[0])][0]
            enables = {after[(name, index)][2] for index in indices}
            rows.append({
                "level": level,
                "unit": unit,
                "instance": path,
                "module": base_name(module_name),
                "register": name,
                "bits": len(indices),
                "width": width,
                "registered": ranges(indices),
                "clock": clock,
                "domain": domains.get(clock, clock),
                "enable": "yes" if enables == {True} else "no" if enables == {False} else "partly",
            })
    if not rows:
        raise InputError(f"no registers found under {TOP}")
    return rows


def write_tsv(path, columns, rows):
    lines = ["\t".join(columns)]
    lines += ["\t".join(str(row[column]) for column in columns) for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def read_list(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}")
    if not lines or tuple(lines[0].split("\t")) != LIST_COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(LIST_COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(LIST_COLUMNS):
            raise InputError(f"{path} line {number}: {len(fields)} fields")
        row = dict(zip(LIST_COLUMNS, fields))
        try:
            row["bits"] = int(row["bits"])
            row["width"] = int(row["width"])
            row["indices"] = parse_ranges(row["registered"])
        except ValueError:
            raise InputError(f"{path} line {number}: bits, width or registered not numeric")
        if len(row["indices"]) != row["bits"] or max(row["indices"]) >= row["width"]:
            raise InputError(f"{path} line {number}: registered bits {row['registered']} against {row['bits']} of {row['width']}")
        if not row["instance"].startswith(TOP):
            raise InputError(f"{path} line {number}: instance {row['instance']} not under {TOP}")
        rows.append(row)
    if not rows:
        raise InputError(f"{path}: no registers")
    return rows


def bench_path(path):
    return BENCH_INSTANCE + path[len(TOP):]


def is_valid(row):
    return row["register"].endswith("_valid")


# probe module, one process per instance and clock

def write_probe(rows, path, source):
    groups = collections.defaultdict(list)
    for number, row in enumerate(rows):
        groups[(row["instance"], row["clock"])].append(number)
    lines = [f"// generated by scripts/register_duty.py from {source}", "`timescale 1ns / 1ps", "",
             "module register_duty_probe;", ""]
    resets = " && ".join(f"{BENCH_INSTANCE}.{reset}" for reset in DOMAIN_RESETS)
    lines += [
        "  logic measuring;",
        "",
        "  // Counts start once every domain is out of reset, and a later reset stops them, so a",
        "  // register that a reset clears asynchronously is not counted as loading new data.",
        f"  assign measuring = {resets};",
        "",
    ]
    for clock in ROOT_CLOCKS:
        lines += [
            f"  longint unsigned root_{clock} = 0;",
            "",
            f"  always @(posedge {BENCH_INSTANCE}.{clock}) begin",
            "    if (measuring) begin",
            f"      root_{clock}++;",
            "    end",
            "  end",
            "",
        ]
    for group, ((instance, clock), numbers) in enumerate(sorted(groups.items())):
        lines.append(f"  // {instance} {clock}")
        lines.append(f"  longint unsigned edges_{group} = 0;")
        lines.append(f"  bit seen_{group} = 1'b0;")
        for number in numbers:
            row = rows[number]
            lines.append(f"  logic [{row['width'] - 1}:0] value_{number};")
            lines.append(f"  logic [{row['width'] - 1}:0] last_{number};")
            lines.append(f"  longint unsigned changes_{number} = 0;")
            if is_valid(row):
                lines.append(f"  longint unsigned high_{number} [{row['width']}] = '{{default: 0}};")
        lines.append("")
        lines.append(f"  always @(posedge {bench_path(instance)}.{clock}) begin")
        lines.append("    if (measuring) begin")
        lines.append(f"      edges_{group}++;")
        for number in numbers:
            row = rows[number]
            width = row["width"]
            lines.append(f"      value_{number} = {bench_path(instance)}.{row['register']};")
            if row["bits"] == width:
                changed = f"value_{number} != last_{number}"
            else:
                mask = sum(1 << index for index in row["indices"])
                changed = f"((value_{number} ^ last_{number}) & {width}'h{mask:x}) != '0"
            lines.append(f"      if (seen_{group} && {changed}) begin")
            lines.append(f"        changes_{number}++;")
            lines.append("      end")
            lines.append(f"      last_{number} = value_{number};")
            if is_valid(row):
                for index in sorted(row["indices"]):
                    lines.append(f"      high_{number}[{index}] += longint'(value_{number}[{index}]);")
        lines.append(f"      seen_{group} = 1'b1;")
        lines.append("    end else begin")
        lines.append(f"      seen_{group} = 1'b0;")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("  final begin")
    for clock in ROOT_CLOCKS:
        lines.append(f'    $display("DUTY ROOT {clock} %0d", root_{clock});')
    for group, ((instance, clock), numbers) in enumerate(sorted(groups.items())):
        for number in numbers:
            lines.append(f'    $display("DUTY REGISTER {number} %0d %0d", edges_{group}, changes_{number});')
            if is_valid(rows[number]):
                for index in sorted(rows[number]["indices"]):
                    lines.append(f'    $display("DUTY VALID {number} {index} %0d", high_{number}[{index}]);')
    lines += ["  end", "", "endmodule", "", "bind brr_tb register_duty_probe u_register_duty_probe ();"]
    Path(path).write_text("\n".join(lines) + "\n")


# counts from the bench log, then the tables

def read_counts(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}")
    roots = {}
    counts = {}
    highs = collections.defaultdict(dict)
    for line in text.splitlines():
        if not line.startswith("DUTY "):
            continue
        fields = line.split()
        try:
            if fields[1] == "ROOT" and len(fields) == 4:
                roots[fields[2]] = int(fields[3])
            elif fields[1] == "REGISTER" and len(fields) == 5:
                counts[int(fields[2])] = (int(fields[3]), int(fields[4]))
            elif fields[1] == "VALID" and len(fields) == 5:
                highs[int(fields[2])][int(fields[3])] = int(fields[4])
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}: line not understood: {line}")
    return roots, counts, highs


def weighted(rows):
    bits = sum(row["bits"] for row in rows)
    return bits, (sum(row["bits"] * row["duty"] for row in rows) / bits if bits else 0.0)


def enable_text(rows):
    enabled = [row for row in rows if row["enable"] == "yes"]
    partly = [row for row in rows if row["enable"] == "partly"]
    text = f"{len(enabled)} of {len(rows)}, {sum(row['bits'] for row in enabled)} bits"
    if partly:
        text += f" (partly {len(partly)})"
    return text


def held_text(rows):
    held = [row for row in rows if row["edges"] and not row["changes"]]
    return f"{len(held)}, {sum(row['bits'] for row in held)} bits"


def table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    lines = []
    for line in [header] + body:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    return lines


def report(rows, roots, counts, highs, output):
    failures = []
    for clock in ROOT_CLOCKS:
        if roots.get(clock, 0) == 0:
            failures.append(f"FAIL clocks: no {clock} edge counted at the bench")
    for number, row in enumerate(rows):
        name = f"{row['instance']}.{row['register']}"
        if number not in counts:
            failures.append(f"FAIL probe: no count for {name}")
            row["edges"], row["changes"], row["duty"] = 0, 0, 0.0
            continue
        row["edges"], row["changes"] = counts[number]
        row["duty"] = row["changes"] / row["edges"] if row["edges"] else 0.0
        if row["edges"] == 0:
            failures.append(f"FAIL clocks: {row['domain']} never rose at {row['instance']} ({name})")
        if is_valid(row) and set(highs.get(number, {})) != row["indices"]:
            failures.append(f"FAIL probe: high counts missing for {name}")
    if len(counts) != len(rows):
        failures.append(f"FAIL probe: {len(counts)} counts for {len(rows)} registers")

    for row in rows:
        row["partition"] = row["instance"].split(".")[1] if row["level"] == "partition" else ""

    columns = ("level", "instance", "module", "register", "bits", "domain", "enable", "edges", "changes", "duty")
    lines = ["\t".join(columns).replace("domain", "clock")]
    for row in rows:
        lines.append("\t".join(f"{row['duty']:.4f}" if column == "duty" else str(row[column]) for column in columns))
    (output / "duty.tsv").write_text("\n".join(lines) + "\n")

    summary = []
    partitions = sorted({row["partition"] for row in rows if row["partition"]})
    partition_units = list(PARTITION_UNITS) + sorted(
        {row["unit"] for row in rows if row["partition"]} - set(PARTITION_UNITS))
    body = []
    for unit in partition_units + ["all"]:
        members = [row for row in rows if row["partition"] and (unit == "all" or row["unit"] == unit)]
        if not members:
            body.append([unit, 0] + ["-"] * (len(partitions) + 4))
            continue
        duties = [weighted([row for row in members if row["partition"] == partition]) for partition in partitions]
        bits = {bits for bits, _ in duties}
        first = [row for row in members if row["partition"] == partitions[0]]
        clocks = ",".join(sorted({row["domain"] for row in members}))
        body.append([unit, "/".join(str(value) for value in sorted(bits))]
                    + [f"{duty:.4f}" for _, duty in duties]
                    + [f"{weighted(members)[1]:.4f}", clocks, enable_text(first), held_text(first)])
    summary.append("Partition, register bits and mean duty per instance (registers counted in one instance)")
    summary.append("")
    summary += table(["unit", "bits"] + partitions + ["mean", "clocks", "registers with enable", "held"], body)
    summary.append("")

    body = []
    top_units = list(TOP_UNITS) + sorted({row["unit"] for row in rows if not row["partition"]} - set(TOP_UNITS))
    for unit in top_units + ["all"]:
        members = [row for row in rows if not row["partition"] and (unit == "all" or row["unit"] == unit)]
        if not members:
            body.append([unit, 0, "-", "-", "-", "-"])
            continue
        bits, duty = weighted(members)
        clocks = ",".join(sorted({row["domain"] for row in members}))
        body.append([unit, bits, f"{duty:.4f}", clocks, enable_text(members), held_text(members)])
    summary.append("Top, register bits and mean duty")
    summary.append("")
    summary += table(["unit", "bits", "mean", "clocks", "registers with enable", "held"], body)
    summary.append("")

    # a group is one register of one module, taken over every instance
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["module"], row["register"])].append(row)
    largest = sorted(groups.items(), key=lambda item: (-sum(row["bits"] for row in item[1]), item[0]))[:10]
    body = []
    for (module, register), members in largest:
        bits, duty = weighted(members)
        body.append([module, register, len(members), bits, f"{duty:.4f}",
                     f"{min(row['duty'] for row in members):.4f}", f"{max(row['duty'] for row in members):.4f}",
                     members[0]["domain"], members[0]["enable"]])
    summary.append("Largest register groups, over every instance")
    summary.append("")
    summary += table(["module", "register", "instances", "bits", "mean", "lowest", "highest", "clock", "enable"], body)
    summary.append("")

    valid_lines = ["\t".join(("instance", "register", "bit", "clock", "edges", "high", "share"))]
    body = []
    for number, row in enumerate(rows):
        if not is_valid(row) or not row["edges"]:
            continue
        for index in sorted(highs.get(number, {})):
            high = highs[number][index]
            share = high / row["edges"]
            valid_lines.append("\t".join((row["instance"], row["register"], str(index), row["domain"],
                                          str(row["edges"]), str(high), f"{share:.4f}")))
            body.append([row["instance"], f"{row['register']}[{index}]" if row["width"] > 1 else row["register"],
                         row["domain"], f"{share:.4f}"])
    (output / "valid.tsv").write_text("\n".join(valid_lines) + "\n")
    summary.append("Valid bits, share of their clock's edges with the bit high")
    summary.append("")
    summary += table(["instance", "valid", "clock", "high"], body)
    summary.append("")
    summary.append("Held registers never changed although their clock ran.")
    summary.append("Root clock edges counted: " + ", ".join(f"{clock} {roots.get(clock, 0)}" for clock in ROOT_CLOCKS))
    (output / "summary.txt").write_text("\n".join(summary) + "\n")
    return failures, summary


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("list")
    command.add_argument("list_json")
    command.add_argument("enable_json")
    command.add_argument("--output", required=True)
    command = commands.add_parser("probe")
    command.add_argument("registers")
    command.add_argument("--output", required=True)
    command = commands.add_parser("report")
    command.add_argument("registers")
    command.add_argument("log")
    command.add_argument("--output-dir", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "list":
            rows = list_registers(arguments.list_json, arguments.enable_json)
            write_tsv(arguments.output, LIST_COLUMNS, rows)
            print(f"PASS registers: {len(rows)} registers, {sum(row['bits'] for row in rows)} bits "
                  f"in {len({row['instance'] for row in rows})} instances")
        elif arguments.command == "probe":
            rows = read_list(arguments.registers)
            write_probe(rows, arguments.output, arguments.registers)
            print(f"PASS probe: {len(rows)} registers in {arguments.output}")
        else:
            rows = read_list(arguments.registers)
            roots, counts, highs = read_counts(arguments.log)
            failures, summary = report(rows, roots, counts, highs, Path(arguments.output_dir))
            print("\n".join(summary))
            for failure in failures:
                print(failure)
            if failures:
                return 1
            print(f"PASS duty: {len(rows)} registers counted")
    except InputError as error:
        print(f"FAIL inputs: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
