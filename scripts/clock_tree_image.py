#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CLOCK_COLOURS = {"clk_core": 0x1f5fd0, "clk_smp": 0x18a040, "clk_fmt": 0xe07000, "clk_cfg": 0x9030b0}
OTHER_COLOUR = 0x606060
STAGES = {
    "designed": "designed trunk and gate",
    "synthesis_gate": "synthesis clock gate",
    "leaf": "leaf buffer",
    "chain": "single-child chain",
    "branch": "branch buffer",
    "dummy": "dummy load",
}
DESIGNED = re.compile(r"trunk|leg_|split|balance|_start")


class InputError(Exception):
    pass


def read_tree(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}")
    if not rows or "parent" not in rows[0]:
        raise InputError(f"{path} is no clock tree table")
    return rows


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"{path} cannot be read: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# die area, the clock ports and the placed blocks, in um; the routed DEF is read as far as its pins
def read_def(path, ports, masters):
    die = None
    scale = 1000.0
    places = {}
    blocks = []
    section = None
    entry = ""
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}")
    with source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / scale for value in numbers[:4]]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith("END "):
                if section == "pins":
                    break
                section = None
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            if section == "components" and len(words) > 2 and words[2] in masters:
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
                if place:
                    blocks.append((words[1].replace("\\", ""), words[2], int(place.group(1)) / scale,
                                   int(place.group(2)) / scale, place.group(3)))
            elif section == "pins" and len(words) > 1 and words[1] in ports:
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                if place:
                    places[words[1]] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    if die is None:
        raise InputError(f"{path} has no DIEAREA")
    missing = sorted(set(ports) - set(places))
    if missing:
        raise InputError(f"{path} places no pin {', '.join(missing)}")
    return die, places, blocks


def nearest(box, x, y):
    left, bottom, right, top = box
    return min(max(x, left), right), min(max(y, bottom), top)


class Tree:
    def __init__(self, rows, places):
        self.cells = {}
        self.sinks = collections.defaultdict(list)
        self.children = collections.defaultdict(list)
        for row in rows:
            clock = row["clock"]
            if row["kind"] == "port":
                self.cells[clock, row["name"]] = dict(row, x=places[clock][0], y=places[clock][1])
            elif row["kind"] == "cell":
                self.cells[clock, row["name"]] = dict(row, x=float(row["x"]), y=float(row["y"]))
                self.children[clock, row["parent"]].append(row["name"])
            elif row["kind"] == "sink":
                if row["master"].startswith("sg13g2_antenna"):
                    continue
                self.sinks[clock, row["parent"]].append(dict(row, x=float(row["x"]), y=float(row["y"])))
            else:
                raise InputError(f"unknown row kind {row['kind']}")
        for clock, parent in list(self.children) + list(self.sinks):
            if (clock, parent) not in self.cells:
                raise InputError(f"{clock}: parent {parent} has no row of its own")

    def stage(self, clock, name):
        cell = self.cells[clock, name]
        if DESIGNED.search(name) or (cell["master"].startswith("sg13g2_slgcp") and "." in name):
            return "designed"
        if cell["master"].startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            return "synthesis_gate"
        if self.sinks.get((clock, name)):
            return "leaf"
        count = len(self.children.get((clock, name), []))
        if count == 1:
            return "chain"
        if count > 1:
            return "branch"
        return "dummy"


def marker(stage, x, y, size):
    half = size / 2
    if stage == "designed":
        return db.DPolygon([db.DPoint(x, y - size), db.DPoint(x + size, y), db.DPoint(x, y + size), db.DPoint(x - size, y)])
    if stage == "synthesis_gate":
        return db.DPolygon([db.DPoint(x - size, y - half), db.DPoint(x + size, y - half), db.DPoint(x, y + size)])
    if stage == "branch":
        return db.DPolygon.ellipse(db.DBox(x - size * 0.7, y - size * 0.7, x + size * 0.7, y + size * 0.7), 12)
    if stage == "leaf":
        return db.DPolygon(db.DBox(x - half, y - half, x + half, y + half))
    if stage == "chain":
        return db.DPolygon(db.DBox(x - half * 0.6, y - half * 0.6, x + half * 0.6, y + half * 0.6))
    return db.DPolygon(db.DBox(x - half * 0.3, y - half * 0.3, x + half * 0.3, y + half * 0.3))


def draw(tree, die, blocks, sizes, png, width, title):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_trees")
    layers = []

    def layer(colour, fill=True, line=1, frame=None):
        layers.append((colour, fill, line, colour if frame is None else frame))
        return layout.layer(len(layers) - 1, 0)

    outline = layer(0x000000, fill=False, line=2)
    macro_layer = layer(0x8a929a, fill=False, line=1)
    partition_layer = layer(0x404850, fill=False, line=2)
    text_layer = layer(0x000000, fill=False)
    left, bottom, right, top_edge = die
    span = right - left
    per_pixel = (span + 4 * span / 220) / width
    size = max(span / 220, 3.5 * per_pixel)

    for edge in db.DPolygon(db.DBox(left, bottom, right, top_edge)).each_edge():
        top.shapes(outline).insert(edge)
    outlines = {}
    for name, master, x, y, orient in blocks:
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        block_width, block_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            block_width, block_height = block_height, block_width
        box = (x, y, x + block_width, y + block_height)
        outlines[name] = box
        target = partition_layer if not master.startswith("RM_IHPSG13") else macro_layer
        for edge in db.DPolygon(db.DBox(*box)).each_edge():
            top.shapes(target).insert(edge)
        label = name if not master.startswith("RM_IHPSG13") else \
            [part for part in name.split(".") if part != "u_ram"][-1]
        top.shapes(text_layer).insert(db.DText(label, box[0] + size, box[3] - 3 * size))

    clocks = sorted({clock for clock, _name in tree.cells}, key=lambda clock: list(CLOCK_COLOURS).index(clock)
                    if clock in CLOCK_COLOURS else len(CLOCK_COLOURS))
    # edges and clusters first, then the markers, and the designed cells over everything
    counts = collections.Counter()
    colours = {clock: CLOCK_COLOURS.get(clock, OTHER_COLOUR) for clock in clocks}
    edge_layers = {clock: layer(colours[clock], fill=False) for clock in clocks}
    stage_layers = {(clock, stage): layer(colours[clock]) for stage in STAGES if stage != "designed" for clock in clocks}
    stage_layers.update({(clock, "designed"): layer(colours[clock], frame=0x000000) for clock in clocks})
    for clock in clocks:
        edges = clusters = edge_layers[clock]
        stages = {stage: stage_layers[clock, stage] for stage in STAGES}
        for (owner, name), cell in tree.cells.items():
            if owner != clock:
                continue
            if cell["kind"] == "cell":
                parent = tree.cells[clock, cell["parent"]]
                top.shapes(edges).insert(db.DEdge(parent["x"], parent["y"], cell["x"], cell["y"]))
                stage = tree.stage(clock, name)
                counts[clock, stage] += 1
                top.shapes(stages[stage]).insert(marker(stage, cell["x"], cell["y"], size * (1.6 if stage == "designed" else 1)))
            sinks = tree.sinks.get((clock, name), [])
            registers = []
            for sink in sinks:
                box = outlines.get(sink["name"].replace("\\", ""))
                if box:
                    x, y = nearest(box, cell["x"], cell["y"])
                    top.shapes(edges).insert(db.DEdge(cell["x"], cell["y"], x, y))
                    counts[clock, "block pins"] += 1
                else:
                    registers.append(sink)
            if registers:
                counts[clock, "registers"] += len(registers)
                xs = [sink["x"] for sink in registers] + [cell["x"]]
                ys = [sink["y"] for sink in registers] + [cell["y"]]
                for edge in db.DPolygon(db.DBox(min(xs), min(ys), max(xs), max(ys))).each_edge():
                    top.shapes(clusters).insert(edge)

    # legend below the die, the clocks by colour and the stages by shape, wrapped to its width
    entries = [(clock, CLOCK_COLOURS.get(clock, OTHER_COLOUR), None) for clock in clocks]
    entries += [(label, 0x303030, stage) for stage, label in STAGES.items()]
    x = left + size
    row = bottom - 5 * size
    line_height = 16 * per_pixel
    for label, colour, stage in entries:
        needed = 3 * size + (len(label) * 8 + 24) * per_pixel
        if x + needed > right and x > left + size:
            x = left + size
            row -= line_height
        if stage:
            target = layer(colour)
            top.shapes(target).insert(marker(stage, x, row, max(size, 4 * per_pixel)))
        else:
            target = layer(colour, fill=False, line=3)
            top.shapes(target).insert(db.DEdge(x - size, row, x + size, row))
        top.shapes(text_layer).insert(db.DText(label, x + 2 * size, row - 5 * per_pixel))
        x += needed
    legend_bottom = row - line_height
    top.shapes(text_layer).insert(db.DText(title, left, top_edge + 8 * per_pixel))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    for index, (colour, fill, line, frame) in enumerate(layers):
        properties = lay.LayerPropertiesNode()
        properties.source_layer = index
        properties.source_datatype = 0
        properties.fill_color = colour if fill else 0xffffff
        properties.frame_color = frame
        properties.dither_pattern = 0 if fill else 1
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(left - 2 * size, legend_bottom, right + 2 * size, top_edge + 30 * per_pixel)
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image_with_options(str(png), width, height, 0, 1, 0, db.DBox(), False)
    return counts, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        rows = read_tree(arguments.tree)
        sizes = read_sizes(arguments.lef)
        ports = {row["clock"] for row in rows if row["kind"] == "port"}
        masters = {row["master"] for row in rows if row["kind"] == "sink" and not row["master"].startswith("sg13g2_")}
        die, places, blocks = read_def(arguments.def_file, ports, masters)
        tree = Tree(rows, places)
        counts, height = draw(tree, die, blocks, sizes, arguments.output, arguments.width, arguments.title)
    except InputError as error:
        print(f"FAIL inputs: {error}")
        arguments.output.unlink(missing_ok=True)
        return 2

    for clock in sorted({clock for clock, _stage in counts}):
        parts = [f"{counts[clock, stage]} {label}" for stage, label in STAGES.items() if counts[clock, stage]]
        parts += [f"{counts[clock, kind]} {kind}" for kind in ("registers", "block pins") if counts[clock, kind]]
        print(f"{clock}: {', '.join(parts)}")
    print(f"wrote {arguments.output}, {arguments.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
