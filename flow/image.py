import collections
import sys

import pya

colours = {"die": 0x000000, "blockage": 0xe09000, "region": 0x20a0a0, "macro": 0x8090a0, "cell": 0x3060c0, "flop": 0xc03030, "pin": 0x00a000}

# units of the top by the module that their instance has in the RTL, and the cells that the
# flow adds by the unit that they feed
unit_colours = {
    "u_sched": 0x2060d0,
    "u_merge": 0xe07010,
    "u_port*": 0x20a040,
    "u_ofifo": 0x9030b0,
    "u_regs": 0x906030,
    "u_clkrst": 0xe02080,
    "clock tree": 0xd00000,
    "shared": 0x909090,
}
unit_modules = {"brr_sched": "u_sched", "brr_merge": "u_merge", "brr_port": "u_port*", "brr_ofifo": "u_ofifo",
                "brr_regs": "u_regs", "brr_clkrst": "u_clkrst"}
outline_colours = {"partition": 0x506070, "partition_memory": 0xb8c0c8, "memory": 0x505860}
clock_names = ("clkbuf", "clkload", "delaybuf", "trunk", "leg_", "split", "balance", "clock_", "_start")


def netlist_units(attribution):
    units = {}
    netlist = attribution.netlist
    for index in attribution.standard:
        name = netlist.cells[index][1]
        if index in attribution.unit_of:
            found = {attribution.unit_of[index]}
        elif index in attribution.gate_unit:
            found = attribution.gate_unit[index] or {"clock"}
        else:
            found = attribution.reach.get(index, set()) - {"reset", "scan", "output", "constant"}
        if found == {"clock"}:
            units[name] = "clock tree"
        elif len(found) == 1:
            units[name] = unit_modules.get(found.pop(), "shared")
        else:
            units[name] = "shared"
    return units


# a cell that the flow added takes the unit that most of the cells it drives belong to
def added_units(routed, library, units):
    driver = {}
    loads = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(routed.cells):
        outputs = library[kind].outputs() if kind in library else set()
        for pin, bits in pins.items():
            for bit in filter(None, bits):
                bit = routed.resolve(bit)
                if pin in outputs:
                    driver[index] = driver.get(index, []) + [bit]
                else:
                    loads[bit].append(index)
    names = [name for _kind, name, _pins in routed.cells]
    found = {}

    def unit_of(index, seen):
        name = names[index]
        if name in units:
            return collections.Counter([units[name]])
        if name in found:
            return collections.Counter([found[name]])
        counts = collections.Counter()
        for bit in driver.get(index, []):
            for target in loads.get(bit, []):
                if target not in seen:
                    seen.add(target)
                    counts += unit_of(target, seen)
        return counts

    for index, name in enumerate(names):
        if name in units or routed.cells[index][0] not in library:
            continue
        if any(part in name for part in clock_names):
            found[name] = "clock tree"
            continue
        counts = unit_of(index, {index})
        found[name] = counts.most_common(1)[0][0] if counts else "shared"
    return found


def units_by_name():
    sys.path.insert(0, "scripts")
    import unit_cells

    library = unit_cells.read_liberty(liberty)
    for path in macro_libraries.split():
        library.update(unit_cells.read_liberty(path, macro=True))
    synthesized = unit_cells.Netlist(synth)
    design = unit_cells.Design(rtl, synthesized.module)
    units = netlist_units(unit_cells.Attribution(synthesized, library, design))
    units.update(added_units(unit_cells.Netlist(routed_netlist), library, units))
    return units


def draw_units():
    units = units_by_name()
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    kinds = list(outline_colours) + list(unit_colours) + ["die", "text"]
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}
    missing = 0
    counts = collections.Counter()
    with open(boxes) as source:
        for line in source:
            kind, *fields = line.split()
            if kind not in ("die", "cell", "flop", "memory", "partition", "partition_memory"):
                continue
            box = pya.Box(*map(int, fields[:4]))
            if kind == "die":
                die = box
                for edge in pya.Polygon(box).each_edge():
                    top.shapes(layers["die"]).insert(edge)
                continue
            name = fields[4].replace("\\", "")
            if kind in outline_colours:
                top.shapes(layers[kind]).insert(box)
                if kind == "partition":
                    top.shapes(layers["text"]).insert(pya.Text(name, box.left + 40000, box.top - 120000))
                elif kind == "memory":
                    label = [part for part in name.split(".") if part != "u_ram"][-1]
                    top.shapes(layers["text"]).insert(pya.Text(label, box.left + 20000, box.bottom + 25000))
                continue
            if name not in units:
                missing += 1
            counts[units.get(name, "shared")] += 1
            top.shapes(layers[units.get(name, "shared")]).insert(box)
    print("cells by unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in unit_colours))
    if missing:
        print(f"{missing} cells of the database are in neither netlist, drawn as shared")

    # legend in a row below the die
    step = die.width() // len(unit_colours)
    for index, unit in enumerate(unit_colours):
        left = die.left + index * step
        top.shapes(layers[unit]).insert(pya.Box(left, die.bottom - 260000, left + 120000, die.bottom - 140000))
        top.shapes(layers["text"]).insert(pya.Text(unit, left + 160000, die.bottom - 260000))

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "70")
    fills = dict(unit_colours, partition=0xe8ecf0, partition_memory=0xb8c0c8, memory=0xa0a8b0)
    for kind in kinds:
        properties = pya.LayerPropertiesNode()
        properties.source_layer = kinds.index(kind)
        properties.source_datatype = 0
        properties.fill_color = fills.get(kind, 0x000000)
        properties.frame_color = outline_colours.get(kind, fills.get(kind, 0x000000))
        properties.dither_pattern = 0
        properties.width = 2 if kind in ("die", "partition") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(pya.DBox(die.left * 0.001 - 40, die.bottom * 0.001 - 320, die.right * 0.001 + 40,
                           die.top * 0.001 + 40))
    size = int(width)
    height = int(size * (die.height() + 360000) / (die.width() + 80000))
    view.save_image_with_options(png, size, height, 0, 1, 0, pya.DBox(), False)
    print(f"wrote {png}, {size} x {height}")


def draw_place():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("image")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
    with open(boxes) as source:
        for line in source:
            kind, *corners = line.split()
            box = pya.Box(*map(int, corners))
            if kind == "die":
                height = int(int(width) * box.height() / box.width())
            # pins are drawn 6 um wider all round, or they vanish at this scale
            if kind == "pin":
                box = box.enlarged(6000, 6000)
            top.shapes(layers[kind]).insert(box)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for kind, colour in colours.items():
        properties = pya.LayerPropertiesNode()
        properties.source_layer = list(colours).index(kind)
        properties.source_datatype = 0
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = {"die": 1, "blockage": 5, "region": 5}.get(kind, 0)
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, int(width), height)


if "synth" in globals():
    draw_units()
else:
    draw_place()
