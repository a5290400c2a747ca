# Density fill for the sealed GDS

import os
import sys
import time

import pya


def fail(message):
    print(f"fill: error: {message}")
    sys.exit(1)


def say(message):
    print(f"fill: {time.time() - start:6.1f} s  {message}", flush=True)


start = time.time()

# Read the sealed layout
source = globals().get("input")
target = globals().get("output")
if not source or not target:
    fail("run with -rd input=IN.gds -rd output=OUT.gds")
if not os.path.isfile(source):
    fail(f"input {source} not found")

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {len(tops)}")
top = tops[0]
dbu = layout.dbu
say(f"read {source}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype, required=False):
    index = layout.find_layer(number, datatype)
    if index is None:
        if required:
            fail(f"layer {number}/{datatype} not found in {source}")
        return None
    return index


def flat(number, datatype):
    index = layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


def has_shapes(cell, number, datatype):
    index = layer(number, datatype)
    return index is not None and not cell.begin_shapes_rec(index).at_end()


# Check the layers the fill needs
for number, datatype in [(1, 0), (5, 0), (8, 0), (10, 0), (39, 0), (189, 4)]:
    layer(number, datatype, required=True)

# Find the area inside the seal ring
seal = flat(39, 0).merged()
inner = seal.holes()
if inner.is_empty():
    fail("EdgeSeal (39/0) encloses no area")
inner = inner.sized(-um(6.0))
origin = inner.bbox()
say(f"inside seal ring {inner.bbox().to_dtype(dbu)}")

# Find macros and pad cells by their content
# A child cell with a row-height outline is a standard cell, and one without outline or front-end shapes holds vias or fill.
blocks = pya.Region()
block_names = set()
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if has_shapes(cell, 39, 0):
        continue
    outline = pya.Region(cell.begin_shapes_rec(layer(189, 4))).bbox()
    if not outline.empty() and outline.height() <= um(20.0):
        continue
    feol = any(has_shapes(cell, n, d) for n, d in [(1, 0), (5, 0), (31, 0), (41, 0), (9, 0)])
    if outline.empty() and not feol:
        continue
    block_names.add(cell.name)
    for instance in cell.each_parent_inst():
        if instance.parent_cell_index() == top.cell_index():
            blocks.insert(instance.child_inst().bbox())
blocks.merge()
say(f"{blocks.count()} block areas from {len(block_names)} cells: {', '.join(sorted(block_names))}")

# Keep the front end out of cell outlines and the back end away from blocks
block_margin = um(5.0)
metal_area = inner - blocks.sized(block_margin)
# The die outline on prBoundary sits in the top cell itself, so only outlines from child cells count.
outline_shapes = top.begin_shapes_rec(layer(189, 4))
outline_shapes.min_depth = 1
outlines = pya.Region(outline_shapes).merged()
feol_area = inner - blocks.sized(um(1.0)) - outlines
say(f"front-end fill area {feol_area.area() * dbu * dbu / 1e6:.3f} mm2 before spacing")

# List front-end obstacles with their spacing to fill
feol_obstacles = [
    ((1, 0), 1.1), ((1, 20), 1.1), ((1, 22), 1.6), ((1, 23), 0.0),
    ((5, 0), 1.1), ((5, 22), 1.1), ((5, 23), 0.0),
    ((6, 0), 1.1), ((7, 21), 1.1), ((14, 0), 1.1), ((28, 0), 1.1),
    ((26, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1), ((46, 21), 1.5),
    ((44, 0), 1.1),
]

# Clear the front-end fill area of drawn shapes near it
search = feol_area.sized(um(2.0))
free_feol = feol_area.dup()
for (number, datatype), space in feol_obstacles:
    index = layer(number, datatype)
    if index is None:
        continue
    shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, index, search, True))
    if not shapes.is_empty():
        free_feol -= shapes.sized(um(space))
say(f"front-end fill area {free_feol.area() * dbu * dbu / 1e6:.3f} mm2 after spacing")

# Place the front-end fill cell
# GatPoly runs across the full cell width, so strips join their neighbours and end 0.5 um past the last Activ square.
fill_cell = layout.create_cell("newburgh_fill_activ_gatpoly")
fill_cell.shapes(layout.layer(1, 22)).insert(pya.Box(um(0.5), um(0.5), um(5.3), um(5.3)))
fill_cell.shapes(layout.layer(5, 22)).insert(pya.Box(0, um(2.2), um(5.8), um(3.6)))
footprint = pya.Box(0, 0, um(5.8), um(5.8))
remaining = pya.Region()
unfilled = pya.Region()
top.fill_region(free_feol, fill_cell.cell_index(), footprint, None, remaining, pya.Vector(um(0.5), um(0.5)), unfilled)
remaining += unfilled
count = sum(parent.child_inst().size() for parent in fill_cell.each_parent_inst())
say(f"front-end fill {count} cells, Activ {count * 4.8 * 4.8 / 1e6:.3f} mm2, GatPoly {count * 5.8 * 1.4 / 1e6:.3f} mm2")

# Fill strips too narrow for the cell with Activ bars
# Bars stay below the 5 um filler width, so only the parts of 5 um or more are cut into columns.
# The 50 nm trim keeps strips just over 5 um wide, such as the SRAM halos, whole as bars, because interior windows rely on them.
bars = remaining.sized(-um(0.05)).sized(-um(0.5)).sized(um(0.5))
wide = bars.sized(-um(2.5)).sized(um(2.5))
bar_columns = pya.Region()
for x in range(origin.left, origin.right, um(5.8)):
    bar_columns.insert(pya.Box(x, origin.bottom, x + um(4.8), origin.top))
bars = (bars - wide) + (wide & bar_columns)
bars = bars.sized(-um(0.5)).sized(um(0.5)).with_area(um(1.0) * um(1.0), None, False)

# Drop the bars that still break the filler width (1.0 um) or space (0.42 um) rules against the
# bars and the fill cells' squares, which happens where a strip follows the seal ring's 45-degree
# corners and where two bars meet at a corner.
squares = pya.Region(top.begin_shapes_rec(layout.layer(1, 22)))
activ_filler = (bars + squares).merged()
bad = activ_filler.width_check(um(1.0)).polygons(1) + activ_filler.space_check(um(0.42)).polygons(1)
dropped = bars.interacting(bad)
bars = bars.not_interacting(bad)
say(f"Activ bars: {dropped.count()} dropped for the filler width and space rules")
top.shapes(layout.layer(1, 22)).insert(bars)
say(f"Activ bars {bars.count()} shapes, {bars.area() * dbu * dbu / 1e6:.3f} mm2")

# Set the metal fill layers, spacing to drawn metal and minimum width
# Pieces are cut 0.25 um larger on every side than they end, so that each rectangle of a piece can
# be shrunk on its own, which leaves every gap at 0.5 um or more and removes the narrow necks that
# break the filler width and space rules. Metal2 takes pieces down to the kit's 1 um
# minimum, because its free area between routes is narrow.
shrink = 0.25
metal_layers = [
    ("Metal1", 8, 0.5 - shrink, 2.0 + 2 * shrink),
    ("Metal2", 10, 0.5 - shrink, 1.0 + 2 * shrink),
    ("Metal3", 30, 0.5 - shrink, 2.0 + 2 * shrink),
    ("Metal4", 50, 0.5 - shrink, 2.0 + 2 * shrink),
]
metal_width = 5.0 + 2 * shrink
metal_gap = 0.8 - 2 * shrink
metal_area_minimum = int(4.0 / dbu / dbu)
pitch = metal_width + metal_gap

# Lay out the column and row grid of the metal fill
columns = pya.Region()
rows = pya.Region()
steps = int(origin.width() * dbu / pitch) + 2
for k in range(steps):
    offset = um(k * pitch)
    columns.insert(pya.Box(origin.left + offset, origin.bottom, origin.left + offset + um(metal_width), origin.top))
    rows.insert(pya.Box(origin.left, origin.bottom + offset, origin.right, origin.bottom + offset + um(metal_width)))

for name, number, space, minimum in metal_layers:
    # Cut pieces from the free area in each column
    script = f"""
var free = (area & _tile) - (drawn + pins + nofill + slit + nomet).sized({um(space)}) - filler.sized({um(metal_gap)}) - trans.sized({um(1.0)});
_output(fill, (free & columns).sized(-{um(minimum / 2)}).sized({um(minimum / 2)}))
"""

    # Run the cut in tiles on FILL_THREADS threads
    processor = pya.TilingProcessor()
    processor.threads = int(os.environ.get("FILL_THREADS", "4"))
    processor.dbu = dbu
    processor.tile_size(31 * pitch, 31 * pitch)
    processor.tile_origin(origin.left * dbu, origin.bottom * dbu)
    processor.tile_border(2.0, 2.0)
    processor.input("area", metal_area)
    processor.input("columns", columns)
    for variable, datatype in [("drawn", 0), ("pins", 2), ("filler", 22), ("nofill", 23), ("slit", 24)]:
        index = layer(number, datatype)
        if index is None:
            processor.input(variable, pya.Region())
        else:
            processor.input(variable, layout, top.cell_index(), index)
    for variable, (trans_number, trans_datatype) in [("trans", (26, 0)), ("nomet", (160, 0))]:
        index = layer(trans_number, trans_datatype)
        processor.input(variable, pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index)))
    pieces = pya.Region()
    processor.output("fill", pieces)
    processor.queue(script)
    processor.execute(f"{name} fill")

    # Split pieces taller than one fill square
    # This runs on the merged result because a piece cut by a tile edge is short in both tiles.
    pieces.merge()
    tall = pieces.with_bbox_height(um(metal_width) + 1, None, False)
    half = um(minimum / 2)
    pieces = (pieces - tall) + (tall & rows).sized(-half).sized(half)

    # Cut each piece into rectangles and shrink each on its own, keeping those still 1 um wide
    rectangles = pieces.decompose_trapezoids_to_region()
    rectangles.merged_semantics = False
    rectangles = rectangles.sized(-um(shrink))
    rectangles.merged_semantics = False
    pieces = rectangles.with_bbox_min(um(1.0), None, False)
    pieces = pieces.with_area(metal_area_minimum, None, False)
    top.shapes(layout.layer(number, 22)).insert(pieces)
    say(f"{name} fill {pieces.count()} shapes, {pieces.area() * dbu * dbu / 1e6:.3f} mm2")

# Write the filled layout as GDS, whatever the file name ends with
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target, options)
say(f"wrote {target}")
