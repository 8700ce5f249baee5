#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


GROUPS = [
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Registers"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macros"),
    ("pad_power_mw", "Pads"),
]
KINDS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
MEMORY = re.compile(r"^RM_IHPSG13_")


def read_run(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path} cannot be read: {error}")
    figures = report.get("figures", {})
    missing = [key for key in ["power_mw"] + [key for key, _ in GROUPS] + KINDS if key not in figures]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass")
    return report


# cell -> (count, total power in mW) from the run's own per-instance power
def instance_power(run):
    path = run / "power" / "instances.tsv"
    cells = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream, delimiter="\t")
            header = next(rows, None)
            if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                raise InputError(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    raise InputError(f"{path}:{number}: unparsed line {row}")
                try:
                    total = 1000 * float(row[-1])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed power {row[-1]!r}")
                count, power = cells.get(row[1], (0, 0.0))
                cells[row[1]] = (count + 1, power + total)
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}")
    if not cells:
        raise InputError(f"{path} has no instance")
    return cells


def memories(cells):
    count = sum(number for cell, (number, _) in cells.items() if MEMORY.match(cell))
    power = sum(power for cell, (_, power) in cells.items() if MEMORY.match(cell))
    return count, power


def counted_partition_power(report, partition):
    notes = report["checks"]["power"].get("notes", [])
    pattern = re.compile(rf"each {re.escape(partition)} counts with the ([0-9.]+) mW of its own run")
    values = [float(match.group(1)) for match in map(pattern.search, notes) if match]
    if not values:
        raise InputError(f"the top's power check does not say what power it gave each {partition}")
    return values[0]


def shared_inputs(top, partition):
    top_inputs = top.get("inputs", {})
    partition_inputs = partition.get("inputs", {})
    shared = sorted(set(top_inputs) & set(partition_inputs))
    if not any(name.endswith(".gds") for name in shared):
        raise InputError("the top run does not list the partition run's GDS among its inputs")
    changed = [name for name in shared if top_inputs[name] != partition_inputs[name]]
    if changed:
        raise InputError(f"the runs read different {', '.join(changed)}")


def near(value, reference, tolerance_pct):
    return abs(value - reference) <= tolerance_pct / 100 * abs(reference)


def workload(report):
    items = report["checks"]["power"].get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    match = re.search(r" mW on the run (.+)$", texts[0]) if texts else None
    if not match:
        raise InputError(f"{report.get('name')}: the power check does not name its workload")
    return match.group(1)


def kind(report):
    return "release" if report.get("release") else "whole"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-run", type=Path, required=True)
    parser.add_argument("--top-run", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    arguments = parser.parse_args()
    tolerance = arguments.tolerance_pct

    failures = []
    try:
        partition = read_run(arguments.partition_run)
        top = read_run(arguments.top_run)
        partition_name = partition.get("top") or partition.get("name")
        partition_cells = instance_power(arguments.partition_run)
        top_cells = instance_power(arguments.top_run)
        shared_inputs(top, partition)
        counted = counted_partition_power(top, partition_name)
        workloads = [workload(partition), workload(top)]
    except InputError as error:
        print(f"FAIL inputs: {error}")
        arguments.output.unlink(missing_ok=True)
        return 1

    levels = []
    for name, report, cells in ((partition_name, partition, partition_cells), (top.get("name"), top, top_cells)):
        figures = report["figures"]
        memory_count, memory_power = memories(cells)
        copies = cells.get(partition_name, (0, 0.0))[0] if report is top else 0
        if report is top and copies == 0:
            failures.append(f"FAIL {name}: no instance of {partition_name} in the top's power analysis")
        partition_power = copies * partition["figures"]["power_mw"]
        levels.append({"name": name, "figures": figures, "memory_count": memory_count, "memories": memory_power,
                       "copies": copies, "partitions": partition_power})

        parts = sum(figures[key] for key, _ in GROUPS)
        if not near(parts, figures["power_mw"], tolerance):
            failures.append(f"FAIL {name}: clock, registers, combinational, macros and pads add up to "
                            f"{parts:.4f} mW, the total is {figures['power_mw']:.4f} mW")
        macros = memory_power + partition_power
        if not near(macros, figures["macro_power_mw"], tolerance):
            failures.append(f"FAIL {name}: {memory_count} memories ({memory_power:.4f} mW) and {copies} partitions "
                            f"({partition_power:.4f} mW) add up to {macros:.4f} mW, the macro figure is "
                            f"{figures['macro_power_mw']:.4f} mW")
        kinds = sum(figures[key] for key in KINDS)
        if not near(kinds, figures["power_mw"] - partition_power, tolerance):
            failures.append(f"FAIL {name}: internal, switching and leakage add up to {kinds:.4f} mW, "
                            f"the level's own cells draw {figures['power_mw'] - partition_power:.4f} mW")
    if not near(counted, partition["figures"]["power_mw"], tolerance):
        failures.append(f"FAIL {top.get('name')}: the top counted {counted} mW for each {partition_name}, "
                        f"the partition run gives {partition['figures']['power_mw']:.4f} mW")

    if failures:
        print("\n".join(failures))
        arguments.output.unlink(missing_ok=True)
        return 1

    if workloads[0] == workloads[1]:
        on = f"on the bench run {workloads[0]}"
    else:
        on = f"on the bench run {workloads[0]} for the partition and {workloads[1]} for the top"
    lines = [
        f"Power of both levels {on}, in mW, from the {kind(partition)} sign-off run ``{arguments.partition_run}`` "
        f"(signoff {partition.get('version', 'unknown')}) and the {kind(top)} sign-off run ``{arguments.top_run}`` "
        f"(signoff {top.get('version', 'unknown')}). The top's total is the power of the whole design.",
        "",
        f"The top's macro figure ({top['figures']['macro_power_mw']:.3f} mW) contains its "
        f"{levels[1]['memory_count']} memories, {levels[1]['memories']:.3f} mW in the top's own instance power, and "
        f"{levels[1]['copies']} instances of {partition_name} at {partition['figures']['power_mw']:.3f} mW each, the "
        f"total of the partition run, which the top's power check counts for every copy. "
        f"Internal, switching and leakage power cover each level's own cells only. "
        f"Every split adds up to its total within {tolerance}%.",
        "",
        ".. list-table:: Power by level",
        "   :header-rows: 1",
        "",
        "   * - Part",
    ]
    lines += [f"     - {level['name']}" for level in levels]

    def row(label, values):
        return [f"   * - {label}"] + [f"     - {value}" for value in values]

    for key, label in GROUPS:
        if key != "macro_power_mw":
            lines += row(label, [f"{level['figures'][key]:.3f}" for level in levels])
            continue
        lines += row("Memories", [f"{level['memories']:.3f} ({level['memory_count']} SRAMs)" for level in levels])
        each = partition["figures"]["power_mw"]
        lines += row("Partitions", [f"{level['partitions']:.3f} ({level['copies']} x {each:.3f})"
                                    if level["copies"] else "none" for level in levels])
    lines += row("Total", [f"{level['figures']['power_mw']:.3f}" for level in levels])
    lines += [""]
    lines += [".. list-table:: Own cells by kind", "   :header-rows: 1", "", "   * - Kind"]
    lines += [f"     - {level['name']}" for level in levels]
    for key in KINDS:
        lines += row(key.split("_")[0].capitalize(), [f"{level['figures'][key]:.3f}" for level in levels])
    lines += [""]

    lines = [f".. written by scripts/power_split.py (make power-split) from {arguments.partition_run} "
             f"and {arguments.top_run}", ""] + lines
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"PASS power split: {top.get('name')} {top['figures']['power_mw']:.3f} mW and {partition_name} "
          f"{partition['figures']['power_mw']:.3f} mW add up within {tolerance}%, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
