"""Release 1.3 route of the changed nets"""

import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import FILL_SPACING, ShapeIndex, copy_wire, net_shapes, spacing_gaps, wire_patches  # noqa: E402

WORK = os.environ["ECO13_WORK"]
MARGIN_UM = float(os.environ.get("ECO13_WINDOW_UM", "40"))


def fail(message):
    print(f"eco13 route: FAIL {message}")
    sys.exit(1)


# The edit's list, and the nets that an earlier round found too close to a new wire
EXTRA = os.path.join(WORK, "route_extra.txt")
route_names = [line.strip() for line in open(os.path.join(WORK, "route_nets.txt")) if line.strip()]
if os.path.exists(EXTRA):
    route_names += [line.strip() for line in open(EXTRA) if line.strip() and line.strip() not in route_names]

# Route in a scratch copy of the edited database that holds only the nets to route. Every other
# wire near them becomes an obstruction, so the router can move nothing else, since it rips up
# neighbouring nets and clock trunks however they are marked.
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["ECO13_INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
margin = int(MARGIN_UM * dbu)
route_nets = []
single = []
for name in route_names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if len(list(net.getITerms())) + len(list(net.getBTerms())) < 2:
        single.append(net)
    else:
        route_nets.append(net)

windows = ShapeIndex(100 * dbu)
for net in route_nets:
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    if len(boxes) < 2:
        continue
    left = min(box.xMin() for box in boxes) - margin
    bottom = min(box.yMin() for box in boxes) - margin
    right = max(box.xMax() for box in boxes) + margin
    top = max(box.yMax() for box in boxes) + margin
    windows.add(net.getName(), "window", left, bottom, right, top)

# The scratch copy is never written, so its cells and nets may lose their dont_touch marks.
for inst in block.getInsts():
    inst.setDoNotTouch(False)
for net in block.getNets():
    net.setDoNotTouch(False)

# The held wires' patches come from the DEF of the release that drew them.
start_patches = wire_patches(os.environ["ECO13_START_DEF"])
reference_patches = wire_patches(os.environ["ECO13_REFERENCE_DEF"])
restored_names = {line.strip() for line in open(os.path.join(WORK, "restored.txt")) if line.strip()}


def held_patches(net):
    return reference_patches if net.getName() in restored_names else start_patches


route_set = set(route_names)
obstructions = 0
layers = {layer.getName(): layer for layer in block.getDb().getTech().getLayers()}
held = [net for net in block.getNets() if not net.isSpecial() and net.getName() not in route_set]
for net in held:
    for layer_name, x1, y1, x2, y2 in net_shapes(net, held_patches(net)):
        if windows.near("window", x1, y1, x2, y2, 0):
            odb.dbObstruction_create(block, layers[layer_name], x1, y1, x2, y2)
            obstructions += 1
    odb.dbNet_destroy(net)
for fill in list(block.getFills()):
    odb.dbFill_destroy(fill)

# Unroute the nets that an earlier round added, and leave out the nets that lost every load,
# since a guide cannot reach a lone pin.
for net in route_nets:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
for net in single:
    print(f"eco13 route: {net.getName()} has a driver alone and stays unrouted")
    odb.dbNet_destroy(net)
print(f"eco13 route: {len(route_nets)} nets to route, {len(held)} other nets held as {obstructions} obstructions")

# Route with the release's layers and adjustments.
threads = os.environ.get("ECO13_THREADS", "8")
for command in (
        f"set_thread_count {threads}",
        "set_routing_layers -signal Metal2-Metal5",
        "set_global_routing_layer_adjustment Metal2 0.65",
        "set_global_routing_layer_adjustment Metal3 0.5",
        "set_global_routing_layer_adjustment Metal4 0.15",
        "set_global_routing_layer_adjustment Metal5 0.15",
        "global_route -allow_congestion -verbose",
        f"detailed_route -output_drc {WORK}/route_drc.rpt -droute_end_iter {os.environ.get('ECO13_ROUTE_ITERATIONS', '64')} -verbose 1"):
    print(f"eco13 route: {command}")
    design.evalTclString(command)
violations = open(f"{WORK}/route_drc.rpt").read().count("violation type")
if violations:
    fail(f"{violations} routing violations in {WORK}/route_drc.rpt")
unrouted = [net.getName() for net in route_nets if net.getWire() is None and len(list(net.getITerms())) > 1]
if unrouted:
    fail(f"unrouted nets: {' '.join(unrouted)}")

# Copy the new wires into the edited database.
odb.write_def(block, os.path.join(WORK, "scratch.def"))
new_patches = wire_patches(os.path.join(WORK, "scratch.def"))
target_database = odb.dbDatabase.create()
odb.read_db(target_database, os.environ["ECO13_INPUT"])
target = target_database.getChip().getBlock()
new_shapes = ShapeIndex()
for net in route_nets:
    copy_wire(net, target.findNet(net.getName()))
    for shape in net_shapes(net, new_patches):
        new_shapes.add(net.getName(), *shape)

# Check the new wires against every other wire of the chip, and remove metal fill beside them.
spacing = spacing_gaps(target.getTech())
clashes = []
for net in target.getNets():
    if net.isSpecial() or net.getName() in route_set:
        continue
    for shape in net_shapes(net, held_patches(net)):
        for owner in new_shapes.near(*shape, *spacing.get(shape[0], (0, None))):
            clashes.append((f"{owner} near {net.getName()} on {shape[0]}", net.getName()))
# Route the other nets of a clash too in another round, since the router keeps spacing to its
# own nets by every rule of the kit and to an obstruction by fewer.
if clashes:
    print("\n".join(text for text, _ in clashes[:40]))
    with open(EXTRA, "a") as out:
        for name in sorted({owner for _, owner in clashes}):
            out.write(name + "\n")
    print(f"eco13 route: {len(clashes)} new wire shapes within spacing of other nets, whose nets go to {EXTRA}")
    sys.exit(3)
removed = 0
for fill in list(target.getFills()):
    rect = fill.getRect()
    layer = fill.getTechLayer().getName()
    if new_shapes.near(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), FILL_SPACING):
        odb.dbFill_destroy(fill)
        removed += 1
layers = sorted({shape[0] for net in route_nets for shape in net_shapes(net, new_patches)})
print(f"eco13 route: {removed} metal fill shapes removed beside the new wires; new wires on {' '.join(layers)}")
odb.write_db(target_database, os.environ["ECO13_OUTPUT"])
