import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
macro_names = macros.split()
block_files = globals().get("blocks", "")
block_lefs = globals().get("lefs", "").split()

# The technology's LEF paths would count from the DEF's folder, and a DEF read that way
# silently loses its vias, so every path is given absolute here.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, "lef", name + ".lef") for name in macro_names] + \
                   [os.path.abspath(path) for path in block_lefs]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell views from the LEFs are replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))
for name in macro_names:
    layout.read(os.path.join(sram, "gds", name + ".gds"))

# A hardened block comes from its own GDS. Its via cells are renamed first, since the
# top's DEF makes vias of the same names with other shapes; cells that both share, such
# as the kit's, are taken once.
for path in block_files.split():
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = name + "_" + cell.name
    staged = os.path.join(os.path.dirname(gds), name + "_staged.gds")
    block.write(staged)
    placeholder = layout.cell(name)
    placeholder.name = name + "_abstract"
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(staged, skip)
    os.remove(staged)
    hardened = layout.cell(name)
    for instance in list(top.each_inst()):
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = hardened.cell_index()
    placeholder.delete()

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# every cell that the DEF places needs a layout; a memory's own leaf cells may be empty
errors = 0
placed = output.cell(design)
for index in placed.each_child_cell():
    cell = output.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
for cell in output.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds)
print(f"wrote {gds} with {output.cells()} cells")
