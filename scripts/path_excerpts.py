#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(\S.*?)\s*$")
PIN = re.compile(r"^([\^v])\s+(\S+)\s+\((.+)\)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
LIBRARY_CHECKS = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "clock gating setup",
    "clock gating hold time": "clock gating hold",
}
TEXTS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|"
                   r"clock uncertainty|clock reconvergence pessimism|(input|output) external delay|max_delay|min_delay|"
                   r"data arrival time|data required time|time borrowed from endpoint|time given to startpoint|"
                   + "|".join(LIBRARY_CHECKS) + r")$")


class Row:
    def __init__(self, numbers, text):
        self.time = numbers[-1]
        self.delay = numbers[-2] if len(numbers) > 1 else None
        # only a driving pin carries the fanout and capacitance columns
        self.driver = len(numbers) >= 4
        match = PIN.match(text)
        if match:
            self.edge, self.pin, self.cell = match.groups()
            self.text = None
        else:
            self.edge = self.pin = self.cell = None
            self.text = re.sub(r"^[\^v]\s+", "", text)

    def instance(self):
        return self.pin.rsplit("/", 1)[0] if "/" in self.pin else None


class TimingPath:
    pass


def split_paths(text):
    blocks = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
    return blocks


def named_object(lines, key, stop):
    words = []
    for index, line in enumerate(lines):
        if line.startswith(key):
            words.append(line[len(key):].strip())
            for following in lines[index + 1:]:
                if following.startswith(stop):
                    break
                words.append(following.strip())
            break
    if not words or not words[0]:
        raise ReportError(f"no {key.rstrip(':').lower()} line")
    joined = " ".join(words)
    name, _, rest = joined.partition(" ")
    return name, rest.strip().strip("()")


def parse_rows(lines, start, end_text):
    rows = []
    for index in range(start, len(lines)):
        line = lines[index]
        if not line.strip() or line.lstrip().startswith("---"):
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"unparsed line {line.strip()!r}")
        numbers = [float(value) for value in match.group(1).split()]
        row = Row(numbers, match.group(2))
        if (row.text is not None and not TEXTS.match(row.text)) or (row.pin and row.delay is None):
            raise ReportError(f"unparsed line {line.strip()!r}")
        # every row adds its delay to the time above it, so a lost or edited row shows
        if rows and abs(rows[-1].time + (row.delay or 0.0) - row.time) > 0.00015:
            raise ReportError(f"time {row.time:.4f} on {line.strip()!r} does not follow from the row above")
        rows.append(row)
        if row.text == end_text:
            return rows, index + 1
    raise ReportError(f"no '{end_text}' line")


def parse_path(lines, path_type):
    path = TimingPath()
    path.start, path.start_text = named_object(lines, "Startpoint:", "Endpoint:")
    path.end, path.end_text = named_object(lines, "Endpoint:", "Path Group:")
    group = [line for line in lines if line.startswith("Path Group:")]
    kind = [line for line in lines if line.startswith("Path Type:")]
    if not group or not kind:
        raise ReportError(f"{path.end}: no path group or path type line")
    path.group = group[0].split(":", 1)[1].strip()
    path.kind = kind[0].split(":", 1)[1].strip()
    if path.kind != path_type:
        raise ReportError(f"{path.end}: path type is not {path_type}")

    header = [index for index, line in enumerate(lines) if line.split()[:2] == ["Fanout", "Cap"]]
    if not header:
        raise ReportError(f"{path.end}: no column header")
    path.arrival_rows, next_line = parse_rows(lines, header[0] + 1, "data arrival time")
    path.required_rows, next_line = parse_rows(lines, next_line, "data required time")
    slacks = [SLACK.match(line) for line in lines[next_line:]]
    slacks = [match for match in slacks if match]
    if len(slacks) != 1:
        raise ReportError(f"{path.end}: no slack line")
    path.slack = float(slacks[0].group(1))

    # the report's own sum, to catch a slack line that was cut or edited
    arrival = path.arrival_rows[-1].time
    required = path.required_rows[-1].time
    computed = required - arrival if path_type == "max" else arrival - required
    if abs(computed - path.slack) > 0.00015:
        raise ReportError(f"{path.end}: slack {path.slack:.4f} is not required {required:.4f} "
                          f"against arrival {arrival:.4f}")
    return path


def read_report(report):
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    path_type = "max" if report.name == "setup.rpt" else "min"
    paths = []
    for number, block in enumerate(split_paths(report.read_text()), start=1):
        try:
            paths.append(parse_path(block, path_type))
        except ReportError as error:
            raise ReportError(f"{report}: path {number}: {error}")
    if not paths:
        raise ReportError(f"{report} has no path")
    return paths


def check_name(path):
    texts = [row.text for row in path.required_rows if row.text]
    names = [LIBRARY_CHECKS[text] for text in texts if text in LIBRARY_CHECKS]
    if not names and "output external delay" in texts:
        names = ["setup" if path.kind == "max" else "hold"]
    if not names:
        raise ReportError(f"{path.end}: no library or external check in the required time")
    if "max_delay" in texts or "min_delay" in texts:
        return f"{names[0]}, bounded by set_{path.kind}_delay"
    return names[0]


def edge_time(rows):
    edges = [row for row in rows if row.text and row.text.startswith("clock ") and row.text.endswith("edge)")]
    return edges[0].time if edges else None


def reference(rows, before):
    pins = [row for row in rows[:before] if row.pin]
    return f", from ``{pins[-1].pin}`` at {pins[-1].time:.4f} ns" if pins else ""


def at_time(row, edge):
    text = f"``{row.pin}`` ({row.cell}) at {row.time:.4f} ns"
    if edge:
        text += f", {row.time - edge:.4f} ns after the edge at {edge:.4f}"
    return text


def launch(path):
    rows = path.arrival_rows
    edge = edge_time(rows)
    if "input port" in path.start_text or any(row.pin == path.start and row.cell == "in" for row in rows):
        external = [index for index, row in enumerate(rows) if row.text == "input external delay"]
        if not external:
            raise ReportError(f"{path.start}: input port without an input external delay line")
        index = external[0]
        text = f"input port, external delay {rows[index].delay:.4f} ns{reference(rows, index)}"
        return text, index + 1
    owner = path.start.rsplit("/", 1)[0] if "/" in path.start else path.start
    for index, row in enumerate(rows):
        if row.pin and row.instance() == owner:
            if row.driver:
                raise ReportError(f"{path.start}: the report starts at {row.pin}, not at a clock pin")
            return at_time(row, edge), index + 1
    raise ReportError(f"{path.start}: no clock pin of the launching instance in the report")


def capture(path):
    rows = path.required_rows
    edge = edge_time(rows)
    if "output port" in path.end_text:
        external = [index for index, row in enumerate(rows) if row.text == "output external delay"]
        if not external:
            raise ReportError(f"{path.end}: output port without an output external delay line")
        index = external[0]
        return f"output port, external delay {rows[index].delay:.4f} ns{reference(rows, index)}"
    owner = path.end.rsplit("/", 1)[0] if "/" in path.end else path.end
    for row in rows:
        if row.pin and row.instance() == owner:
            return at_time(row, edge)
    bounds = [row for row in rows if row.text in ("max_delay", "min_delay")]
    if bounds:
        # set_max_delay -ignore_clock_latency leaves the capturing clock out of the report
        return f"not reported, the bound is {bounds[0].text} {bounds[0].time:.4f} ns"
    raise ReportError(f"{path.end}: no clock pin of the capturing instance in the report")


def stages(rows):
    found = []
    for row in rows:
        if not row.pin:
            continue
        if row.driver or not found:
            found.append([row.pin, row.cell, row.delay if row.driver else 0.0, 0.0 if row.driver else row.delay])
        else:
            found[-1][3] += row.delay
    return found


def excerpt(run, level, mode, corner, check, figures, tolerance_ns):
    report = run / "timing" / mode / corner / f"{check}.rpt"
    paths = read_report(report)
    worst = min(paths, key=lambda path: path.slack)

    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        raise ReportError(f"report.json has no {key}")
    if abs(worst.slack - figures[key]) > tolerance_ns:
        raise ReportError(f"worst slack {worst.slack:.4f} ns in {report} differs from "
                          f"report.json {key} {figures[key]:.6f} ns")

    launch_text, data_start = launch(worst)
    capture_text = capture(worst)
    check_text = check_name(worst)
    if "set_max_delay" in check_text and launch_text.startswith("``"):
        launch_text += ", clock latency not counted"
    data = worst.arrival_rows[data_start:]
    data_pins = [row for row in data if row.pin]
    if not data_pins:
        raise ReportError(f"{report}: the worst path has no data path after its launch")
    found = stages(data)
    largest = sorted(found, key=lambda stage: stage[2] + stage[3], reverse=True)[:3]
    start_time = worst.arrival_rows[data_start - 1].time

    lines = [
        f".. list-table:: {level}, {mode}, {check} at {corner}",
        "   :widths: 25 75",
        "",
    ]
    table = [
        ("Path group and check", f"{worst.group}, {check_text}"),
        ("Startpoint", f"``{worst.start}``, {worst.start_text}"),
        ("Endpoint", f"``{worst.end}``, {worst.end_text}"),
        ("Slack", f"{worst.slack:.4f} ns (report.json {figures[key]:.6f} ns)"),
        ("Launch", launch_text),
        ("Capture", capture_text),
    ]
    for name, value in table:
        lines += [f"   * - {name}", f"     - {value}"]
    lines += [
        "",
        ".. code-block:: text",
        "",
        f"   {level} {mode} {check}: data path {data[-1].time - start_time:.4f} ns over "
        f"{len(found)} stage{'s' if len(found) > 1 else ''}, largest first, in ns",
        f"   {'pin':44} {'cell':34} {'stage':>8} {'arc':>8} {'wire':>8}",
    ]
    port_cells = {"in": "input port", "out": "output port"}
    for pin, cell, cell_delay, net_delay in largest:
        cell = port_cells.get(cell, cell)
        lines.append(f"   {pin:44} {cell:34} {cell_delay + net_delay:8.4f} {cell_delay:8.4f} {net_delay:8.4f}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--slow-corner", default="slow_1p08V_125C")
    parser.add_argument("--fast-corner", default="fast_1p32V_m40C")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    arguments = parser.parse_args()
    run = arguments.run

    failures = []
    try:
        report = json.loads((run / "report.json").read_text())
        figures = report["figures"]
        level = report.get("name") or run.name
        verdict = report["verdict"]
        left_out = report["not_run"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL inputs: {run}/report.json cannot be read: {error}")
        arguments.output.unlink(missing_ok=True)
        return 1

    # Only a whole run that signed off is quoted. A run with --only or --early ends SIGNOFF
    # PARTIAL and lists the checks it left out, any of which may fail on the same layout.
    refusals = []
    if verdict != "PASS":
        refusals.append(f"verdict SIGNOFF {verdict}, not SIGNOFF PASS")
    if left_out or "early" in report:
        refusals.append(f"a partial run, {len(left_out)} checks not run ({', '.join(left_out[:3])})")
    if refusals:
        print(f"FAIL run: {run} is no passing whole run: {'; '.join(refusals)}")
        arguments.output.unlink(missing_ok=True)
        return 1
    passed = sum(check.get("status") == "pass" for check in checks.values())

    suffix = f"_{arguments.slow_corner}_ns"
    modes = [key[len("setup_slack_"):-len(suffix)] for key in figures
             if key.startswith("setup_slack_") and key.endswith(suffix)]
    if not modes:
        failures.append(f"FAIL {level}: report.json has no setup slack at {arguments.slow_corner}")
    timing = run / "timing"
    if timing.is_dir():
        for folder in sorted(timing.iterdir()):
            if folder.is_dir() and folder.name not in modes:
                failures.append(f"FAIL {level} {folder.name}: timing folder without a slack in report.json")

    lines = [
        f".. written by scripts/path_excerpts.py (make path-excerpts) from {run}",
        "",
        f"Worst paths of ``{level}`` in the {'release' if report.get('release') else 'whole'} sign-off run "
        f"``{run}`` (signoff {report.get('version', 'unknown')}, SIGNOFF {verdict}, {passed} checks passed). "
        f"Setup is read at {arguments.slow_corner} and hold at {arguments.fast_corner}, "
        f"the smallest slack over every path group. A clock arrival is the report's Time column at the "
        f"clock pin, also counted from the clock edge where that edge is not at zero.",
        "",
    ]
    for mode in modes:
        for check, corner in (("setup", arguments.slow_corner), ("hold", arguments.fast_corner)):
            try:
                lines += excerpt(run, level, mode, corner, check, figures, arguments.tolerance_ps / 1000)
            except ReportError as error:
                failures.append(f"FAIL {level} {mode} {check}: {error}")

    if failures:
        print("\n".join(failures))
        arguments.output.unlink(missing_ok=True)
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"PASS path excerpts: {level}, {2 * len(modes)} worst paths within "
          f"{arguments.tolerance_ps} ps of report.json, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
