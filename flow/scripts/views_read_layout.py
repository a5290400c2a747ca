# Read-back of the layout views

import sys

import pya

# read the GDS
print(f"views: reading {gds}")
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if [cell.name for cell in tops] != ["newburgh_chip"]:
    sys.exit(f"views: {gds} has top cells {[cell.name for cell in tops]}, expected newburgh_chip")
gds_box = tops[0].dbbox()
print(f"views: read {gds}, top cell newburgh_chip, {gds_box.width():g} x {gds_box.height():g} um, "
      f"{layout.cells()} cells, {layout.layers()} layers")

# read the abstract
print(f"views: reading {lef}")
abstract = pya.Layout()
abstract.read(lef)
tops = abstract.top_cells()
if [cell.name for cell in tops] != ["newburgh_chip"]:
    sys.exit(f"views: {lef} has macros {[cell.name for cell in tops]}, expected newburgh_chip")
lef_box = tops[0].dbbox()
pins = 0
obstructions = []
for index in abstract.layer_indexes():
    name = abstract.get_info(index).name
    shapes = tops[0].shapes(index).size()
    if name.endswith(".PIN"):
        pins += shapes
    if name.endswith(".OBS") and shapes:
        obstructions.append(name[:-4])
print(f"views: read {lef}, macro newburgh_chip, {lef_box.width():g} x {lef_box.height():g} um, "
      f"{pins} pin shapes, obstructions on {' '.join(obstructions)}")

# compare the outlines
if lef_box != gds_box:
    sys.exit(f"views: the abstract's outline {lef_box} differs from the GDS's {gds_box}")
if pins == 0:
    sys.exit(f"views: {lef} has no pin shapes")
