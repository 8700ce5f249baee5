#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(run_dir, gds):
    report_path = Path(run_dir) / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{report_path} cannot be read: {error}")
    if "ir" not in report.get("checks", {}):
        raise InputError(f"{report_path} has no ir check")
    if report["checks"]["ir"].get("status") not in ("pass", "fail"):
        raise InputError(f"{report_path}: the ir check did not run ({report['checks']['ir'].get('status')})")
    recorded = report.get("inputs", {}).get(gds)
    if recorded is None:
        raise InputError(f"{report_path} does not list {gds} among its inputs")
    if recorded != sha256(gds):
        raise InputError(f"{report_path} was made on an earlier {gds}")
    return report


# instance -> voltage, one row per instance and supply pin
def read_voltages(path):
    voltages = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or header[0] != "Instance" or header[-1] != "Voltage":
                raise InputError(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                if len(row) != 6:
                    raise InputError(f"{path}:{number}: unparsed line {row}")
                try:
                    voltage = float(row[5])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed voltage {row[5]!r}")
                voltages[row[0]] = voltage
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}")
    if not voltages:
        raise InputError(f"{path} has no instance")
    return voltages


def partition_instances(netlist, module):
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(")
    try:
        with open(netlist) as stream:
            names = [match.group(1) for match in map(pattern.match, stream) if match]
    except OSError as error:
        raise InputError(f"{netlist} cannot be read: {error}")
    if not names:
        raise InputError(f"{netlist} has no instance of {module}")
    return names


def drop(voltage, rail, volts):
    return volts - voltage if rail == "VDD" else voltage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        read_run(arguments.top_run, arguments.top_gds)
        partition_report = read_run(arguments.partition_run, arguments.partition_gds)
        module = partition_report.get("top") or partition_report.get("name")
        instances = partition_instances(arguments.top_netlist, module)
        results = []
        for rail in ("VDD", "VSS"):
            top = read_voltages(Path(arguments.top_run) / "ir" / f"{rail}.voltage.csv")
            inside = read_voltages(Path(arguments.partition_run) / "ir" / f"{rail}.voltage.csv")
            missing = [name for name in instances if name not in top]
            if missing:
                raise InputError(f"the top's {rail} analysis has no row for {', '.join(missing)}")
            partition_name, partition_voltage = max(inside.items(), key=lambda item: drop(item[1], rail, arguments.volts))
            partition_drop = drop(partition_voltage, rail, arguments.volts)
            top_cells = {name: voltage for name, voltage in top.items() if name not in instances}
            top_name, top_voltage = max(top_cells.items(), key=lambda item: drop(item[1], rail, arguments.volts))
            results.append((rail, "top cells", top_name, drop(top_voltage, rail, arguments.volts), 0.0))
            for name in instances:
                results.append((rail, name, partition_name, drop(top[name], rail, arguments.volts), partition_drop))
    except InputError as error:
        print(f"FAIL inputs: {error}")
        return 2

    print(f"static IR drop in % of {arguments.volts} V: the top's drop where it feeds each partition's "
          f"TopMetal1 pins, plus the partition's own worst drop")
    print(f"{'rail':5} {'level':10} {'worst instance':40} {'top %':>8} {'inside %':>9} {'total %':>8}")
    failed = False
    for rail, level, worst, top_drop, inside_drop in results:
        total = 100 * (top_drop + inside_drop) / arguments.volts
        print(f"{rail:5} {level:10} {worst:40} {100 * top_drop / arguments.volts:8.4f} "
              f"{100 * inside_drop / arguments.volts:9.4f} {total:8.4f}")
        if total > arguments.limit_pct:
            print(f"FAIL {rail}: {level} drops {total:.4f}% (at most {arguments.limit_pct})")
            failed = True
    worst = max(results, key=lambda result: result[3] + result[4])
    worst_pct = 100 * (worst[3] + worst[4]) / arguments.volts
    if failed:
        return 1
    print(f"PASS ir levels: worst {worst_pct:.4f}% on {worst[0]} ({worst[1]}), at most {arguments.limit_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
