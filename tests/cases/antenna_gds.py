# usage: klayout -b -r tests/cases/antenna_gds.py -rd variant=VARIANT -rd output=GDS
# VARIANT: bare (no driver on the gate's net), metal3 (a driver joined through Metal3 only),
# metal2 (a driver joined by Via1 onto the wire, the clean case); top cell antenna_case
import sys

import pya

variants = ["bare", "metal3", "metal2"]
if variant not in variants:
    # klayout exits with 0 on sys.exit with a message, so the status is given apart
    print(f"antenna_gds.py: variant '{variant}' is not one of {', '.join(variants)}", file=sys.stderr)
    sys.exit(1)

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_case")
layers = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}


def box(layer, left, bottom, right, top):
    index = layout.layer(*layers[layer])
    cell.shapes(index).insert(pya.DBox(left, bottom, right, top))


# gate of 0.13 um2 with its poly contact
box("Activ", 0.0, 0.0, 1.0, 1.0)
box("GatPoly", 0.435, -0.3, 0.565, 1.3)
box("GatPoly", 0.3, 1.3, 0.7, 1.7)
box("Cont", 0.42, 1.42, 0.58, 1.58)
box("Metal1", 0.3, 1.3, 0.7, 1.7)
box("Via1", 0.405, 1.405, 0.595, 1.595)

# Metal2 wire of about 60 um2, a ratio near 460 on its own
box("Metal2", 0.3, 1.3, 150.0, 1.7)

# driver drain of 1 um2 near the far end
if variant != "bare":
    box("Activ", 148.0, 3.0, 149.0, 4.0)
    box("Cont", 148.42, 3.42, 148.58, 3.58)
if variant == "metal2":
    box("Metal1", 148.3, 1.3, 148.7, 3.7)
    box("Via1", 148.405, 1.405, 148.595, 1.595)
if variant == "metal3":
    box("Metal1", 148.3, 3.3, 148.7, 3.7)
    box("Via1", 148.405, 3.405, 148.595, 3.595)
    box("Metal2", 148.3, 3.3, 148.7, 3.7)
    box("Via2", 148.405, 3.405, 148.595, 3.595)
    box("Metal3", 148.3, 1.3, 148.7, 3.7)
    box("Via2", 148.405, 1.405, 148.595, 1.595)

layout.write(output)
