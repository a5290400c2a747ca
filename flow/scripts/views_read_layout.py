# Read-back of the layout views

import os

import pya


# Exit through os._exit, because sys.exit inside klayout -b -r returns 0 and prints nothing.
def fail(message):
    print(f"views: FAIL {message}", flush=True)
    os._exit(1)


def read_top(path, kind):
    print(f"views: reading {path}")
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["newburgh_chip"]:
        fail(f"{path} has {kind} {[cell.name for cell in tops]}, expected newburgh_chip")
    return layout, tops[0]


# read the GDS
layout, gds_top = read_top(gds, "top cells")
gds_box = gds_top.dbbox()
print(f"views: read {gds}, top cell newburgh_chip, {gds_box.width():g} x {gds_box.height():g} um, "
      f"{layout.cells()} cells, {layout.layers()} layers")

# read the abstract
abstract, lef_top = read_top(lef, "macros")
lef_box = lef_top.dbbox()
pins = 0
obstructions = []
for index in abstract.layer_indexes():
    name = abstract.get_info(index).name
    shapes = lef_top.shapes(index).size()
    if name.endswith(".PIN"):
        pins += shapes
    if name.endswith(".OBS") and shapes:
        obstructions.append(name[:-4])
print(f"views: read {lef}, macro newburgh_chip, {lef_box.width():g} x {lef_box.height():g} um, "
      f"{pins} pin shapes, obstructions on {' '.join(obstructions)}")

# compare the outlines
if lef_box != gds_box:
    fail(f"the abstract's outline {lef_box} differs from the GDS's {gds_box}")
if pins == 0:
    fail(f"{lef} has no pin shapes")
print("views: layout views read back")
