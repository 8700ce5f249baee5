#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

LEVELS = ["brr_top", "brr_beam"]
MODES = ["func", "shift"]
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SUPPLIES = {"VDD", "VSS"}
BIT = re.compile(r"^(\w+)\[(\d+)\]$")

results = []


def report(passed, group, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {group}: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def buses(bits):
    """{name: (direction, msb, lsb)} from {bit name: direction}, with a gap or mixed direction as an error"""
    grouped = {}
    for name, direction in bits.items():
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append((index, direction))
    ports = {}
    for base, entries in grouped.items():
        directions = {direction for _, direction in entries}
        indices = sorted(index for index, _ in entries if index is not None)
        if len(directions) > 1 or (indices and len(indices) != len(entries)):
            ports[base] = ("mixed", None, None)
        elif not indices:
            ports[base] = (directions.pop(), None, None)
        elif indices != list(range(indices[0], indices[-1] + 1)):
            ports[base] = ("gapped", indices[-1], indices[0])
        else:
            ports[base] = (directions.pop(), indices[-1], indices[0])
    return ports


def netlist_ports(path, design):
    ports, masters = {}, {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\]$.]+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s+|[\w$]+\s*)\(")
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"^\s*module\s+{design}\b", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("wire", "assign", "input", "output", "inout"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return ports, masters


def lef_ports(path, design):
    bits, supplies = {}, {}
    macro, pin, direction = None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif words[0] == "PIN":
                pin, direction = words[1], None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1].lower()
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                supplies[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if pin not in supplies:
                    bits[pin] = direction
                pin = None
    return buses(bits), supplies


def liberty_ports(path, design):
    text = Path(path).read_text()
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    start = re.search(rf'\bcell\s*\(\s*"?{design}"?\s*\)\s*\{{', text)
    if not start:
        return None
    ports, depth, group, position = {}, 1, None, start.end()
    for token in re.finditer(r'\{|\}|(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)|(direction|bus_type)\s*:\s*"?(\w+)"?\s*;', text[position:]):
        if token.group(0) == "{":
            depth += 1
        elif token.group(0) == "}":
            depth -= 1
            if depth == 0:
                break
            if depth == 1:
                group = None
        elif token.group(1) and depth == 1:
            group = [token.group(1), token.group(2), None, None]
        elif token.group(3) and group and depth == 2:
            group[2 if token.group(3) == "direction" else 3] = token.group(4)
            kind, name, direction, bus_type = group
            if direction and (kind == "pin" or bus_type):
                msb, lsb = types.get(bus_type, (None, None)) if kind == "bus" else (None, None)
                ports[name] = (direction, msb, lsb)
    return ports


def gds_view(path, design):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    labels, pins = {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text() and info.datatype == 25:
                labels.setdefault(shape.text_string, []).append((info.layer, shape.text.trans.disp))
            elif info.datatype == 2 and (shape.is_box() or shape.is_polygon() or shape.is_path()):
                pins.setdefault(info.layer, []).append(shape.polygon)
    unplaced = []
    for name, places in labels.items():
        for layer, point in places:
            if not any(polygon.inside(point) for polygon in pins.get(layer, [])):
                unplaced.append(name)
    counts = {}

    def count(cell, factor):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            number = factor * instance.size()
            counts[child.name] = counts.get(child.name, 0) + number
            if child.name != design:
                count(child, number)

    count(top, 1)
    return top.name, set(labels), unplaced, counts


def describe(port):
    if port is None:
        return "missing"
    direction, msb, lsb = port
    return f"{direction} [{msb}:{lsb}]" if msb is not None else direction


def check_ports(folder):
    memories = {}
    for level in LEVELS:
        netlist, masters = netlist_ports(folder / f"{level}.v", level)
        memories[level] = masters
        lef, supplies = lef_ports(folder / f"{level}.lef", level)
        views = {"LEF": lef}
        for corner in CORNERS:
            liberty = liberty_ports(folder / f"{level}_{corner}.lib", level)
            if liberty is None:
                report(False, "ports", f"{level}_{corner}.lib has no cell {level}")
                continue
            views[f"Liberty {corner}"] = {name: port for name, port in liberty.items() if name not in SUPPLIES}
        if not netlist:
            report(False, "ports", f"{level}.v has no module {level} with ports")
            continue
        for view, ports in views.items():
            differ = [f"{name} netlist {describe(netlist.get(name))}, {view} {describe(ports.get(name))}"
                      for name in sorted(set(netlist) | set(ports)) if netlist.get(name) != ports.get(name)]
            report(not differ, "ports", f"{level} netlist and {view}: " +
                   (f"{len(netlist)} ports alike" if not differ else "; ".join(differ[:8])))
        expected = {f"{name}[{index}]" if msb is not None else name
                    for name, (_, msb, lsb) in netlist.items()
                    for index in (range(lsb, msb + 1) if msb is not None else [None])}
        name, labels, unplaced, counts = gds_view(folder / f"{level}.gds", level)
        report(name == level, "gds", f"{level}.gds top cell is {name}")
        missing = sorted(expected - labels)
        extra = sorted(labels - expected - SUPPLIES)
        report(not missing and not extra, "ports", f"{level} netlist and GDS labels: " +
               (f"{len(expected)} bits alike" if not missing and not extra else
                f"missing {' '.join(missing[:8])}; extra {' '.join(extra[:8])}"))
        report(set(supplies) == SUPPLIES and SUPPLIES <= labels, "ports",
               f"{level} supplies in LEF {' '.join(sorted(supplies))}, labelled in GDS {' '.join(sorted(SUPPLIES & labels))}")
        report(not unplaced, "gds", f"{level} labels off their pin shapes: {len(unplaced)} {' '.join(unplaced[:8])}")
        memories[level + " gds"] = counts

    # every memory of the netlists is in the top's GDS, the partitions' through their own layout
    partitions = memories["brr_top"].get("brr_beam", 0)
    for master in sorted({name for level in LEVELS for name in memories[level] if name.startswith("RM_IHPSG13")}):
        expected = memories["brr_top"].get(master, 0) + partitions * memories["brr_beam"].get(master, 0)
        found = memories["brr_top gds"].get(master, 0)
        report(expected == found, "gds", f"brr_top.gds holds {found} {master}, netlists {expected}")
    found = memories["brr_top gds"].get("brr_beam", 0)
    report(partitions == found and found > 0, "gds", f"brr_top.gds holds {found} brr_beam, netlist {partitions}")
    return memories


def check_inputs(folder, signoff):
    for level in LEVELS:
        path = signoff / level / "report.json"
        if not path.exists():
            report(False, "inputs", f"{path} is missing")
            continue
        run = json.loads(path.read_text())
        hashes = set(run.get("inputs", {}).values())
        views = [f"{level}.gds"] + (["brr_beam.lef"] + [f"brr_beam_{corner}.lib" for corner in CORNERS]
                                    if level == "brr_top" else [])
        stale = [view for view in views if sha256(folder / view) not in hashes]
        report(not stale, "inputs", f"{path.parent} (signoff {run.get('version')}, {run.get('verdict')}) judged "
               + ("this GDS" + (" and these partition views" if level == "brr_top" else "") if not stale
                  else f"other files than {' '.join(stale)}"))
        for corner, (name, _) in CORNERS.items():
            source = signoff / level / "parasitics" / f"{name}.spef"
            copy = folder / f"{level}_{corner}.spef"
            same = source.exists() and copy.exists() and sha256(source) == sha256(copy)
            report(same, "inputs", f"{copy.name} is sign-off's {source}")


def corner_libraries(folder, corner, masters):
    cells, memories = CORNERS[corner]
    libraries = [f"{os.environ['PLATFORM_DIR']}/lib/sg13g2_stdcell_{cells}.lib"]
    libraries += [f"{os.environ['SRAM_DIR']}/lib/{master}_{memories}.lib" for master in masters
                  if master.startswith("RM_IHPSG13")]
    libraries += [str(folder / f"brr_beam_{corner}.lib") for master in masters if master == "brr_beam"]
    return libraries


def run_sta(script, environment, log):
    with open(log, "w") as stream:
        return subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(Path(__file__).with_name(script))],
                              env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode


def timing_run(folder, level, mode, corner, masters, log):
    libraries = corner_libraries(folder, corner, masters)
    environment = dict(os.environ, LIBERTY=" ".join(libraries), NETLIST=str(folder / f"{level}.v"), DESIGN=level,
                       SPEF=str(folder / f"{level}_{corner}.spef"),
                       SDC_FILE=str(folder / f"{level}_{mode}_{corner}.sdc"))
    status = run_sta("handoff_timing.tcl", environment, log)
    worst = dict(re.findall(r"^worst (max|min) (\S+)$", Path(log).read_text(), re.M))
    return status, worst


def check_timing(folder, signoff, memories, levels, modes, corners, logs, jobs):
    logs.mkdir(parents=True, exist_ok=True)
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for level in levels:
            for mode in modes:
                for corner in corners:
                    name = f"{level}_{mode}_{corner}.sdc"
                    header = (folder / name).read_text().splitlines()[0]
                    report(re.match(rf"# {level}, mode {mode}, corner {corner}, commit [0-9a-f]{{40}}", header)
                           is not None, "sdc", f"{name} header '{header}'")
                    log = logs / f"{level}_{mode}_{corner}.log"
                    runs[level, mode, corner] = pool.submit(timing_run, folder, level, mode, corner,
                                                            memories[level], log)
    for (level, mode, corner), future in runs.items():
        status, worst = future.result()
        path = signoff / level / "report.json"
        figures = json.loads(path.read_text())["figures"] if path.exists() else {}
        for side, word in (("max", "setup"), ("min", "hold")):
            key = f"{word}_slack_{mode}_{CORNERS[corner][0]}_ns"
            if status or side not in worst or key not in figures:
                report(False, "timing", f"{level} {mode} {corner} {word}: sta exit {status}, "
                       f"worst {worst.get(side, 'unread')}, sign-off {figures.get(key, 'missing')}")
                continue
            own, reference = float(worst[side]), figures[key]
            report(abs(own - reference) <= 0.01 * abs(reference), "timing",
                   f"{level} {mode} {corner} {word} {own:+.6f} ns, sign-off {reference:+.6f} ns")


# A Liberty arc carries one delay per edge, written from the late path with the late
# transition of the driver at the clock port, while the netlist's early path sees the early
# transition. The early arrival at an output is so up to 16 ps later in a view than in its
# netlist at the slow corner. At an input, the driving cell works into the view's lumped pin
# capacitance but into the netlist's wire, up to 14 ps (run record *Timing views against
# their netlists*). That much optimism is allowed.
VIEW_TOLERANCE_NS = 0.020


def view_run(folder, level, corner, masters, form, drive, log):
    libraries = corner_libraries(folder, corner, masters)
    if form == "view":
        libraries.append(str(folder / f"{level}_{corner}.lib"))
    environment = dict(os.environ, LIBERTY=" ".join(libraries), NETLIST=str(folder / f"{level}.v"), DESIGN=level,
                       SPEF=str(folder / f"{level}_{corner}.spef"), FORM=form,
                       PORT_SLEWS=str(folder / f"{level}_port_slews_{corner}.tcl"),
                       SDC_FILE=str(folder / f"{level}_func_{corner}.sdc"), PORT_DRIVE=drive)
    status = run_sta("view_timing.tcl", environment, log)
    text = Path(log).read_text()
    slacks = {}
    for kind, port, direction, side, value in re.findall(
            r"^(slack|bounded|inner_\w+) (\S+) (input|output) (max|min) (\S+)$", text, re.M):
        slacks[kind, port, direction, side] = float(value)
    for port, direction, clock in re.findall(r"^port (\S+) (input|output) clock (\S+) absent$", text, re.M):
        slacks["absent", port, direction, clock] = 0.0
    complete = status == 0 and re.search(r"^done$", text, re.M) and not re.search(r"^FAIL", text, re.M)
    return complete, slacks


def port_group(port):
    name = re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"^(sch|ip|st)_.*", r"\1_*", name)


def check_views(folder, memories, levels, corners, logs, jobs, drive):
    logs.mkdir(parents=True, exist_ok=True)
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for level in levels:
            for corner in corners:
                for form in ("netlist", "view"):
                    log = logs / f"view_{level}_{corner}_{form}.log"
                    runs[level, corner, form] = pool.submit(view_run, folder, level, corner, memories[level], form,
                                                            drive, log)
    for level in levels:
        for corner in corners:
            netlist_ok, netlist = runs[level, corner, "netlist"].result()
            view_ok, view = runs[level, corner, "view"].result()
            if not netlist_ok or not view_ok or not netlist:
                report(False, "views", f"{level} {corner}: a timing session did not finish, see "
                       f"{logs}/view_{level}_{corner}_*.log")
                continue
            # a clock generated inside the block has no source in the wrapper, so its ports
            # can't be timed against the view; they are listed, not compared
            inner = {}
            for key in view:
                if key[0] == "absent":
                    inner.setdefault(key[3], set()).add(key[1])
            apart = set().union(*inner.values()) if inner else set()
            lacking = [key for key in netlist if key[0] == "slack" and key not in view and key[1] not in apart]
            report(not lacking, "views", f"{level} {corner}: {len(lacking)} port checks of the netlist "
                   f"missing from the view{': ' + ' '.join(map(str, lacking[:3])) if lacking else ''}")
            for clock, ports in sorted(inner.items()):
                print(f"  {level} {corner}: {len(ports)} ports timed on {clock}, a clock generated inside the "
                      f"block, have no arc in the view and are not compared ({' '.join(sorted(ports)[:3])} ...)")
            # a port timed on a port's clock whose register is clocked by a clock generated
            # inside the block: the view can carry no arc for that check either
            captured = {}
            for key in netlist:
                if key[0].startswith("inner_") and key[1] not in apart:
                    captured.setdefault(key[0][len("inner_"):], set()).add(f"{key[1]} {key[2]} "
                                                                            f"{'setup' if key[3] == 'max' else 'hold'}")
            for clock, checks in sorted(captured.items()):
                print(f"  {level} {corner}: {len(checks)} port checks whose registers are clocked by {clock}, a clock "
                      f"generated inside the block, have no arc in the view and are not compared "
                      f"({', '.join(sorted(checks)[:4])}{' ...' if len(checks) > 4 else ''})")
            groups = {}
            for key, own in netlist.items():
                if key[0] != "slack" or key not in view or key[1] in apart:
                    continue
                difference = view[key] - own
                group = (port_group(key[1]), key[2], key[3])
                if group not in groups or difference > groups[group][0]:
                    groups[group] = (difference, key[1], own, view[key])
            for (group, direction, side), (difference, port, own, seen) in sorted(groups.items()):
                check = "setup" if side == "max" else "hold"
                report(difference <= VIEW_TOLERANCE_NS, "views",
                       f"{level} {corner} {group} {direction} {check}: view {seen:+.4f} ns, netlist {own:+.4f} ns, "
                       f"view less netlist {difference:+.4f} ns at {port}")
            bounded = sorted({key[1] for key in netlist if key[0] == "bounded"})
            print(f"  {level} {corner}: {len(bounded)} ports on crossings bounded by set_max_delay, "
                  f"not compared ({' '.join(bounded[:4])}{' ...' if len(bounded) > 4 else ''})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--only", choices=["ports", "inputs", "timing", "views"])
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--logs", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--port-drive", choices=["cell", "transition"], default="cell")
    arguments = parser.parse_args()
    folder = arguments.folder

    missing = [f"{level}{suffix}" for level in LEVELS
               for suffix in [".gds", ".v", ".lef"] + [f"_{corner}.lib" for corner in CORNERS]
               + [f"_{corner}.spef" for corner in CORNERS]
               + [f"_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
               + [f"_port_slews_{corner}.tcl" for corner in CORNERS]
               if not (folder / f"{level}{suffix}").exists()]
    if missing:
        print(f"FAIL files: {folder} lacks {' '.join(missing)}")
        return 1
    if arguments.only in (None, "inputs"):
        check_inputs(folder, arguments.signoff)
    if arguments.only in (None, "ports"):
        memories = check_ports(folder)
    else:
        memories = {level: netlist_ports(folder / f"{level}.v", level)[1] for level in arguments.levels}
    if arguments.only in (None, "timing"):
        check_timing(folder, arguments.signoff, memories, arguments.levels, arguments.modes, arguments.corners,
                     arguments.logs or folder / "check", arguments.jobs)
    if arguments.only in (None, "views"):
        check_views(folder, memories, arguments.levels, arguments.corners, arguments.logs or folder / "check",
                    arguments.jobs, arguments.port_drive)
    failed = results.count(False)
    print(f"handoff check: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
